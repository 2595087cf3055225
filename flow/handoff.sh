#!/bin/bash
# Integration kit of the lane and the top

set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
    echo "usage: flow/handoff.sh LANE_FOLDER TOP_FOLDER OUT_FOLDER" >&2
    exit 2
fi
begun=$(date +%s)
export TMPDIR=${TMPDIR:-/tmp}

say() {
    echo "handoff: $*"
}

fail() {
    echo "handoff: FAIL, $*"
    exit 1
}

# Name every missing input before anything is written
missing=0
for folder in "$1" "$2"; do
    [ -d "$folder" ] || { say "missing folder $folder"; missing=$((missing + 1)); }
done
[ $missing -eq 0 ] || fail "$missing level folders missing"
lane=$(cd "$1" && pwd)
top=$(cd "$2" && pwd)
inputs=(
    "$lane/6_final.gds" "$lane/psr_lane.lef" "$lane/6_final.v"
    "$top/6_final.gds" "$top/6_final.v"
    constraints/psr_lane/func.sdc constraints/psr_lane/budgets.sdc constraints/psr_lane/shift.sdc
    constraints/psr_top/func.sdc constraints/psr_top/shift.sdc
    checks/flat_load.tcl checks/port_budgets.py
)
for corner in slow typ fast; do
    inputs+=("$lane/psr_lane_$corner.lib" "$lane/logs/7_abstract_$corner.log"
        "$lane/6_final_$corner.spef" "$top/6_final_$corner.spef")
done
for input in "${inputs[@]}"; do
    [ -s "$input" ] || { say "missing $input"; missing=$((missing + 1)); }
done
for tool in sta klayout python3 timeout sha256sum; do
    command -v $tool > /dev/null || { say "missing tool $tool"; missing=$((missing + 1)); }
done
[ $missing -eq 0 ] || fail "$missing inputs missing"
grep -q -m1 "^module psr_lane " "$lane/6_final.v" || fail "$lane/6_final.v holds no module psr_lane"
grep -q -m1 "^module psr_top " "$top/6_final.v" || fail "$top/6_final.v holds no module psr_top"
say "lane from $lane, top from $top"

# Clear this script's part of the kit, the manifest first, so that a run that stops leaves none
out=$3
mkdir -p "$out"
out=$(cd "$out" && pwd)
for folder in "$lane" "$top" "$(readlink -f "$lane")" "$(readlink -f "$top")"; do
    case "$folder/" in
        "$out/"* | "$(readlink -f "$out")/"*) fail "$folder lies inside the kit folder $out" ;;
    esac
done
rm -rf "$out/MANIFEST.txt" "$out/psr_lane" "$out/psr_top" "$out/budgets" "$out/flat_timing" "$out/logs"
mkdir -p "$out/psr_lane" "$out/psr_top" "$out/budgets" "$out/flat_timing" "$out/logs"

# Check that each Liberty view of the lane was written from the final layout at its own corner
declare -A voltage=([slow]=1.08 [typ]=1.20 [fast]=1.32) temperature=([slow]=125.0 [typ]=25.0 [fast]=-40.0)
for corner in slow typ fast; do
    view=$lane/psr_lane_$corner.lib
    grep -q "^library (psr_lane_$corner)" "$view" || fail "$view is not the library psr_lane_$corner"
    grep -Eq "^ *nom_voltage *: *${voltage[$corner]};" "$view" || fail "$view is not at ${voltage[$corner]} V"
    grep -Eq "^ *nom_temperature *: *${temperature[$corner]};" "$view" || fail "$view is not at ${temperature[$corner]} C"
    grep -q "^abstract: wrote .*/psr_lane_$corner.lib from 6_final$" "$lane/logs/7_abstract_$corner.log" \
        || fail "$lane/logs/7_abstract_$corner.log does not show the view written from 6_final"
done
say "Liberty views at slow, typ and fast, each from its own session on 6_final"

# copy the lane's views
kit=$out/psr_lane
cp "$lane/6_final.gds" "$kit/psr_lane.gds"
cp "$lane/psr_lane.lef" "$lane/psr_lane_slow.lib" "$lane/psr_lane_typ.lib" "$lane/psr_lane_fast.lib" "$kit/"
cp "$lane/6_final.v" "$kit/psr_lane.v"
for corner in slow typ fast; do
    cp "$lane/6_final_$corner.spef" "$kit/psr_lane_$corner.spef"
done
for mode in func budgets shift; do
    cp constraints/psr_lane/$mode.sdc "$kit/psr_lane_$mode.sdc"
done
say "psr_lane: $(ls "$kit" | wc -l) files in $kit"

# copy the top's views
kit=$out/psr_top
cp "$top/6_final.gds" "$kit/psr_top.gds"
cp "$top/6_final.v" "$kit/psr_top.v"
for corner in slow typ fast; do
    cp "$top/6_final_$corner.spef" "$kit/psr_top_$corner.spef"
done
for mode in func shift; do
    cp constraints/psr_top/$mode.sdc "$kit/psr_top_$mode.sdc"
done
say "psr_top: $(ls "$kit" | wc -l) files in $kit"

# Check that the top's GDS holds the four lanes as the lane's own GDS gives them
klayout -zz -r flow/handoff/gds_lanes.py -rd top_gds="$out/psr_top/psr_top.gds" -rd lane_gds="$out/psr_lane/psr_lane.gds" \
    > "$out/logs/gds_lanes.log" 2>&1 || { cat "$out/logs/gds_lanes.log"; fail "the top's GDS check failed"; }
grep "^gds: psr_top places" "$out/logs/gds_lanes.log"

# Give the flat scripts each level in the layout of a sign-off folder, by links
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT
declare -A corner_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
for level in psr_lane psr_top; do
    folder=$([ $level = psr_lane ] && echo "$lane" || echo "$top")
    mkdir -p "$stage/$level/layout" "$stage/$level/parasitics"
    ln -s "$folder/6_final.v" "$stage/$level/layout/final.v"
    for corner in slow typ fast; do
        ln -s "$folder/6_final_$corner.spef" "$stage/$level/parasitics/${corner_name[$corner]}.spef"
    done
done

# Run one tool session in the background, one thread each, with at most four at a time. The
# weight of a session is the number of sta processes that it runs at once.
sessions=()
busy() {
    local total=0 session name weight
    for session in "${sessions[@]}"; do
        IFS='|' read -r name weight _ <<< "$session"
        [ -e "$stage/$name.status" ] || total=$((total + weight))
    done
    echo $total
}
start_session() {
    local name=$1 weight=$2 log=$3
    shift 3
    while [ $(( $(busy) + weight )) -gt 4 ]; do
        wait -n || true
    done
    sessions+=("$name|$weight|$log")
    say "$name: started (log $log)"
    (
        started=$(date +%s)
        status=0
        timeout 1800 "$@" > "$log" 2>&1 || status=$?
        echo $status > "$stage/$name.status"
        say "$name: exit $status after $(( $(date +%s) - started )) s"
    ) &
}

# lane port delays of each mode
for mode in func shift; do
    start_session lane_$mode 1 "$out/logs/lane_ports_$mode.log" \
        env HANDOFF_LANE="$lane" HANDOFF_MODE=$mode HANDOFF_PREFIX="$stage/lane_$mode" \
        sta -no_init -no_splash -threads 1 -exit flow/handoff/lane_ports.tcl
done

# flat timing of each mode at the slow and fast corners
for mode in func shift; do
    for corner in slow fast; do
        start_session flat_${mode}_$corner 1 "$out/logs/flat_${mode}_$corner.log" \
            env CHECKS_MODE=$mode CHECKS_CORNER=$corner CHECKS_LANE="$stage/psr_lane" CHECKS_TOP="$stage/psr_top" \
            CHECKS_IDEAL_CLOCKS=0 HANDOFF_REPORTS="$out/flat_timing/${mode}_${corner_name[$corner]}" \
            HANDOFF_ORIGIN="$lane and $top" \
            sta -no_init -no_splash -threads 1 -exit flow/handoff/flat_timing.tcl
    done
done

# the own port budget check on the same levels, which times func and shift at once
mkdir -p "$out/budgets/port_budgets"
start_session port_budgets 2 "$out/budgets/port_budgets/check.log" \
    python3 checks/port_budgets.py "$stage/psr_lane" "$stage/psr_top" --out "$out/budgets/port_budgets"
wait

# Fail on any session that did not run to its end
failed=0
for session in "${sessions[@]}"; do
    IFS='|' read -r name _ log <<< "$session"
    status=$(cat "$stage/$name.status" 2>/dev/null || echo none)
    if [ $name = port_budgets ]; then
        # The check exits with 1 when a port is over its budget, which the kit records.
        broken=$(grep -E "^FAIL " "$log" | grep -v "^FAIL budget/" | head -1 || true)
        if [ "$status" != 0 ] && [ "$status" != 1 ] || [ -n "$broken" ] || [ ! -s "$out/budgets/port_budgets/ports.tsv" ] \
            || ! grep -Eq "^port_budgets: (PASS|FAIL), " "$log"; then
            say "$name: failed (exit $status${broken:+, $broken}), see $log"
            failed=$((failed + 1))
        fi
    elif [ "$status" != 0 ] || grep -Eq "^Error|\[ERROR" "$log" || ! grep -q "^handoff: done" "$log"; then
        say "$name: failed (exit $status), see $log"
        grep -E "^Error|\[ERROR" "$log" | head -3 || true
        failed=$((failed + 1))
    fi
done
[ $failed -eq 0 ] || fail "$failed of ${#sessions[@]} sessions failed"
say "all ${#sessions[@]} sessions ran to their end"

# Write the lane's budgets as a table and the SDC that the lane closes against
python3 flow/handoff/budget_table.py "$out/budgets/psr_lane_budgets.csv" func="$stage/lane_func" shift="$stage/lane_shift"
for mode in func budgets shift; do
    cp constraints/psr_lane/$mode.sdc "$out/budgets/psr_lane_$mode.sdc"
done
verdicts=$out/budgets/port_budgets/check.log
say "port budget check: $(grep -c "^PASS budget/" "$verdicts" || true) port groups within budget," \
    "$(grep -c "^FAIL budget/" "$verdicts" || true) over"

# Collect the flat results
summary=$out/flat_timing/summary.tsv
printf "mode\tcorner\tcheck\twns_ns\ttns_ns\tfailing_endpoints\n" > "$summary"
for mode in func shift; do
    for corner in slow fast; do
        log=$out/logs/flat_${mode}_$corner.log
        for check in setup hold; do
            line=$(grep -E "^result $check -?[0-9.]+ -?[0-9.]+ [0-9]+$" "$log" || true)
            [ -n "$line" ] || fail "no $check result in $log"
            read -r _ _ worst total count <<< "$line"
            printf "%s\t%s\t%s\t%s\t%s\t%s\n" $mode ${corner_name[$corner]} $check $worst $total $count >> "$summary"
            say "flat $check, $mode at ${corner_name[$corner]}: WNS $worst ns, TNS $total ns, $count endpoints failing"
        done
        say "flat $mode at ${corner_name[$corner]}:" \
            $(grep -h "^Found" "$out/flat_timing/${mode}_${corner_name[$corner]}/annotation.txt" | tr '\n' ' ')
    done
done

# List every file of the kit with its size and digest
(
    cd "$out"
    find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do
        printf "%s  %12d  %s\n" "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
    done
) > "$stage/MANIFEST.txt"
mv "$stage/MANIFEST.txt" "$out/MANIFEST.txt"
say "done, $(wc -l < "$out/MANIFEST.txt") files listed in $out/MANIFEST.txt, in $(( $(date +%s) - begun )) s"
