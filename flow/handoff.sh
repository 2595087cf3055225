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
    "$top/6_final.gds" "$top/6_final.v" "$top/psr_top.lef"
    "$lane/logs/7_abstract_lef.log" "$top/logs/7_abstract_lef.log"
    constraints/psr_lane/func.sdc constraints/psr_lane/budgets.sdc constraints/psr_lane/shift.sdc
    constraints/psr_top/func.sdc constraints/psr_top/shift.sdc
    checks/flat_load.tcl checks/port_budgets.py flow/lib/kit.tcl designs/psr_lane.json designs/psr_top.json
    flow/handoff/resolve_sdc.tcl flow/handoff/check_sdc.tcl
)
declare -A corner_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
for corner in slow typ fast; do
    inputs+=("$lane/psr_lane_$corner.lib" "$lane/logs/7_abstract_$corner.log"
        "$top/psr_top_$corner.lib" "$top/logs/7_abstract_$corner.log"
        "$lane/6_final_$corner.spef" "$top/6_final_$corner.spef"
        "${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner_name[$corner]}.lib")
done
for input in "${inputs[@]}"; do
    [ -s "$input" ] || { say "missing $input"; missing=$((missing + 1)); }
done
for variable in FLOW_HOME PDK_ROOT; do
    [ -n "${!variable:-}" ] || { say "missing variable $variable"; missing=$((missing + 1)); }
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

# Check that every view was written from the final layout, each Liberty view at its own corner
declare -A voltage=([slow]=1.08 [typ]=1.20 [fast]=1.32) temperature=([slow]=125.0 [typ]=25.0 [fast]=-40.0)
for level in psr_lane psr_top; do
    folder=$([ $level = psr_lane ] && echo "$lane" || echo "$top")
    for corner in slow typ fast; do
        view=$folder/${level}_$corner.lib
        grep -q "^library (${level}_$corner)" "$view" || fail "$view is not the library ${level}_$corner"
        grep -Eq "^ *nom_voltage *: *${voltage[$corner]};" "$view" || fail "$view is not at ${voltage[$corner]} V"
        grep -Eq "^ *nom_temperature *: *${temperature[$corner]};" "$view" || fail "$view is not at ${temperature[$corner]} C"
        grep -q "^abstract: wrote .*/${level}_$corner.lib from 6_final$" "$folder/logs/7_abstract_$corner.log" \
            || fail "$folder/logs/7_abstract_$corner.log does not show the view written from 6_final"
    done
    grep -q "^abstract: wrote .*/$level.lef from 6_final$" "$folder/logs/7_abstract_lef.log" \
        || fail "$folder/logs/7_abstract_lef.log does not show the abstract written from 6_final"
    say "$level: Liberty views at slow, typ and fast, each from its own session on 6_final, and the abstract from 6_final"
done

# copy the lane's views
kit=$out/psr_lane
cp "$lane/6_final.gds" "$kit/psr_lane.gds"
cp "$lane/psr_lane.lef" "$lane/psr_lane_slow.lib" "$lane/psr_lane_typ.lib" "$lane/psr_lane_fast.lib" "$kit/"
cp "$lane/6_final.v" "$kit/psr_lane.v"
for corner in slow typ fast; do
    cp "$lane/6_final_$corner.spef" "$kit/psr_lane_$corner.spef"
done
say "psr_lane: $(ls "$kit" | wc -l) files in $kit"

# copy the top's views
kit=$out/psr_top
cp "$top/6_final.gds" "$kit/psr_top.gds"
cp "$top/6_final.v" "$kit/psr_top.v"
cp "$top/psr_top.lef" "$top/psr_top_slow.lib" "$top/psr_top_typ.lib" "$top/psr_top_fast.lib" "$kit/"
for corner in slow typ fast; do
    cp "$top/6_final_$corner.spef" "$kit/psr_top_$corner.spef"
done
say "psr_top: $(ls "$kit" | wc -l) files in $kit"

# Check that the top's GDS holds the four lanes as the lane's own GDS gives them
klayout -zz -r flow/handoff/gds_lanes.py -rd top_gds="$out/psr_top/psr_top.gds" -rd lane_gds="$out/psr_lane/psr_lane.gds" \
    > "$out/logs/gds_lanes.log" 2>&1 || { cat "$out/logs/gds_lanes.log"; fail "the top's GDS check failed"; }
grep "^gds: psr_top places" "$out/logs/gds_lanes.log"

# Give the flat scripts each level in the layout of a sign-off folder, by links
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT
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

# Resolve the constraints of each level, mode and corner, one corner a session
declare -A modes=([psr_lane]="func budgets shift" [psr_top]="func shift")
for level in psr_lane psr_top; do
    folder=$([ $level = psr_lane ] && echo "$lane" || echo "$top")
    for mode in ${modes[$level]}; do
        for corner in slow typ fast; do
            start_session sdc_${level}_${mode}_$corner 1 "$out/logs/sdc_${level}_${mode}_$corner.log" \
                env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_LANE="$lane" \
                HANDOFF_FOLDER="$folder" HANDOFF_SDC="$out/$level/${level}_${mode}_$corner.sdc" \
                sta -no_init -no_splash -threads 1 -exit flow/handoff/resolve_sdc.tcl
        done
    done
done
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
    elif [ "$status" != 0 ] || grep -Eq "^Error|\[ERROR" "$log" || ! grep -q "^handoff: done" "$log" \
        || { [[ $name == sdc_* ]] && grep -Eq "^Warning" "$log"; }; then
        say "$name: failed (exit $status), see $log"
        grep -E "^Error|\[ERROR|^Warning|^resolve: FAIL" "$log" | head -3 || true
        failed=$((failed + 1))
    fi
done
[ $failed -eq 0 ] || fail "$failed of ${#sessions[@]} sessions failed"
say "all ${#sessions[@]} sessions ran to their end"

# Write the lane's budgets as a table beside the SDC that the lane closes against
python3 flow/handoff/budget_table.py "$out/budgets/psr_lane_budgets.csv" func="$stage/lane_func" shift="$stage/lane_shift"
for mode in ${modes[psr_lane]}; do
    for corner in slow typ fast; do
        cp "$out/psr_lane/psr_lane_${mode}_$corner.sdc" "$out/budgets/"
    done
done
verdicts=$out/budgets/port_budgets/check.log
say "port budget check: $(grep -c "^PASS budget/" "$verdicts" || true) port groups within budget," \
    "$(grep -c "^FAIL budget/" "$verdicts" || true) over"

# Refuse any kit SDC that still reaches outside the kit
outside=$(grep -l -E "^[[:space:]]*source[[:space:]]|/opt/signoff|at_mean_arrival|mean_clock_arrival" \
    /dev/null $(find "$out" -name "*.sdc") || true)
[ -z "$outside" ] || fail "kit SDC that reads the procedure file: $outside"

# Read every kit SDC with the kit's netlist, parasitics and lane views and the PDK's cells and
# memories, and time it against the session that resolved it
checks=()
for level in psr_lane psr_top; do
    for mode in ${modes[$level]}; do
        for corner in slow typ fast; do
            for folder in $level $([ $level = psr_lane ] && echo budgets); do
                name=check_${folder}_${mode}_$corner
                file=$folder/${level}_${mode}_$corner.sdc
                checks+=("$name|$file|$out/logs/sdc_${level}_${mode}_$corner.log")
                start_session $name 1 "$out/logs/$name.log" \
                    env HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_KIT="$out" HANDOFF_SDC="$out/$file" \
                    sta -no_init -no_splash -threads 1 -exit flow/handoff/check_sdc.tcl
            done
        done
    done
done

# Plant a wrong port name and a wrong setup uncertainty in copies of one kit SDC, each of which
# the check must reject
original=$out/psr_lane/psr_lane_func_slow.sdc
sed '0,/^set_input_delay .*\[get_ports {hold}\]$/s/\[get_ports {hold}\]$/[get_ports {hlod}]/' "$original" \
    > "$stage/planted_port_name.sdc"
sed 's/^set_clock_uncertainty -setup 0.250000 core_clk$/set_clock_uncertainty -setup 0.350000 core_clk/' "$original" \
    > "$stage/planted_value.sdc"
for planted in planted_port_name planted_value; do
    changed=$(diff "$original" "$stage/$planted.sdc" | grep -c "^>" || true)
    [ "$changed" = 1 ] || fail "$planted.sdc differs from $original in $changed lines, not in 1"
    start_session check_$planted 1 "$out/logs/check_$planted.log" \
        env HANDOFF_LEVEL=psr_lane HANDOFF_CORNER=slow HANDOFF_KIT="$out" HANDOFF_SDC="$stage/$planted.sdc" \
        sta -no_init -no_splash -threads 1 -exit flow/handoff/check_sdc.tcl
done
wait

# Pass a kit SDC only when it read without a warning, check_setup found nothing and it times
# exactly as the project's constraints did
results() {
    grep -E "^result (setup|hold) -?[0-9.]+ -?[0-9.]+ [0-9]+$" "$1" || true
}
same_timing() {
    [ "$(results "$1" | wc -l)" -eq 2 ] && [ "$(results "$1")" = "$(results "$2")" ]
}
slacks() {
    results "$1" | awk '{printf "%s%s WNS %s ns", (NR > 1 ? ", " : ""), $2, $3}'
}
failed=0
for entry in "${checks[@]}"; do
    IFS='|' read -r name file resolved <<< "$entry"
    log=$out/logs/$name.log
    status=$(cat "$stage/$name.status" 2>/dev/null || echo none)
    if [ "$status" = 0 ] && grep -q "^check: PASS" "$log" && ! grep -Eq "^(Warning|Error)" "$log" \
        && grep -q "^check: check_setup clean, 0 unconstrained endpoints$" "$log" && same_timing "$log" "$resolved"; then
        say "sdc $file: read without warnings, check_setup clean, 0 unconstrained endpoints, $(slacks "$log")"
    else
        say "sdc $file: FAIL (exit $status), see $log"
        grep -E "^(Warning|Error)|^check: " "$log" | head -5 || true
        same_timing "$log" "$resolved" || say "sdc $file: timed $(slacks "$log") against $(slacks "$resolved") in $resolved"
        failed=$((failed + 1))
    fi
done

# The planted wrong name must fail on the warning, and the wrong value on the comparison
log=$out/logs/check_planted_port_name.log
status=$(cat "$stage/check_planted_port_name.status" 2>/dev/null || echo none)
if [ "$status" = 1 ] && grep -q "^check: FAIL, planted_port_name.sdc" "$log" && grep -q "port 'hlod' not found" "$log"; then
    say "planted port name (hold written hlod in psr_lane_func_slow.sdc): rejected as it must be," \
        "$(grep -m1 "port 'hlod' not found" "$log")"
else
    say "planted port name: not rejected on its name (exit $status), see $log"
    failed=$((failed + 1))
fi
log=$out/logs/check_planted_value.log
status=$(cat "$stage/check_planted_value.status" 2>/dev/null || echo none)
resolved=$out/logs/sdc_psr_lane_func_slow.log
if [ "$status" = 0 ] && grep -q "^check: PASS" "$log" && [ "$(results "$log" | wc -l)" -eq 2 ] \
    && ! same_timing "$log" "$resolved"; then
    say "planted setup uncertainty (0.35 ns in psr_lane_func_slow.sdc): rejected as it must be," \
        "timed $(slacks "$log") against $(slacks "$resolved")"
else
    say "planted setup uncertainty: not rejected on the comparison (exit $status), see $log"
    failed=$((failed + 1))
fi
[ $failed -eq 0 ] || fail "$failed of $(( ${#checks[@]} + 2 )) SDC checks failed"
say "all ${#checks[@]} kit SDC files read and timed as the project's constraints, both planted faults rejected"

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

# Describe the kit's constraints, with each reference pin's arrival for a timer without -reference_pin
notes=$out/CONSTRAINTS.txt
{
    echo "Rasalgethi-PSR kit constraints"
    echo
    echo "Generated by flow/handoff.sh from the session logs sdc_*.log and check_*.log in logs/."
    echo
    echo "Each SDC file holds one level in one mode at one corner and is read alone, as"
    echo "LEVEL/LEVEL_MODE_CORNER.sdc. The lane has the modes func, budgets (func with the port"
    echo "budget split that the lane is signed off against) and shift, and the top has func and"
    echo "shift. The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C)."
    echo "The files in budgets/ are copies of those in psr_lane/."
    echo
    echo "The files are plain SDC as OpenSTA's write_sdc gives it, in ns and pF with propagated"
    echo "clocks, and they source no other file. Each port delay counts from the clock arrival at"
    echo "the clock pin of one register (-reference_pin), the register nearest the mean arrival of"
    echo "the level's own registers at that corner. If your timer has no -reference_pin, give the"
    echo "delays with -clock alone and add the pin's late arrival below to every -max delay and"
    echo "its early arrival to every -min delay of that clock."
    echo
    echo "Time psr_top with psr_lane/psr_lane_CORNER.lib for its four lanes. Every file was read"
    echo "with the kit's netlist, parasitics and lane views and the PDK's cell and SRAM Liberty"
    echo "files without a warning, check_setup found nothing, no endpoint was unconstrained, and"
    echo "the worst and total slack were those of the project's own constraints."
    echo
    echo "Reference pins, arrivals in ns after the edge at the clock port"
    echo
    printf "%-9s %-8s %-6s %-9s %8s %8s %8s  %s\n" level mode corner clock early late mean pin
    for level in psr_lane psr_top; do
        for mode in ${modes[$level]}; do
            for corner in slow typ fast; do
                grep "^reference " "$out/logs/sdc_${level}_${mode}_$corner.log" | while read -r _ clock pin early late mean _; do
                    printf "%-9s %-8s %-6s %-9s %8s %8s %8s  %s\n" $level $mode $corner $clock $early $late $mean "$pin"
                done
            done
        done
    done
    echo
    echo "Worst slack of each file, in ns"
    echo
    printf "%-36s %8s %8s\n" file setup hold
    for level in psr_lane psr_top; do
        for mode in ${modes[$level]}; do
            for corner in slow typ fast; do
                printf "%-36s %8s %8s\n" $level/${level}_${mode}_$corner.sdc \
                    $(results "$out/logs/check_${level}_${mode}_$corner.log" | awk '{print $3}')
            done
        done
    done
} > "$notes"
say "wrote $notes"

# List every file of the kit with its size and digest
(
    cd "$out"
    find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do
        printf "%s  %12d  %s\n" "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
    done
) > "$stage/MANIFEST.txt"
mv "$stage/MANIFEST.txt" "$out/MANIFEST.txt"
say "done, $(wc -l < "$out/MANIFEST.txt") files listed in $out/MANIFEST.txt, in $(( $(date +%s) - begun )) s"
