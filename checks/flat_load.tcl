# Flat top with its four lanes

source flow/lib/kit.tcl
set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set lane_out $::env(CHECKS_LANE)
set top_out $::env(CHECKS_TOP)
set ideal_clocks [expr {[info exists ::env(CHECKS_IDEAL_CLOCKS)] && $::env(CHECKS_IDEAL_CLOCKS)}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set start [clock seconds]

# Name each missing input before any tool reads it
set inputs [list $lane_out/layout/final.v $top_out/layout/final.v \
    $top_out/parasitics/$corner_name($corner).spef $lane_out/parasitics/$corner_name($corner).spef \
    constraints/psr_top/$mode.sdc]
foreach input $inputs {
    if {![file readable $input]} {
        puts "flat: missing $input"
        exit 1
    }
}

# read the cells and memories of one corner
set libraries [list $kit_cell_lib($corner)]
foreach macro [design_macros psr_top] {
    if {$macro ne "psr_lane"} {
        lappend libraries [macro_view $macro lib $corner]
    }
}
foreach library $libraries {
    read_liberty $library
    puts "liberty $library"
}

# link the lane's netlist under the top's
read_verilog $lane_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design psr_top
foreach lane $lanes {
    if {[get_cells -quiet $lane] eq "" || [get_property [get_cells $lane] is_hierarchical] != 1} {
        puts "flat: $lane is not linked to the lane's netlist"
        exit 1
    }
}
puts "flat: linked psr_top with [llength $lanes] lanes in [expr {[clock seconds] - $start}] s"

# Read each file with its own divider, as sign-off writes '|' where a flat name holds a slash.
proc read_parasitics {file args} {
    set handle [open $file]
    set divider /
    while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $handle
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

# read the parasitics, the lane's at each instance
read_parasitics $top_out/parasitics/$corner_name($corner).spef
foreach lane $lanes {
    read_parasitics $lane_out/parasitics/$corner_name($corner).spef -path $lane
}
puts "flat: read parasitics of $corner_name($corner) in [expr {[clock seconds] - $start}] s"

# Take the constraints as sign-off does, with the tree built. A placed level has no tree yet,
# so its clocks stay ideal on request.
if {!$ideal_clocks} {
    set ::clock_tree_built 1
}
read_sdc constraints/psr_top/$mode.sdc
if {!$ideal_clocks} {
    set_propagated_clock [all_clocks]
}
puts "flat: mode $mode at $corner_name($corner), clocks [expr {$ideal_clocks ? {ideal} : {propagated}}]"

# Update timing before reading pin properties, which crash the timer in a hierarchy otherwise
sta::worst_slack_cmd max

# Leaf pins of a net, entering lanes through their hierarchical pins, without the pin named skip
proc leaf_pins {net {skip ""}} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {$name eq $skip} continue
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet $name]
            if {$inner ne ""} {
                lappend found {*}[leaf_pins $inner]
            }
        } else {
            lappend found $pin
        }
    }
    return $found
}
