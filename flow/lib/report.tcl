# Stage reports

# Standard-cell area in um2, macros and hardened blocks aside
proc cell_area {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

# Area in um2 of the rows, which cover the core less the macros, their halos and the gaps,
# optionally only where they lie between x0 and x1
proc row_area {{x0 -1e9} {x1 1e9}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set left [expr {max([$box xMin] / double($units), $x0)}]
        set right [expr {min([$box xMax] / double($units), $x1)}]
        if {$right > $left} {
            set area [expr {$area + ($right - $left) * [$box dy] / double($units)}]
        }
    }
    return $area
}

# Write timing, area and utilization of a stage
proc report_stage {out stage {region {}}} {
    set reports $out/reports
    file mkdir $reports

    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin net} -digits 3 > $reports/${stage}_setup.txt
    report_checks -path_delay max -scenes slow -group_path_count 200 -sort_by_slack -format end -digits 3 \
        > $reports/${stage}_setup_endpoints.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin net} -digits 3 > $reports/${stage}_hold.txt

    set cells [llength [get_cells *]]
    set area [cell_area]
    set free [row_area {*}$region]
    set utilization [expr {100.0 * $area / $free}]
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set handle [open $reports/${stage}_summary.txt w]
    puts $handle [format "cells %d" $cells]
    puts $handle [format "cell_area_um2 %.0f" $area]
    puts $handle [format "row_area_um2 %.0f" $free]
    puts $handle [format "utilization_pct %.1f" $utilization]
    puts $handle [format "setup_wns_ns %.3f" [expr {min(0.0, $wns)}]]
    puts $handle [format "setup_tns_ns %.3f" $tns]
    close $handle
    puts "report: $stage [format {%d cells, %.0f um2, %.1f%% of the rows, WNS %.3f ns, TNS %.3f ns} \
        $cells $area $utilization [expr {min(0.0, $wns)}] $tns]"
}

# Write the clock tree's skew and the count of its buffers
proc report_clock_tree {out stage} {
    set reports $out/reports
    file mkdir $reports
    report_clock_skew -setup -digits 3 > $reports/${stage}_skew.txt
    report_clock_skew -hold -digits 3 >> $reports/${stage}_skew.txt
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            incr buffers
        }
    }
    puts "report: $stage, $buffers clock buffers"
}

# Write the worst hold slack and the count of hold buffers
proc report_hold {out stage} {
    set reports $out/reports
    set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set ths [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set handle [open $reports/${stage}_summary.txt a]
    puts $handle [format "hold_wns_ns %.3f" [expr {min(0.0, $whs)}]]
    puts $handle [format "hold_tns_ns %.3f" $ths]
    close $handle
    puts [format "report: %s hold WNS %.3f ns, TNS %.3f ns" $stage [expr {min(0.0, $whs)}] $ths]
}

# Sum the overflow that the global router's congestion report lists. The router writes the
# report only where congestion is left, so a missing report is said as such.
proc report_overflow {file} {
    if {![file exists $file]} {
        puts "route: the router wrote no congestion report ([file tail $file])"
        return
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set total 0
    set cells 0
    foreach {match overflow} [regexp -all -inline {overflow:(\d+)} $text] {
        incr total $overflow
        incr cells
    }
    puts "route: congestion report [file tail $file] lists overflow $total in $cells gcells"
}
