# Clock tree and timing repair

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/backend.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)

# read placement and constraints
read_kit [design_macros $design] $blocks
read_db $out/3_place.odb
read_constraints constraints/$design/func.sdc
set_repair_limits
set_kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Build the tree with leaf clusters of 8 at most, because the kit's fanout limit of 8 binds
# clock nets too.
repair_clock_inverters
if {[llength [info procs before_clock_tree]]} {
    before_clock_tree
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets {*}$cts_extra_args
detailed_placement

# level's own tree edits
if {[llength [info procs after_clock_tree]]} {
    after_clock_tree
    detailed_placement
}
report_clock_tree $out 4_1_tree

# Read the constraints again with the tree built, so that port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_repair_limits
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $out 4_2_tree

# repair slew and setup
repair_design -match_cell_footprint
repair_setup $setup_margin -repair_tns 100
detailed_placement

# Repair hold with the test controls free, so that the scan shift paths get hold buffers too.
estimate_parasitics -placement
foreach port $case_ports {
    unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
foreach port $case_ports {
    set_case_analysis 0 [get_ports $port]
}
detailed_placement

# recover setup lost to hold buffers
estimate_parasitics -placement
repair_setup $setup_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# check and write
check_constrained $out/reports/4_cts_check_setup.txt
check_supplies
report_stage $out 4_cts
report_hold $out 4_cts
write_db $out/4_cts.odb
puts "cts: wrote $out/4_cts.odb"
