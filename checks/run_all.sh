#!/bin/bash
# Project checks beside sign-off

set -u -o pipefail
cd "$(dirname "$0")/.."

usage="usage: checks/run_all.sh LANE_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER [--ideal-clocks]"
if [ $# -lt 2 ]; then
    echo "$usage" >&2
    exit 2
fi
lane=$1
top=$2
shift 2
flat_options=()
for option in "$@"; do
    case $option in
        --ideal-clocks) flat_options+=(--ideal-clocks) ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

out=build/checks/run_all
mkdir -p $out
export TMPDIR=/tmp

# Take each level's GDS from its sign-off configuration
gds_of() {
    python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["gds"])' "$1"
}

# Make sure the folders are given lane first
levels_ok=1
grep -q -m1 "^module psr_lane " "$lane/layout/final.v" 2>/dev/null || { echo "run_all: $lane/layout/final.v holds no psr_lane"; levels_ok=0; }
grep -q -m1 "^module psr_top " "$top/layout/final.v" 2>/dev/null || { echo "run_all: $top/layout/final.v holds no psr_top"; levels_ok=0; }

steps=(
    "flat_timing|python3 checks/flat_timing.py $lane $top ${flat_options[*]-}"
    "port_budgets|python3 checks/port_budgets.py $lane $top ${flat_options[*]-}"
    "floorplan_final|python3 checks/floorplan_final.py $lane $top ${flat_options[*]-}"
    "topmetal2_spacing|python3 checks/topmetal2_spacing.py $(gds_of signoff/psr_lane.toml) $(gds_of signoff/psr_top.toml) --markers build/checks/topmetal2_spacing"
    "current_density|python3 checks/current_density.py $lane $top"
    "clock_slew|python3 checks/clock_slew.py $lane $top ${flat_options[*]-}"
    "antenna_strict|python3 checks/antenna_strict.py $(gds_of signoff/psr_lane.toml) $(gds_of signoff/psr_top.toml)"
)

failed=0
summary=()
if [ $levels_ok -eq 0 ]; then
    failed=1
    summary+=("FAIL levels")
fi
for step in "${steps[@]}"; do
    name=${step%%|*}
    command=${step#*|}
    echo "run_all: $name: $command"
    start=$(date +%s)
    if $command 2>&1 | tee $out/$name.log; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    summary+=("$result $name in $(( $(date +%s) - start )) s")
done

echo "run_all: summary"
printf '  %s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
    echo "run_all: FAIL, $failed of ${#steps[@]} checks failed"
    exit 1
fi
echo "run_all: PASS"
