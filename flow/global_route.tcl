# Global routing

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/antenna.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/backend.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)

# read the tree and constraints
read_kit [design_macros $design] $blocks
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_repair_limits
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Protect the gates on nets that cross a partition's edge, because the lane's abstract carries
# no antenna figures and the router's own check cannot see across it.
protect_edge_gates
detailed_placement
global_connect

# Take more off the lower layers, which the cells' pins crowd, so that detailed routing converges sooner.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_1_congestion.rpt -verbose
puts "route: global route in [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage $out 5_1_global
report_hold $out 5_1_global

# Repair what the routed estimate shows, rerouting only the nets that change.
# A level may let the incremental reroutes end with overflow and leave it to the detailed
# router (route_incremental_args in its backend settings); the report below counts it.
if {![info exists route_incremental_args]} {
    set route_incremental_args {}
}
global_route -start_incremental {*}$route_incremental_args
if {[llength [info procs after_global_route]]} {
    after_global_route
    estimate_parasitics -global_routing
}
repair_design -match_cell_footprint

# Repair setup without taking out the chains of buffers that repair_setup removes elsewhere,
# because remove_buffers inside the incremental route crashed the router (GlobalRouter::removeNet
# in the lane's global route of 396b791), also with the repaired nets routed first.
set ::route_congestion_report $out/reports/5_2_congestion.rpt
repair_timing -setup -setup_margin $setup_margin
if {$route_hold_repair} {
    foreach port $case_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    foreach port $case_ports {
        set_case_analysis 0 [get_ports $port]
    }
}
if {[llength [info procs after_route_repair]]} {
    after_route_repair
}
detailed_placement

# The router keeps the congestion report's name as a pointer into the string that it was given,
# and writes the report again whenever a later step reroutes. The name is kept in a global
# variable that nothing changes (set above), so that every report of the repairs lands in
# 5_2_congestion.rpt and none in a file named from freed memory.
global_route -end_incremental {*}$route_incremental_args -congestion_report_file $::route_congestion_report
report_overflow $::route_congestion_report
estimate_parasitics -global_routing
report_stage $out 5_2_repaired
report_hold $out 5_2_repaired

# Repair antennas by diodes inside an incremental global route with the level's own flags,
# because repair_antennas alone reroutes its diodes' nets without them. After a reroute that
# ended with the congestion that a level allows, the guides are then marked congested and the
# detailed router refuses them (DRT-0352).
global_route -start_incremental {*}$route_incremental_args
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
detailed_placement
global_route -end_incremental {*}$route_incremental_args -congestion_report_file $::route_congestion_report
report_overflow $::route_congestion_report
check_placement -verbose

# Fill the rows before detailed routing, with plain fillers only, because the kit's decap cells break M1.b.
filler_placement $fill_cells
global_connect
write_db $out/5_1_global.odb
puts "route: wrote $out/5_1_global.odb"
