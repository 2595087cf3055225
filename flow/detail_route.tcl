# Detailed routing

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/backend.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)

# read the global route
read_kit [design_macros $design] $blocks
read_db $out/5_1_global.odb
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The router keeps the congestion report's name as a pointer into the string that it was given,
# and writes the report again at every later reroute, so the name lives in a global variable
# that nothing changes. Every incremental global route below ends with the level's own flags.
set ::route_congestion_report $out/reports/5_2_route_congestion.rpt
if {![info exists route_incremental_args]} {
    set route_incremental_args {}
}

# route in detail
set start [clock seconds]
detailed_route -output_drc $out/reports/5_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1
puts "route: detailed route in [expr {[clock seconds] - $start}] s"
write_db $out/5_2_routed.odb
puts "route: wrote $out/5_2_routed.odb"

# A level may add cells beside its routed wires (after_detailed_route in its backend settings,
# which returns the nets it joined them to), with room made by taking the fillers out. Those
# nets lose their wires and are routed again from new guides, because the detailed router alone
# left 116 such nets open in top-28.
if {[llength [info procs after_detailed_route]]} {
    remove_fillers
    global_route -start_incremental {*}$route_incremental_args
    set nets [after_detailed_route]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental {*}$route_incremental_args -congestion_report_file $::route_congestion_report
    report_overflow $::route_congestion_report
    filler_placement $fill_cells
    global_connect
    set start [clock seconds]
    detailed_route -output_drc $out/reports/5_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1
    puts "route: [llength $nets] nets of the level's additions routed again, detailed route in [expr {[clock seconds] - $start}] s"
}

# Repair antennas that detailed routing left, with room made by taking the fillers out, and
# route the changed nets again. Each round repairs inside an incremental global route, as in the
# global route stage.
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file $out/reports/5_route_antenna_$round.rpt]} break
    remove_fillers
    global_route -start_incremental {*}$route_incremental_args
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 20
    detailed_placement
    global_route -end_incremental {*}$route_incremental_args -congestion_report_file $::route_congestion_report
    report_overflow $::route_congestion_report
    filler_placement $fill_cells
    global_connect
    set start [clock seconds]
    detailed_route -output_drc $out/reports/5_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1
    puts "route: antenna round $round, detailed route in [expr {[clock seconds] - $start}] s"
}
check_placement -verbose
global_connect
write_db $out/5_route.odb
puts "route: wrote $out/5_route.odb"
