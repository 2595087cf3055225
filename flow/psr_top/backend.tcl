# Top clock tree and routing settings

# Clock tree. The lanes' clock pins are sinks whose views carry their insertion delay, so the
# tree builder balances the top's registers against the lanes' own registers.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set cts_extra_args {}

# repair margins
# Repair setup at the tree and the global route with more margin than the lane, because the
# collector's paths to the egress registers lost 0.5 ns of data path from the global route's
# estimate to extraction in top-5.
set setup_margin 0.4
set hold_margin 0.05
set eco_setup_margin 0.05

# Leave hold to the ECO, because at the global route every hold buffer reroutes its nets
# before the next is placed, and the top's 1,365 hold endpoints had not been repaired after
# 35 minutes.
set route_hold_repair 0

set route_end_iter 64

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Protect the top's gates that the lanes drive, because the lanes' wires behind their output
# pins are not in the lane's view. The lanes protect their own inputs.
proc protect_edge_gates {} {
    protect_block_loads
}

# Delay each clock gate whose registers are clocked ahead of the ungated registers, because the
# tree builder hangs the gates on the lanes' branch and balances their own trees apart. In the
# first routed top the egress gate's registers were clocked 0.45 ns ahead on average, and the
# collector's paths into them missed setup by up to 0.56 ns after the ECO.
set gate_delay_cell sg13g2_buf_4
set gate_delay_tolerance 0.06
set gate_delay_limit 16

proc gated_sinks {pin} {
    set sinks {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend sinks {*}[gated_sinks [get_pins [get_full_name $cell]/X]]
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

proc balance_clock_gates {parasitics} {
    global gate_delay_cell gate_delay_tolerance gate_delay_limit
    set_propagated_clock [all_clocks]
    if {$parasitics ne "extracted"} {
        estimate_parasitics $parasitics
    }

    # find every gate's registers
    set gated {}
    set gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
    foreach gate $gates {
        set name [get_full_name $gate]
        dict set gated $name [gated_sinks [get_pins $name/GCLK]]
    }
    set gated_names {}
    foreach name [dict keys $gated] {
        foreach pin [dict get $gated $name] {
            dict set gated_names [get_full_name $pin] 1
        }
    }
    set free {}
    set core {}
    foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
        dict set core [get_full_name $pin] 1
        if {![dict exists $gated_names [get_full_name $pin]]} {
            lappend free $pin
        }
    }
    set target [mean_arrival $free]
    puts [format "balance: %d ungated registers of core_clk at %.3f ns on average" [llength $free] $target]

    # delay the early gates
    foreach name [dict keys $gated] {
        set sinks {}
        foreach pin [dict get $gated $name] {
            if {[dict exists $core [get_full_name $pin]]} {
                lappend sinks $pin
            }
        }
        if {![llength $sinks]} {
            continue
        }
        set clock_pin [get_pins $name/CLK]
        set before [mean_arrival $sinks]
        set after $before
        set added 0
        set location [[sta::sta_to_db_inst [get_cells $name]] getLocation]
        while {$target - $after > $gate_delay_tolerance && $added < $gate_delay_limit} {
            incr ::gate_delay_count
            set count $::gate_delay_count
            insert_buffer -buffer_cell $gate_delay_cell -load_pins [list $clock_pin] \
                -buffer_name gate_delay_$count -net_name gate_delay_net_$count \
                -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
            if {$parasitics ne "extracted"} {
                estimate_parasitics $parasitics
            }
            set after [mean_arrival $sinks]
            incr added
        }
        puts [format "balance: %-50s %3d registers at %.3f ns, %2d delay buffers, now %.3f ns" $name [llength $sinks] $before $added $after]
    }
}

# Give far clock sinks a buffer of their own, because the tree builder leaves some leaf
# buffers on the far side of the stores from their registers, whose clock pins then slewed at
# up to 410 ps at the typical corner against 150.
set clock_split_cell sg13g2_buf_8
set clock_split_slew 0.12
set clock_split_distance 80.0

proc split_far_clock_loads {} {
    global clock_split_cell clock_split_slew clock_split_distance
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set nets {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $clock_split_slew} {
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    set count 0
    foreach name [dict keys $nets] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            continue
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set far {}
        set places {}
        set sum_x 0
        set sum_y 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
            if {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0 > $clock_split_distance} {
                lappend far $load
                lappend places [list $x $y]
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {![llength $far]} {
            continue
        }

        # place the buffer at the far sink nearest their centre, which is never inside a macro
        set centre_x [expr {$sum_x / [llength $far]}]
        set centre_y [expr {$sum_y / [llength $far]}]
        set best {}
        foreach place $places {
            lassign $place x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        incr count
        set location [list [expr {[lindex $best 1] / 1000.0}] [expr {[lindex $best 2] / 1000.0}]]
        insert_buffer -buffer_cell $clock_split_cell -load_pins $far -location $location \
            -buffer_name clock_split_$count -net_name clock_split_net_$count
    }

    # Tell the timer that the clock network changed, or it keeps the old slews and arrivals.
    sta::network_changed
    puts "balance: [dict size $nets] clock nets with a sink over [expr {$clock_split_slew * 1000}] ps, $count split"
}

# Balance the gates once on the tree's estimate and again on the global route's, because the
# tree's estimate had the egress gate's registers only 0.16 ns ahead.
set gate_delay_count 0

proc after_clock_tree {} {
    balance_clock_gates -placement
    split_far_clock_loads
}

proc after_global_route {} {
    set ::gate_delay_count [llength [get_cells -quiet gate_delay_*]]
    balance_clock_gates -global_routing
}

# Balance them a third time on the extracted wires, because in top-5 the egress gate's
# registers, balanced on the global route's estimate, were 0.45 ns early once extracted. A new
# buffer's own short wires are left out of that timing.
proc before_eco_repair {} {
    set ::gate_delay_count [llength [get_cells -quiet gate_delay_*]]
    balance_clock_gates extracted
}
