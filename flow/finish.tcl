# Final database, netlist and parasitics

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/backend.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)

# read the routed database after its timing ECO
read_kit [design_macros $design] $blocks
read_db $out/5_3_eco.odb
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set_kit_rc

# check and write the layout, ahead of extraction, which drops the router's patches
check_placement -verbose
check_supplies routed
check_antennas -report_file $out/reports/6_final_antenna.rpt
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
puts "finish: wrote $out/6_final.odb, .def and .v"

# extract the parasitics of each corner
write_spef_corners $out 6_final
read_spef_corners $out 6_final

# report on extracted wires
report_stage $out 6_final
report_hold $out 6_final
report_clock_tree $out 6_final
puts "finish: wrote $out/6_final_*.spef"
