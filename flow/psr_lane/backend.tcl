# Lane clock tree and routing settings

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set cts_extra_args {}

# Buffer a register clock pin that the tree left far from its driver, because one leaf wire of
# 630 um gave its pin 187 ps of slew at the typical corner against 150 ps.
set clock_pin_reach 150.0

proc after_clock_tree {} {
    global clock_pin_reach
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    foreach pin [all_registers -clock_pins] {
        set term [sta::sta_to_db_pin $pin]
        set net [$term getNet]
        if {[[[$term getInst] getMaster] isBlock] || $net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} continue
        lassign [$term getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $units}]
        if {$reach <= $clock_pin_reach} continue

        # Place the buffer at the pin, so that the long wire ends on a buffer input.
        incr count
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_full_name $pin] \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name clkbuf_reach_${count}_ -net_name clknet_reach_${count}_
        [$term getNet] setSigType CLOCK
        puts [format "cts: %s buffered, %.0f um from %s" [get_full_name $pin] $reach [[$driver getInst] getName]]
    }
    puts "cts: $count clock pins buffered"
}

# repair margins
# Repair setup with margin, because slack fell by 0.7 ns from the global route's estimate to extraction.
set setup_margin 0.2
# Repair hold with margin as well, because feedthrough inputs that met 0.05 ns on the global
# route's estimate kept only 4 ps once extracted.
set hold_margin 0.08
set eco_setup_margin 0.05
# Repair hold on the extracted wires up to a margin beyond the input reference's lead at the
# fast corner, because sign-off times that corner alone and took a reference register 16 to
# 50 ps earlier.
set eco_hold_margin 0.03
set eco_hold_clock core_clk
set eco_buffer_inputs 1
set route_hold_repair 1
set route_end_iter 64

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Protect the lane's inputs, because the top's wires that reach them are not in the lane's view.
proc protect_edge_gates {} {
    protect_inputs
}

# Give the inputs their diodes again after the route's repair, because its hold repair puts a
# delay cell between a pin and the gate that had the diode. In lane-c15 three such delay cells
# (fd_data[13], fd_data[33], fti_fd_tag[2]) sat 10 to 80 um inside the edge, 60 to 90 um from
# their diodes, which the router joined only through Metal5, and the top's stricter antenna
# deck read up to 260.3 on them.
proc after_route_repair {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match edge_diode_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "route: $removed edge diodes taken off"
    protect_inputs
}
