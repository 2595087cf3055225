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

# Each run must fail; the expected line shows that it failed for the planted reason.
cases=(
    "flat_timing|missing .*parasitics|python3 checks/flat_timing.py $broken $top $flat_options --modes func --corners slow --out $out/flat_timing"
    "port_budgets|missing .*parasitics|python3 checks/port_budgets.py $broken $top $flat_options --out $out/port_budgets"
    "floorplan_final|FAIL gap/|python3 checks/floorplan_final.py $lane $top $flat_options --corners slow --max-gap 20 --out $out/floorplan_final"
    "topmetal2_spacing|FAIL TM2.bR/fixtures/topmetal2_lines.gds: 2 markers|python3 checks/topmetal2_spacing.py build/checks/fixtures/topmetal2_lines.gds"
    "current_density|unparsed line|python3 checks/current_density.py $broken --nets VDD --out $out/current_density"
    "current_density_margin|FAIL current/.*/Metal1|python3 checks/current_density.py $lane --current-scale 10 --out $out/current_density_margin"
    "clock_slew|FAIL slew/func/typ|python3 checks/clock_slew.py $lane $top $flat_options --modes func --corners typ --limit 0.001 --out $out/clock_slew"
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
