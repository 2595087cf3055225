#!/bin/bash
# Negative runs of the project checks

set -u -o pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 2 ]; then
    echo "usage: checks/negative.sh LANE_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER [--ideal-clocks]" >&2
    exit 2
fi
lane=$1
top=$2
flat_options=${3:-}
out=build/checks/negative
broken=build/checks/fixtures/broken_lane
mkdir -p $out
export TMPDIR=/tmp

# build the faulty inputs
checks/fixtures/broken_level.sh "$lane" $broken || exit 1
python3 checks/fixtures/topmetal2_lines.py build/checks/fixtures/topmetal2_lines.gds || exit 1

# Plant faults in copies of the strip's views. Sign-off writes its folders under BUILD/signoff,
# so the level folders lie two levels above the top's.
faults=build/checks/fixtures/layout_faults
python3 checks/fixtures/layout_faults.py "$(dirname "$(dirname "$top")")" $faults || exit 1

# Draw four gates of 0.13 um2 under Metal1 straps 0.5 um wide, so that a strap is 0.26 um long for
# each unit of ratio: 250 and 210 without a diode, 300 with a diode that only Metal2 joins, and 300
# with a diode under its own strap. The first and third must fail.
python3 - build/checks/fixtures/antenna_gates.gds <<'FIXTURE' || exit 1
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gates")
layers = {name: layout.layer(number, 0) for name, number in
          [("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10)]}


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))


def gate(x, ratio):
    box("Activ", x, 0, x + 1, 1)
    box("GatPoly", x + 0.435, -0.2, x + 0.565, 1.5)
    box("GatPoly", x + 0.39, 1.5, x + 0.61, 1.8)
    box("Cont", x + 0.42, 1.57, x + 0.58, 1.73)
    box("Metal1", x + 0.25, 1.4, x + 0.75, 1.4 + ratio * 0.26)


def diode(x, y):
    box("Activ", x, y, x + 1, y + 1)
    box("Cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)


gate(0, 250)
gate(40, 210)
gate(80, 300)
diode(83, 0)
box("Metal1", 83.2, 0.2, 83.8, 2.4)
box("Via1", 80.405, 2.005, 80.595, 2.195)
box("Via1", 83.405, 2.005, 83.595, 2.195)
box("Metal2", 80.3, 1.9, 83.7, 2.3)
gate(120, 300)
diode(120, 10)
layout.write(sys.argv[1])
print(f"negative: wrote {sys.argv[1]}")
FIXTURE

# Each run must fail; the expected line shows that it failed for the planted reason.
cases=(
    "flat_timing|missing .*parasitics|python3 checks/flat_timing.py $broken $top $flat_options --modes func --corners slow --out $out/flat_timing"
    "port_budgets|missing .*parasitics|python3 checks/port_budgets.py $broken $top $flat_options --out $out/port_budgets"
    "floorplan_final|FAIL gap/|python3 checks/floorplan_final.py $lane $top $flat_options --corners slow --max-gap 20 --out $out/floorplan_final"
    "floorplan_outline|FAIL outline/10/0: .*1 shape beyond the die by up to 1.000 um east|python3 checks/floorplan_final.py $lane $top --layout-only --build $faults/outline --out $out/floorplan_outline"
    "floorplan_abstract|FAIL abstract/pins/Metal4: .*1 beyond the SIZE by up to 1.000 um north|python3 checks/floorplan_final.py $lane $top --layout-only --build $faults/abstract --out $out/floorplan_abstract"
    "floorplan_pins_def|FAIL pins/def/north: 228 of 231 pins in place.*ctl_addr.0. at .*ig_valid on Metal3|python3 checks/floorplan_final.py $lane $top --layout-only --build $faults/pins --out $out/floorplan_pins_def"
    "floorplan_pins_lef|FAIL pins/lef/north: 230 of 231 pins in place.*ig_ready at x 3606.620|python3 checks/floorplan_final.py $lane $top --layout-only --build $faults/pins --out $out/floorplan_pins_lef"
    "floorplan_lane_slot|FAIL lane_slot/u_lane2: .*the DEF places it at 3759.84 0.00 N$|python3 checks/floorplan_final.py $lane $top --layout-only --build $faults/lanes --out $out/floorplan_lane_slot"
    "floorplan_lane_pins|FAIL lane_pins/u_lane3: 1108 of 1109 .*cf_addr.0. .no label of its name|python3 checks/floorplan_final.py $lane $top --layout-only --build $faults/lanes --out $out/floorplan_lane_pins"
    "topmetal2_spacing|FAIL TM2.bR/fixtures/topmetal2_lines.gds: 2 markers|python3 checks/topmetal2_spacing.py build/checks/fixtures/topmetal2_lines.gds"
    "current_density|unparsed line|python3 checks/current_density.py $broken --nets VDD --out $out/current_density"
    "current_density_margin|FAIL current/.*/Metal1|python3 checks/current_density.py $lane --current-scale 10 --out $out/current_density_margin"
    "clock_slew|FAIL slew/func/typ|python3 checks/clock_slew.py $lane $top $flat_options --modes func --corners typ --limit 0.001 --out $out/clock_slew"
    "antenna_strict|FAIL antenna/fixtures/antenna_gates.gds: 2 gates over 220 or marked otherwise, worst ratio 300.0, 1 between|python3 checks/antenna_strict.py build/checks/fixtures/antenna_gates.gds --out $out/antenna_strict"
)

missed=0
for case in "${cases[@]}"; do
    name=${case%%|*}
    rest=${case#*|}
    expected=${rest%%|*}
    command=${rest#*|}
    echo "negative: $name: $command"
    $command > $out/$name.log 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q -E "$expected" $out/$name.log; then
        echo "negative: $name failed as planted (exit $status): $(grep -m1 -E "$expected" $out/$name.log)"
    else
        echo "negative: $name MISSED: exit $status, no line matching '$expected' in $out/$name.log"
        missed=$((missed + 1))
    fi
done
if [ $missed -ne 0 ]; then
    echo "negative: $missed of ${#cases[@]} planted faults went unseen"
    exit 1
fi
echo "negative: all ${#cases[@]} planted faults seen"
