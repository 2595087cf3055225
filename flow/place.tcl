# Placement

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)

# read floorplan and constraints
read_kit [design_macros $design] $blocks
read_db $out/2_floorplan.odb
read_constraints constraints/$design/func.sdc
set_repair_limits
set_kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Buffer every port. buffer_ports skips inputs under case analysis, so the test controls
# get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port $case_ports {
    set net [[[[ord::get_db_block] findBTerm $port] getNet] getName]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# spread cells
global_placement -density $place_density -routability_driven
write_db $out/3_1_global.odb
puts "place: wrote $out/3_1_global.odb"

# stitch scan chains
stitch_scan_chains $scan_chains $scan_enable_port $scan_in_port $scan_out_port $sync_first_pattern $scan_stripe
global_connect

# Repair slew, capacitance and fanout with the test controls free, because repair_design
# leaves a net under case analysis unbuffered and the scan enable reaches every flop.
estimate_parasitics -placement
foreach port $case_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -match_cell_footprint
foreach port $case_ports {
    set_case_analysis 0 [get_ports $port]
}
report_stage $out 3_2_repaired

# repair setup at the slow corner
repair_setup 0.0
report_stage $out 3_3_timing

# legalize
detailed_placement

# Repair setup again after legalization, because legalization moves cells by up to 210 um in
# the top, which cost it 0.8 ns of slack.
estimate_parasitics -placement
repair_setup 0.0
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# check and write
check_constrained $out/reports/3_place_check_setup.txt
check_macros
check_supplies
report_stage $out 3_place
write_db $out/3_place.odb
puts "place: wrote $out/3_place.odb"
