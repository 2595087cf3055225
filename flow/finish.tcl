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

# Extract with the kit's nominal rules and scale the capacitance by the spread of its other
# rule sets for the slow and fast corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $out/6_final.spef
set handle [open $out/6_final.spef]
set nominal [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
    set handle [open $out/6_final_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $handle
}
foreach corner $kit_corners {
    read_spef -corner $corner $out/6_final_$corner.spef
}

# report on extracted wires
report_stage $out 6_final
report_hold $out 6_final
report_clock_tree $out 6_final
puts "finish: wrote $out/6_final_*.spef"
