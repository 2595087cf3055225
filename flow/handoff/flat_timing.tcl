# Flat timing reports of the top and its four lanes

source checks/flat_load.tcl
set reports $::env(HANDOFF_REPORTS)
set origin $::env(HANDOFF_ORIGIN)
file mkdir $reports

# Head each report with what was timed
proc start_report {file title} {
    global mode corner corner_name origin lanes
    set handle [open $file w]
    puts $handle "$title"
    puts $handle "psr_top with $lanes flat, mode $mode, corner $corner_name($corner), propagated clocks"
    puts $handle "netlists and parasitics: $origin"
    puts $handle ""
    close $handle
}

# list the drivers without parasitics
report_parasitic_annotation -report_unannotated > $reports/annotation.txt

# Report every violating endpoint, then the worst paths of each path group
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts [format "result %s %.4f %.4f %d" $check $worst $total $failing]

    set file $reports/${check}_violators.txt
    start_report $file "$check: every endpoint with negative slack ($failing), worst first"
    report_checks -path_delay $side -slack_max -0.000001 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
        -format end -digits 3 >> $file

    set file $reports/${check}_paths.txt
    start_report $file "$check: the 10 worst paths of each path group, one per endpoint"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin net} -digits 3 >> $file
}
puts "handoff: done in [expr {[clock seconds] - $start}] s"
