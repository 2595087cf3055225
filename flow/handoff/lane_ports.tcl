# Lane port delays of one mode

source flow/lib/kit.tcl
set lane_out $::env(HANDOFF_LANE)
set mode $::env(HANDOFF_MODE)
set prefix $::env(HANDOFF_PREFIX)

# read the lane at the slow corner
read_liberty $kit_cell_lib(slow)
foreach macro [design_macros psr_lane] {
    read_liberty [macro_view $macro lib slow]
}
read_verilog $lane_out/6_final.v
link_design psr_lane

# Read the constraints with ideal clocks, so that every port delay is written against the
# clock itself rather than against a register of this layout.
read_sdc constraints/psr_lane/$mode.sdc
if {$mode eq "func"} {
    read_sdc constraints/psr_lane/budgets.sdc
}
write_sdc -no_timestamp -digits 4 $prefix.sdc

# list the ports, clock sources marked
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $prefix.ports w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $handle "$name [get_property $port direction] [expr {$name in $clock_ports ? "clock" : "data"}]"
}
close $handle
puts "handoff: [llength [get_ports *]] ports of psr_lane in $mode"
puts "handoff: done"
