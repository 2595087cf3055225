# Top clock tree and routing settings

# Clock tree. The tree builder clocks the top's registers, gates and stores. The lanes are fed
# apart from it, see below.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
# No non-default rule on the top's clock nets. The tree builder gives the upper half of every
# tree double spacing, and the collector has 33 gated trees of 114 registers each beside the
# stores. Top-16's global route dropped those rules one net at a time, rerunning its 100 rounds
# of overflow repair after each, and had not ended after an hour; with the rules cleared the
# same placement routed without overflow in 28 rounds (2 min 35 s).
#
# Small buffers inside the trees. Left to itself the tree builder put sg13g2_buf_16 at every level
# of every tree (1,919 of them, 87,046 um2 in top-16), though a leaf of the collector's gated trees
# drives four registers. Top-17 (large buffers) grew to 65.5%
# of the rows after the tree and its global route's repair then rerouted for over 40 minutes;
# top-18 (sg13g2_buf_8 between levels, sg13g2_buf_4 at the leaves) stood at 62.0% after the tree
# with the same skew, and routed in 30 s with -0.043 ns before repair (top-17: -1.278 ns).
set cts_extra_args {-apply_ndr none -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8}

# repair margins
# Repair setup at the tree and the global route with more margin than the lane. The collector's
# paths to the egress registers lost 0.5 ns of data path from the global route's estimate to
# extraction in top-5, on the platform's wire figures. On the top's own wire model the global
# route's estimate of the worst 100 setup endpoints is 0.173 ns optimistic at worst, but a trial
# at 0.27 ns (top-35b) left the path from eg_ready into the collector's direct register at
# -0.035 ns before the ECO and -0.086 ns after it, since the ECO's clock balancing moves the port
# reference and the ECO only resizes. So the margin stays.
set setup_margin 0.4
set hold_margin 0.05
set eco_setup_margin 0.05

# Buffer in the ECO every input that meets logic unbuffered, as the chain stitching left
# scan_in[19].
set eco_buffer_inputs 1

# Keep the weakest buffer out of repair, because in top-6 two sg13g2_buf_1 wire repeaters drove
# 96 and 152 fF once extracted and cost the worst setup path 1.3 ns against the global route's
# estimate. Leave one load of fanout room on every net for the antenna diode that repair may add.
lappend kit_dont_use sg13g2_buf_1

proc set_repair_limits {} {
    global kit_repair_slew
    set_max_transition $kit_repair_slew [current_design]
    set_max_fanout 7 [current_design]
    constrain_lane_outputs
    constrain_output_hold
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        constrain_lane_input_budgets
    }
}

# Hold the top's paths from the lanes' outputs to the 5.5 ns that the lane's port budgets leave
# outside, less 0.5 ns for a capturing register clocked ahead of the lane's mean, the skew that
# sign-off allows at port registers, and 0.1 ns more, because at 5.0 ns lane 2's fto_cf_done
# took 5.503 ns outside in top-23. The top is otherwise timed against the lanes' views, whose
# outputs come earlier than their budgets, and in top-21 the paths from cf_done and cr_valid of
# lanes 1 and 2 to the register read data and the credit return took up to 6.27 ns outside
# in the flat run. Each limit runs from the lane's clock pin through one output, and is that
# output's time in the view plus the limit, because a limit from the output pin itself would
# stop OpenSTA timing any other path through that pin (hold, and the scan outputs). The limits
# are the flow's own and are left out of the constraints.
set lane_output_limit 4.9

proc constrain_lane_outputs {} {
    global lane_output_limit
    set limits {}
    set untimed 0

    # Update timing first, because reading a pin's arrival crashes the timer before that.
    sta::worst_slack_cmd max
    foreach lane [get_cells -filter "ref_name == psr_lane"] {
        set name [get_full_name $lane]
        set clock [get_pins $name/core_clk]
        set launch [get_property $clock arrival_max_rise]
        if {![string is double -strict $launch] || abs($launch) >= 1e6} {
            puts "limits: $name has no clock arrival, its outputs are left to the constraints"
            continue
        }
        foreach pin [get_pins $name/*] {
            set net [get_nets -quiet -of_objects $pin]
            if {[get_property $pin direction] ne "output" || $net eq "" || $net eq "NULL"} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set master [get_property [get_cells -of_objects $load] ref_name]
                if {[string match sg13g2_* $master] && $master ne $::antenna_diode} {
                    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
                    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                        lappend limits $clock $pin [expr {$arrival - $launch + $lane_output_limit}]
                    } else {
                        incr untimed
                    }
                    break
                }
            }
        }
    }
    foreach {clock pin limit} $limits {
        set_max_delay $limit -ignore_clock_latency -from $clock -through $pin -to [get_clocks core_clk]
    }
    puts [format "limits: %d lane outputs held to %.2f ns outside, %d with no arrival" [expr {[llength $limits] / 3}] $lane_output_limit $untimed]
}

# Repair the interface outputs on core_clk to 0.2 ns more hold than the constraints ask, once
# the tree is built. The lanes are balanced to the top at the slow corner and come about
# 0.09 ns later at the fast one, and the flat run, whose ports' reference register is taken
# among the lanes' registers too, read top-21's egress ports 0.089 ns worse than the top alone
# (-0.011 ns against +0.078 ns). At 0.1 ns top-23's egress ports still missed by 0.013 ns
# flat, because the flow's reference register, picked near the mean of every corner, leaves
# them about 0.02 ns better than sign-off does.
set output_hold_extra 0.2

proc constrain_output_hold {} {
    global output_hold_extra
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return
    }
    set ports [get_ports {ig_ready ig_cr_valid ig_cr_last ig_cr_tag* eg_valid eg_sop eg_eop eg_tag* eg_offset* eg_bytes* eg_data* eg_csum*}]
    set_output_delay {*}[at_mean_arrival core_clk] -min $output_hold_extra $ports
    puts [format "limits: %d outputs held %.2f ns past the reference" [llength $ports] $output_hold_extra]
}

# Leave hold to the ECO, because at the global route every hold buffer reroutes its nets
# before the next is placed, and the top's 1,365 hold endpoints had not been repaired after
# 35 minutes.
set route_hold_repair 0

set route_end_iter 64

# routing
# Metal4 keeps 10% back, where 15% left two gcells over capacity beside the west store in top-11
# with Metal4 at 43% of its capacity overall. Metal2 and Metal3 keep 50% and 40% back. With 65%
# and 50% (the lane's figures) every reroute after top-19's repair ran the router's overflow rounds
# for minutes, single-threaded, in the collector beside the stores, and ended with overflow that
# the detailed router refused (DRT-0352, congested guides). With 50% and 40% (top-20a) the first
# route needed 8 rounds (20 s) and no reroute after it found overflow.
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.10 Metal5 0.15}

# Let the incremental reroutes after repair end with overflow rather than stop. Top-19's reroute
# after its repair stopped with GRT-0232 on the nets that the repair and the gate balancing had
# touched beside the stores; allowed to end with overflow, it takes the router's 50 rounds at most
# (6 minutes in top-19; top-17's, not allowed to, was still in its rounds after 40). The detailed
# router still refuses guides left congested (DRT-0352), so overflow left there stops the run.
set route_incremental_args {-allow_congestion}

# Route the whole top again from its guides where the ECO's reroute of the touched nets ends
# with violations: top-20a's ECO rerouted 787 nets (259 hold buffers, 38 repair buffers and 58
# resized cells) and its detailed route still had 100 to 240 violations from its 30th to its
# 58th iteration, while the whole top had routed clean from its guides in 754 s.
set eco_full_reroute 1
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Protect the top's gates that the lanes drive, because the lanes' wires behind their output
# pins are not in the lane's view. The lanes protect their own inputs.
proc protect_edge_gates {} {
    protect_block_loads
    protect_lane_links
    protect_lane_pins
}

# Give each output of a lane whose net reaches the top's own cells or ports a diode of its own,
# on the first free site outside the lane's halo facing the pin, clock and tie nets and the nets
# between neighbouring lanes (protect_lane_links) excepted. The lane's wiring behind an output
# pin is not in its view and may join the lane's driver only through Metal4 or Metal5, so the
# stricter antenna deck counts that wiring against the top's gates on the net; the diode beside
# each such gate (protect_block_loads) protects it only where the router joins the two below the
# layer that is counted. A diode that the pin's wire passes on its way into the top is joined to
# the pin's side of the net. The lanes' inputs that the top drives get no such diode: the lane
# gives each input its own diode beside its first gate, and on top-45's tree the 864 more diodes
# moved the legalised cells by 88,182 um in all, against 53,968 um with the 628 output diodes
# alone and 48,017 um with neither. Each diode is kept with its pin's net through the repairs
# (rejoin_lane_pin_diodes).
set lane_pin_diodes [dict create]

proc protect_lane_pins {} {
    global antenna_diode macro_halo macro_halo_y lane_pin_diodes
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $antenna_diode]
    set width [$master getWidth]
    set height [$master getHeight]
    set halo_x [expr {round($macro_halo * $units)}]
    set halo_y [expr {round($macro_halo_y * $units)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "psr_lane"} continue
        set box [$inst getBBox]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$term getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
            if {![$term isOutputSignal]} continue
            set outside [llength [$net getBTerms]]
            set tied 0
            foreach other [$net getITerms] {
                set other_master [[$other getInst] getMaster]
                if {[$other_master isBlock] || [$other_master getType] eq "CORE_ANTENNACELL"} continue
                if {[$other_master getName] in {sg13g2_tielo sg13g2_tiehi}} {
                    set tied 1
                }
                incr outside
            }
            if {!$outside || $tied} continue
            set pin [$term getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set edges [list \
                [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
                [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
            switch [lindex [lsort -integer -index 0 $edges] 0 1] {
                west {set x [expr {[$box xMin] - $halo_x - $width}]; set y [expr {$y - $height / 2}]}
                east {set x [expr {[$box xMax] + $halo_x}]; set y [expr {$y - $height / 2}]}
                south {set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $halo_y - $height}]}
                north {set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $halo_y}]}
            }
            set name "pin_diode_[expr {[dict size $lane_pin_diodes] + 1}]"
            set diode [odb::dbInst_create $block $master $name]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            dict set lane_pin_diodes $name [list [$inst getName] [[$term getMTerm] getName]]
        }
    }
    puts "route: [dict size $lane_pin_diodes] diodes at the lanes' outputs that reach the top"
}

# Join each lane pin's diode to its pin's net again where a repair buffer took it to the
# buffer's side.
proc rejoin_lane_pin_diodes {} {
    global lane_pin_diodes
    set block [ord::get_db_block]
    set moved 0
    dict for {name pin} $lane_pin_diodes {
        lassign $pin inst_name term_name
        set diode [$block findInst $name]
        set term [[$block findInst $inst_name] findITerm $term_name]
        if {$diode eq "NULL" || $term eq "NULL" || [$term getNet] eq "NULL"} {
            error "route: lane pin diode $name or its pin $inst_name/$term_name is gone"
        }
        set diode_term [$diode findITerm A]
        if {[$diode_term getNet] ne [$term getNet]} {
            $diode_term disconnect
            $diode_term connect [$term getNet]
            incr moved
        }
    }
    puts "route: $moved of [dict size $lane_pin_diodes] lane pin diodes joined to their pins' nets again"
}

# Give each input of the stores a diode beside its pin once the top is routed, clock pins and
# tie nets excepted, so that the router joins it to the pin's side of the net below Metal4. The
# stores' gates are small; the router reaches their pins on Metal2 and Metal3 and crosses the
# stores' Metal4 supply pins by short Metal5 bridges, so the pin's side of a net can gather
# Metal3 and Metal4 before the driver's side joins it through Metal5, and the stricter antenna
# deck counts a driver's diffusion only where a lower metal joins it. In top-26 that deck read
# 256.8 at the east store's A_ADDR[4] (29 um of Metal3 and 160 um of Metal4 on the pin's side)
# and 213.6 at its A_ADDR[5] (44 um and 92 um), both driven by repair buffers 170 um and more
# away and joined to them through Metal5.
# The diodes go in at the end of the global route stage, after its repair, into the rows' free
# sites with every other cell locked, so that the one detailed route takes their nets. In
# top-27, put in before global routing (566 of them, tie nets included), they moved the cells by
# the stores' pins, and the repair that followed put a sg13g2_buf_2 on the west store's read
# data: the extracted setup slack fell from 0 to -0.361 ns at the slow corner. Up to top-43 they
# went in after the detailed route and their nets were routed again, and in top-43 that reroute
# stayed at 50 to 132 violations over the stores for 17 iterations. The rows within 80 um of the
# stores' pin edges are 85 to 91% full, so in top-28 the diodes landed 70 to 190 um from their
# pins; the router joins each where it meets the net.
set store_diode_reach 14.0

proc protect_store_inputs {} {
    global antenna_diode store_diode_reach
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set reach [expr {round($store_diode_reach * $units)}]
    set master [[ord::get_db] findMaster $antenna_diode]
    set diodes {}
    foreach inst [$block getInsts] {
        if {![string match RM_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set tied 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                    set tied 1
                }
            }
            if {$tied} continue
            lassign [$term getAvgXY] found x y
            if {$x <= [$box xMin]} {
                set x [expr {$x - $reach}]
            } elseif {$x >= [$box xMax]} {
                set x [expr {$x + $reach}]
            } elseif {$y <= [$box yMin]} {
                set y [expr {$y - $reach}]
            } else {
                set y [expr {$y + $reach}]
            }
            set diode [odb::dbInst_create $block $master "store_diode_[expr {[llength $diodes] + 1}]"]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            lappend diodes [list $diode $x $y]
        }
    }

    # legalise the diodes alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match store_diode_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach entry $diodes {
        lassign $entry diode x y
        lassign [$diode getLocation] placed_x placed_y
        set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
    puts [format "route: %d diodes beside the stores' inputs, the farthest %.1f um from its place" \
        [llength $diodes] [expr {$moved / $units}]]
    return [lsort -unique [lmap entry $diodes {[[lindex $entry 0] findITerm A] getNet}]]
}


# Give each net between neighbouring lanes a diode in the gap, joined below Metal4. A lane's
# own diode on an input can reach its gate only through Metal5, and in top-21 the stricter
# antenna deck read 282.6 on the hold buffer behind fti_cf_rdata[2] in lanes 1 and 2, to which
# lane 0's or lane 3's output wiring on Metal3 and Metal4 was joined and the lane's diode was not.
proc protect_lane_links {} {
    global antenna_diode
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    set count 0
    foreach net [$block getNets] {
        set terms [$net getITerms]
        if {[llength $terms] != 2 || [llength [$net getBTerms]]} continue
        set lanes 1
        foreach term $terms {
            if {![[[$term getInst] getMaster] isBlock]} {
                set lanes 0
            }
        }
        if {!$lanes} continue
        foreach term $terms {
            if {![$term isInputSignal]} continue
            set box [$term getBBox]
            set diode [odb::dbInst_create $block $master "link_diode_[incr count]"]
            [$diode findITerm A] connect $net
            $diode setLocation [$box xMin] [$box yMin]
            $diode setPlacementStatus PLACED
        }
    }
    puts "route: $count diodes on the nets between neighbouring lanes"
}

# Delay each clock gate whose registers are clocked ahead of the ungated registers, because the
# tree builder hangs the gates on the lanes' branch and balances their own trees apart. In the
# first routed top the egress gate's registers were clocked 0.45 ns ahead on average, and the
# collector's paths into them missed setup by up to 0.56 ns after the ECO.
set gate_delay_cell sg13g2_buf_4
set gate_delay_tolerance 0.06
set gate_delay_limit 16

# Clock every gate's registers with the rest, but the collector's head registers 0.5 ns later.
# A gate named here is clocked that much later than its target. The head gates' enable follows
# eg_ready, which arrives 3.8 ns into the cycle, and in top-14 it missed setup at the gates by
# up to 0.348 ns after the tree's repair; the head registers feed only the 4-lane multiplexer
# into the egress registers. The egress gate was held 0.7 ns late up to top-8, which broke
# sign-off's rule that port registers stay within 0.5 ns of their mean. At 0.7 ns the head
# gates' enables met setup with 0.486 ns to spare in top-23, while 567 chains of hold buffers
# held the paths into the head registers (35,343 um2 of hold buffers, and the region at 70.2%).
set gate_skew [dict create]
foreach lane {0 1 2 3} {
    dict set gate_skew "u_collector.g_lane\[$lane\].u_buffer.u_head_gate.u_cell" 0.5
}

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
    global gate_delay_cell gate_delay_tolerance gate_delay_limit gate_skew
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
        set goal [expr {$target + ([dict exists $gate_skew $name] ? [dict get $gate_skew $name] : 0.0)}]
        while {$goal - $after > $gate_delay_tolerance && $added < $gate_delay_limit} {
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
# up to 410 ps at the typical corner against 150. The stores' clock pins are left alone: their
# Liberty limit is 595 ps, and a buffer there delays the read data, which cost the stores'
# read paths 0.08 ns in top-22.
# The far sinks of one leaf are grouped by place, and each group gets a buffer of its own at
# the sink nearest the group's centre. Up to top-31 one buffer served all far sinks of a leaf,
# and in top-31 one of them, a collector head register, lay 775 um from that buffer, at the
# other far sinks' far side, and its clock pin slewed at 152.87 ps.
set clock_split_cell sg13g2_buf_8
set clock_split_slew 0.12
set clock_split_distance 80.0
set clock_split_group 80.0

# Group places {name x y ...} (database units) into lists of places: the place farthest from the
# driver at (x, y) not yet grouped seeds a group, which takes every ungrouped place within
# radius (Manhattan) of the seed.
proc group_by_place {places driver_x driver_y radius} {
    set left [lsort -index 0 $places]
    set groups {}
    while {[llength $left]} {
        set seed {}
        foreach place $left {
            lassign $place - x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {![llength $seed] || $distance > [lindex $seed 0]} {
                set seed [list $distance $x $y]
            }
        }
        lassign $seed - seed_x seed_y
        set group {}
        set rest {}
        foreach place $left {
            lassign $place - x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                lappend group $place
            } else {
                lappend rest $place
            }
        }
        lappend groups $group
        set left $rest
    }
    return $groups
}

# The place in a group nearest the group's centre, which is a sink's and so never inside a macro
proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach place $group {
        incr sum_x [lindex $place 1]
        incr sum_y [lindex $place 2]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set best {}
    foreach place $group {
        lassign $place - x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    return [lrange $best 1 2]
}

proc split_far_clock_loads {} {
    global clock_split_cell clock_split_slew clock_split_distance clock_split_group
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set nets {}
    foreach pin [all_registers -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[get_property $pin slew_max] > $clock_split_slew} {
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set count 0
    set split_nets 0
    foreach name [dict keys $nets] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            continue
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set places {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
            if {(abs($x - $driver_x) + abs($y - $driver_y)) / $units > $clock_split_distance} {
                lappend places [list [get_full_name $load] $x $y $load]
            }
        }
        if {![llength $places]} {
            continue
        }
        incr split_nets
        foreach group [group_by_place $places $driver_x $driver_y [expr {$clock_split_group * $units}]] {
            lassign [group_centre $group] x y
            set loads {}
            foreach place $group {
                lappend loads [lindex $place 3]
            }
            incr count
            insert_buffer -buffer_cell $clock_split_cell -load_pins $loads -location [list [expr {$x / $units}] [expr {$y / $units}]] \
                -buffer_name clock_split_$count -net_name clock_split_net_$count
        }
    }

    puts "balance: [dict size $nets] clock nets with a sink over [expr {$clock_split_slew * 1000}] ps, $split_nets split by $count buffers"
}

# Lane input budgets
# Hold each lane input to its port budget in every repair once the tree is built. The top times
# a lane input against the lane's view, whose setup arc at the pin gives the time that the lane
# keeps inside, so a path into a lane can spend more than its budget outside while it still
# meets the view's check. In top-33 lane 1's fti_rp_data[54] took 6.360 ns outside, against its
# budget of 6.26 ns, through the stores' read-valid fan-out and the wire repeaters to the lane,
# while the view's check had 0.9 ns to spare. The ECO alone held the inputs in top-34, after the
# global route had placed its repeaters on the view's check.
#
# An input's time outside is its arrival, at the slow corner, less the mean clock arrival at
# the lane's registers, which the top takes as the lane's clock pin plus the midpoint of the
# view's clock tree paths (as in the lane balance). Every input gets a set_max_delay to the pin
# that leaves repair the budget's slack less the margin. Its value is found from the timer
# itself: a trial limit is set, the slack read, and the limit moved by the difference, whatever
# latencies the exception counts; every limit's slack is then checked against its goal. The
# limits are the flow's own and are left out of the constraints.
#
# The budgets are the lane sign-off's port entries (signoff/psr_lane.toml, [[timing.port]] in
# mode func); for each port the last entry that matches it counts, so a named entry overrides
# '*', as in the project's port-budget check. Scan data are budgeted in shift and left out.
set lane_budget_margin 0.1
set lane_budget_trial 100.0

proc lane_input_budget_entries {} {
    set script {
import sys, tomllib
with open(sys.argv[1], "rb") as stream:
    lane = tomllib.load(stream)
for entry in lane.get("timing", {}).get("port", []):
    if "func" in entry.get("modes", ["func"]) and "input_ns" in entry:
        print(entry["name"], entry["input_ns"][1])
}
    set entries {}
    foreach line [split [string trim [exec python3 -c $script signoff/psr_lane.toml]] "\n"] {
        lappend entries [lindex $line 0] [lindex $line 1]
    }
    if {![llength $entries]} {
        error "limits: no input budgets in signoff/psr_lane.toml"
    }
    return $entries
}

proc lane_input_budget {entries port} {
    set budget ""
    set base [lindex [split $port "\["] 0]
    foreach {name value} $entries {
        if {$name eq "*" || $name eq $port || [string match $name $port] || [string match $name $base]} {
            set budget $value
        }
    }
    return $budget
}

proc latest_pin_arrival {pin} {
    set latest ""
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

proc pin_setup_slack {pin} {
    set worst ""
    foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc constrain_lane_input_budgets {} {
    global lanes lane_budget_margin lane_budget_trial
    set entries [lane_input_budget_entries]
    sta::worst_slack_cmd max
    set insertion [lane_insertion slow]
    set judged 0
    set closest ""
    set lane_inputs {}
    set limits {}
    foreach lane $lanes {
        set name [lindex $lane 0]
        set mean [expr {[lane_pin_arrival $name slow] + $insertion}]
        set inputs {}
        foreach pin [get_pins $name/*] {
            if {[get_property $pin direction] ne "input"} continue
            set port [string range [get_full_name $pin] [string length $name/] end]
            if {$port eq "core_clk" || [string match scan_in* $port]} continue
            if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
            set budget [lane_input_budget $entries $port]
            set arrival [latest_pin_arrival $pin]
            if {$budget eq "" || $arrival eq ""} continue
            incr judged
            set spare [expr {$budget - ($arrival - $mean)}]
            if {$closest eq "" || $spare < [lindex $closest 0]} {
                set closest [list $spare $name/$port]
            }
            lappend inputs [list $pin $arrival [expr {$spare - $lane_budget_margin}]]
        }
        if {[llength $inputs]} {
            lappend lane_inputs $inputs
        }
    }

    # Read from the timer what each exception adds to its input's arrival under a trial limit,
    # every input at once, because each new exception leaves the arrivals unsearched until the
    # next slack is asked for.
    foreach inputs $lane_inputs {
        foreach input $inputs {
            set_max_delay $lane_budget_trial -to [lindex $input 0]
        }
    }
    foreach inputs $lane_inputs {
        foreach input $inputs {
            lassign $input pin arrival goal
            set trial_slack [pin_setup_slack $pin]
            if {$trial_slack eq ""} {
                error "limits: no setup slack at [get_full_name $pin] under a trial limit"
            }
            lappend limits $pin $goal [expr {$lane_budget_trial - ($trial_slack - $goal)}]
        }
    }
    foreach {pin goal limit} $limits {
        set_max_delay $limit -to $pin
    }

    # check every limit's slack against its goal
    set off {}
    foreach {pin goal limit} $limits {
        set slack [pin_setup_slack $pin]
        if {$slack eq ""} {
            error "limits: no setup slack at [get_full_name $pin]"
        }
        if {abs($slack - $goal) > 0.002} {
            lappend off [format "%s %.3f for %.3f" [get_full_name $pin] $slack $goal]
        }
    }
    if {[llength $off]} {
        error "limits: [llength $off] lane inputs off their goals: [join [lrange $off 0 9] {, }]"
    }
    puts [format "limits: %d lane inputs held %.2f ns inside their budgets; closest %s with %.3f ns to spare" \
        [expr {[llength $limits] / 3}] $lane_budget_margin [lindex $closest 1] [lindex $closest 0]]
}

# Lane clock feed
# In top-6 the tree builder hung the lanes' clock pins on the top's tree with their views'
# insertion delay, left their pins 0.74 ns apart and clocked the top's registers 1.1 ns after
# the lanes' registers, which failed hold on 1,095 endpoints. So the lanes leave the tree, and
# each half of the strip gets a trunk of its own along the service channel, with a tap at each
# lane's clock pin. The taps are then delayed to the latest lane, and the top's tree root to
# the lanes' mean register arrival, which is the pin's arrival plus the midpoint of the view's
# clock tree paths.
set lane_feed_cell sg13g2_buf_16
set lane_feed_spacing 200.0
set lane_feed_offset 8.0
set lane_pad_cell sg13g2_buf_8
set lane_pad_step 0.12
set lane_balance_tolerance 0.06

# Shared tie cells
# Let one tie cell hold up to seven cell inputs within a 30 um square, because the floorplan's
# tie repair gives every tied pin a cell of its own. Every register without a reset has its reset
# pin tied high, and top-34's region held 5,036 sg13g2_tiehi (36,549 um2, 4 points of its rows).
# Seven leaves room under the kit's fanout limit of 8 for an antenna diode. Ties on macro and
# lane pins keep their own cells, which sit beside their pins.
set tie_share_square 30.0
set tie_share_loads 7

proc share_tie_cells {} {
    global kit_tie_low kit_tie_high tie_share_square tie_share_loads
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set square [expr {round($tie_share_square * $units)}]
    set before 0
    set removed 0
    foreach tie [list $kit_tie_low $kit_tie_high] {
        lassign $tie master_name pin_name

        # collect the ties that hold one cell input each, by square
        set squares {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set loads {}
            foreach term [$net getITerms] {
                if {[$term getInst] ne $inst} {
                    lappend loads $term
                }
            }
            if {[llength $loads] != 1} continue
            set load [lindex $loads 0]
            set load_master [[$load getInst] getMaster]
            if {[$load_master isBlock] || ![string match sg13g2_* [$load_master getName]]} continue
            incr before
            lassign [$load getAvgXY] found x y
            dict lappend squares [list [expr {$x / $square}] [expr {$y / $square}]] [list $y $x $inst $net $load]
        }

        # join each square's loads to one tie in groups
        foreach key [lsort [dict keys $squares]] {
            set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $squares $key]]]
            for {set first 0} {$first < [llength $members]} {incr first $tie_share_loads} {
                set group [lrange $members $first [expr {$first + $tie_share_loads - 1}]]
                set kept [lindex $group 0 3]
                foreach member [lrange $group 1 end] {
                    lassign $member - - inst net load
                    $load disconnect
                    $load connect $kept
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                    incr removed
                }
            }
        }
    }
    puts "cts: $before single-load tie cells, $removed removed by sharing"
}

proc before_clock_tree {} {
    global lanes
    foreach lane $lanes {
        disconnect_pin core_clk [lindex $lane 0]/core_clk
    }
    share_tie_cells

    # Swap the placement's weakest buffers up a size, before they are timed with the tree.
    set swapped 0
    foreach inst [get_cells -quiet * -filter "ref_name == sg13g2_buf_1"] {
        replace_cell $inst sg13g2_buf_2
        incr swapped
    }
    puts "cts: [llength $lanes] lane clock pins off the tree, $swapped sg13g2_buf_1 made sg13g2_buf_2"
}

proc add_clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    connect_pin $input $name/A
    connect_pin ${name}_net $name/X
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return ${name}_net
}

proc build_lane_feed {} {
    global lanes lane_feed_cell lane_feed_spacing lane_feed_offset
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set port [$block findBTerm core_clk]
    set source [[$port getNet] getName]
    set box [$port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]

    # sort the lane pins by side and by distance from the port
    array set pins {west {} east {}}
    foreach lane $lanes {
        set name [lindex $lane 0]
        set term [[$block findInst $name] findITerm core_clk]
        lassign [$term getAvgXY] found x y
        set x [expr {$x / $units}]
        set y [expr {$y / $units}]
        set side [expr {$x < $port_x ? "west" : "east"}]
        lappend pins($side) [list [expr {abs($x - $port_x)}] $name $term $x $y]
    }

    # run a trunk out from the port along the channel, and tap it at each lane's pin
    set count 0
    foreach side {west east} {
        set step [expr {$side eq "west" ? -$lane_feed_spacing : $lane_feed_spacing}]
        set at $port_x
        set net $source
        set first 1
        foreach pin [lsort -real -index 0 $pins($side)] {
            lassign $pin distance name term x y
            set channel_y [expr {$y + $lane_feed_offset}]
            if {$first} {
                set net [add_clock_buffer $lane_feed_cell lane_feed_[incr count] $net $at $channel_y]
                set first 0
            }
            while {abs($x - $at) > $lane_feed_spacing} {
                set at [expr {$at + $step}]
                set net [add_clock_buffer $lane_feed_cell lane_feed_[incr count] $net $at $channel_y]
            }
            set tap [add_clock_buffer $lane_feed_cell lane_feed_[incr count] $net $x $channel_y]
            connect_pin $tap $name/core_clk
            puts [format "cts: %s fed from the %s trunk at x %.1f um" $name $side $x]
        }
    }
}

# The midpoint of the lane view's clock tree paths at a corner
proc lane_insertion {corner} {
    set path [dict get [lindex $::blocks 0] $corner]
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> low] ||
        ![regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> high]} {
        error "no clock tree paths in $path"
    }
    return [expr {($low + $high) / 2.0}]
}

# The mean clock arrival at the top's own registers, midway between early and late, as the
# port budgets take it
proc top_register_mean {corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "psr_lane" || [string match RM_* $master]} continue
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times core_clk $corner]} continue
        set total [expr {$total + [dict get $times core_clk $corner]}]
        incr count
    }
    return [sta::time_sta_ui [expr {$total / $count}]]
}

proc lane_pin_arrival {name corner} {
    set pin [lindex [get_pins $name/core_clk] 0]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc report_lane_balance {corner} {
    global lanes
    set top [top_register_mean $corner]
    set insertion [lane_insertion $corner]
    set line [format "balance: %s top registers %.3f ns, lane registers" $corner $top]
    foreach lane $lanes {
        set name [lindex $lane 0]
        append line [format " %.3f" [expr {[lane_pin_arrival $name $corner] + $insertion}]]
    }
    puts $line
}

proc balance_lanes {parasitics} {
    global lanes lane_pad_cell lane_pad_step lane_balance_tolerance
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set insertion [lane_insertion slow]
    for {set round 0} {$round < 6} {incr round} {
        if {$parasitics ne "extracted"} {
            estimate_parasitics $parasitics
        }
        set top [top_register_mean slow]
        set target $top
        foreach lane $lanes {
            set name [lindex $lane 0]
            set arrival($name) [expr {[lane_pin_arrival $name slow] + $insertion}]
            set target [expr {max($target, $arrival($name))}]
        }

        # delay the early lanes at their pins
        set added 0
        foreach lane $lanes {
            set name [lindex $lane 0]
            set short [expr {$target - $arrival($name)}]
            if {$short <= $lane_balance_tolerance} continue
            set term [[$block findInst $name] findITerm core_clk]
            lassign [$term getAvgXY] found x y
            for {set pad 0} {$pad < max(1, round($short / $lane_pad_step))} {incr pad} {
                incr ::lane_pad_count
                insert_buffer -buffer_cell $lane_pad_cell -load_pins [list [get_pins $name/core_clk]] \
                    -buffer_name lane_pad_$::lane_pad_count -net_name lane_pad_net_$::lane_pad_count \
                    -location [list [expr {$x / $units}] [expr {$y / $units + 8.0}]]
                incr added
            }
        }

        # delay the top's tree at its root
        set short [expr {$target - $top}]
        if {$short > $lane_balance_tolerance} {
            set roots {}
            foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
                if {![string match lane_feed_* [get_full_name $pin]]} {
                    lappend roots $pin
                }
            }
            lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $roots 0]]] getLocation] x y
            for {set pad 0} {$pad < max(1, round($short / $lane_pad_step))} {incr pad} {
                incr ::lane_pad_count
                insert_buffer -buffer_cell $lane_pad_cell -load_pins $roots \
                    -buffer_name root_delay_$::lane_pad_count -net_name root_delay_net_$::lane_pad_count \
                    -location [list [expr {$x / $units}] [expr {$y / $units}]]
                incr added
            }
        }
        puts [format "balance: round %d, top registers %.3f ns, latest lane %.3f ns, %d delay buffers added" \
            $round $top $target $added]
        if {!$added} break
    }
    report_lane_balance slow
    report_lane_balance fast
}
set lane_pad_count 0

# Stores' tie cells
# Put each tie cell that holds a store input beside its pin, because global placement left the
# west store's BIST ties on the far side of the east store, and their 450 um wires slewed at up
# to 1.29 ns against the store's limit of 0.6 ns.
set tie_reach 14.0

proc place_store_ties {} {
    global tie_reach
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match RM_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            foreach other [[$term getNet] getITerms] {
                set tie [$other getInst]
                if {[[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
                lassign [$term getAvgXY] found x y
                set reach [expr {round($tie_reach * $units)}]
                if {$x <= [$box xMin]} {
                    set x [expr {$x - $reach}]
                } elseif {$x >= [$box xMax]} {
                    set x [expr {$x + $reach}]
                } elseif {$y <= [$box yMin]} {
                    set y [expr {$y - $reach}]
                } else {
                    set y [expr {$y + $reach}]
                }
                $tie setLocation $x $y
                incr moved
            }
        }
    }
    puts "cts: $moved store tie cells beside their pins"
}

# Give the gates that the lanes drive their diodes again after repair, because repair buffers
# put between a lane's output and its gates took 14 diodes to one buffer's net in top-6, whose
# fanout then read 29 against a limit of 8.
proc reprotect_block_loads {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match edge_diode_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "route: $removed edge diodes taken off"
    protect_block_loads
}

# Balance the gates once on the tree's estimate and again on the global route's, because the
# tree's estimate had the egress gate's registers only 0.16 ns ahead.
set gate_delay_count 0

# Size the trees' last buffers to their registers, and the collector's gated roots to their
# two branches. The tree builder gave every leaf of the collector's gated trees, four
# registers each (some three and a dummy load), a sg13g2_buf_16: 832 of them in top-21,
# 37,800 um2 of the region's 662,416 um2 of cells, which stood at 72.9% of its rows. A
# sg13g2_buf_4 takes a leaf of four loads and a sg13g2_buf_8 one of up to eight.
proc resize_tree_buffers {} {
    set leaves 0
    set roots 0
    foreach cell [get_cells -quiet clkbuf_* -filter "ref_name == sg13g2_buf_16"] {
        set name [get_full_name $cell]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
        if {![llength $loads]} continue
        set registers 1
        foreach load $loads {
            set load_cell [get_cells -of_objects $load]
            set register [expr {[get_property $load is_register_clock] && [string match sg13g2_* [get_property $load_cell ref_name]]}]
            if {!$register && ![string match clkload* [get_full_name $load_cell]]} {
                set registers 0
            }
        }
        if {$registers && [llength $loads] <= 4} {
            replace_cell $cell sg13g2_buf_4
            incr leaves
        } elseif {$registers && [llength $loads] <= 8} {
            replace_cell $cell sg13g2_buf_8
            incr leaves
        } elseif {[string first clkbuf_0_u_collector $name] == 0 && [llength $loads] <= 2} {
            replace_cell $cell sg13g2_buf_8
            incr roots
        }
    }
    puts "cts: $leaves tree leaves and $roots gated roots made smaller"
}

# Stores' clock
# Clock the stores early enough for their read paths, because a read path binds: the access takes
# 6.84 ns of the 8.51 ns period at the slow corner, and the west store's read data crosses both
# stores to its registers. The tree builder gives the stores a branch of their own under the
# lanes' gate and delays it to balance its latency against the registers' on the placement's
# wire estimate; in top-42 that branch carried ten delay buffers (1.0 ns), the west store was
# clocked 0.65 ns after the register of its read data bit 19 once extracted, and that read path
# missed setup by 0.056 ns after the ECO, while the stores' inputs kept 1.48 ns of setup slack and
# their read paths 2.31 ns of hold slack at the fast corner. Each round takes off the delay
# buffer nearest the stores while the stores' input paths have more than store_slack_spread more
# setup slack than their read paths: a buffer taken off moves about 0.1 ns from the one to the
# other. It runs once, after the tree is built and before the tree stage's repair, on the
# placement's wire estimate. On top-42's tree stage output that estimate put the read paths at
# -0.036 ns and the inputs at +1.778 ns, against -0.056 and +1.484 once extracted after the ECO;
# taking off seven buffers on the extracted ECO input left +0.660 and +0.836 ns.
set store_slack_spread 0.25

proc store_clock_pins {} {
    set pins {}
    foreach cell [get_cells -quiet -hierarchical * -filter "ref_name == $::store"] {
        lappend pins [get_pins [get_full_name $cell]/A_CLK]
    }
    return $pins
}

# The delay buffers that the tree builder put on the stores' branch, nearest the stores last:
# buffers named delaybuf_* upstream of the stores' clock pins whose every sink is a store's.
proc store_delay_buffers {} {
    set stores [store_clock_pins]
    set names {}
    foreach pin $stores {
        dict set names [get_full_name $pin] 1
    }
    set chain {}
    set net [get_nets -of_objects [lindex $stores 0]]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} break
        set all_stores 1
        foreach sink [gated_sinks $driver] {
            if {![dict exists $names [get_full_name $sink]]} {
                set all_stores 0
            }
        }
        if {!$all_stores} break
        if {[string match delaybuf_* [get_full_name $cell]]} {
            set chain [linsert $chain 0 [get_full_name $cell]]
        }
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return $chain
}

# The data pins of the registers that capture the stores' read data
proc store_capture_data_pins {} {
    set pins {}
    foreach clock [store_clock_pins] {
        set store [get_full_name [get_cells -of_objects $clock]]
        foreach data [get_pins $store/A_DOUT*] {
            foreach load [gated_sinks $data] {
                set cell [get_full_name [get_cells -of_objects $load]]
                if {[llength [get_pins -quiet $cell/CLK]]} {
                    lappend pins $load
                }
            }
        }
    }
    if {![llength $pins]} {
        error "no registers capture the stores' read data"
    }
    return $pins
}

# Take a buffer out of a clock net, its loads onto its input's net. This runs at the tree, before
# any global route: taken out so inside the global route stage's incremental route, the repair
# after it stopped with EST-0104 (inconsistent parasitics state), and taken out there by
# remove_buffers, the stores' merged clock nets were timed at up to 54 ns and stayed so after
# the reroute (read paths -48 ns).
proc remove_clock_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell named $name"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The worst setup slack of the stores' read paths and of their input paths
proc store_slacks {} {
    set read 1e9
    foreach pin [store_capture_data_pins] {
        set read [expr {min($read, [get_property $pin slack_max])}]
    }
    set input 1e9
    foreach clock [store_clock_pins] {
        set store [get_full_name [get_cells -of_objects $clock]]
        foreach pin [get_pins $store/A_*] {
            if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq [get_full_name $clock]} continue
            set input [expr {min($input, [get_property $pin slack_max])}]
        }
    }
    return [list $read $input]
}

proc balance_store_clocks {parasitics} {
    global store_slack_spread
    set_propagated_clock [all_clocks]
    if {$parasitics ne "extracted"} {
        estimate_parasitics $parasitics
    }
    set before [mean_arrival [store_clock_pins]]
    lassign [store_slacks] read input
    set first [format "read paths %.3f ns, inputs %.3f ns" $read $input]
    set chain [store_delay_buffers]
    set removed 0
    while {$input - $read > $store_slack_spread && [llength $chain]} {
        remove_clock_buffer [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        if {$parasitics ne "extracted"} {
            estimate_parasitics $parasitics
        }
        lassign [store_slacks] read input
        incr removed
    }
    puts [format "balance: stores clocked at %.3f ns with setup slack on %s; %d delay buffers taken off, %d left; now at %.3f ns, read paths %.3f ns, inputs %.3f ns" \
        $before $first $removed [llength $chain] [mean_arrival [store_clock_pins]] $read $input]
}

proc after_clock_tree {} {
    resize_tree_buffers
    build_lane_feed
    balance_clock_gates -placement
    balance_lanes -placement
    balance_store_clocks -placement
    split_far_clock_loads
    place_store_ties
}

proc after_global_route {} {
    set ::gate_delay_count [llength [get_cells -quiet gate_delay_*]]
    set ::lane_pad_count [llength [get_cells -quiet {lane_pad_* root_delay_*}]]
    balance_clock_gates -global_routing
    balance_lanes -global_routing
    repair_design -match_cell_footprint
    estimate_parasitics -global_routing
    constrain_lane_input_budgets
}

# Give the gates that the lanes drive their diodes again once the route's repair is done,
# because in top-19 repair_design stopped with ODB-1200 on a diode load that had been taken off
# and made again before it.
proc after_route_repair {} {
    reprotect_block_loads
    rejoin_lane_pin_diodes
    protect_store_inputs
}

# Balance them a third time on the extracted wires, because in top-5 the egress gate's
# registers, balanced on the global route's estimate, were 0.45 ns early once extracted. A new
# buffer's own short wires are left out of that timing.
proc before_eco_repair {} {
    set ::gate_delay_count [llength [get_cells -quiet gate_delay_*]]
    set ::lane_pad_count [llength [get_cells -quiet {lane_pad_* root_delay_*}]]
    balance_clock_gates extracted
    balance_lanes extracted

    # Buffer the nets that the router took far round, because in top-7 one net of 272 um
    # between the collector and the egress logic was routed round the west store's pins, and
    # its driver slewed at 2.3 ns. Repair here only slews over 1.5 ns (the Liberty limit is
    # 2.5 ns), not the 0.5 ns of the earlier stages: at 0.5 ns top-20a's ECO buffered 253
    # nets, and the reroute of its 787 touched nets left 108 Metal5 shorts over the stores.
    # Fan-out is repaired only over the kit's limit of 8, not the earlier stages' 7: in top-20d
    # the ECO split a buffer of 8 loads on the control state's fan-out with a sg13g2_buf_2 that
    # drove 239 fF, and the register read data missed setup by 0.357 ns.
    set_max_transition 1.5 [current_design]
    set_max_fanout 8 [current_design]
    repair_design -match_cell_footprint
    set_max_transition $::kit_repair_slew [current_design]
    set_max_fanout 7 [current_design]

    # Repair hold with a little more margin than at the tree, because the new buffers are timed
    # on estimated wires. Top-8's ECO repaired to 0.05 ns and left -0.035 ns on 29 scan data
    # inputs once routed and extracted. At 0.15 ns top-12's ECO found 2,972 endpoints to
    # repair, and the legalizer could not place 26 of its buffers among the locked cells.
    set ::eco_repair_hold_margin 0.07
}
