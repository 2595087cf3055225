# Floorplan and scan targets

source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/$::env(DESIGN)/setup.tcl
if {[file exists flow/$::env(DESIGN)/waivers.tcl]} {
    source flow/$::env(DESIGN)/waivers.tcl
}
set out $::env(OUT)

# Record one target's result
set passed 0
set failed 0
set waived 0
proc target {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "target: $name ok, $detail"
    } elseif {[info exists ::waivers] && [dict exists $::waivers $name]} {
        incr ::waived
        puts "target: $name WAIVED, $detail: [dict get $::waivers $name]"
    } else {
        incr ::failed
        puts "target: $name MISS, $detail"
    }
}

# read the placed design and its clocks
read_kit [design_macros $design] $blocks
read_db $out/3_place.odb
read_sdc constraints/$design/func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]
proc microns {value} {
    return [expr {$value / double($::units)}]
}

# The edge a port's pin lies on, its centre and its layer
proc pin_place {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge inside
    if {[$box xMin] == [$::die xMin]} { set edge west }
    if {[$box xMax] == [$::die xMax]} { set edge east }
    if {[$box yMin] == [$::die yMin]} { set edge south }
    if {[$box yMax] == [$::die yMax]} { set edge north }
    return [list $edge $x $y [[$box getTechLayer] getName]]
}

# Box of a macro in um and its orientation
proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
        }
    }
    return {0 0 0 0 none}
}

# Whether two lengths in um agree to the grid
proc near {a b} {
    return [expr {abs($a - $b) < 0.01}]
}

# Lane: tables flush north and south with pins inward, class map at the inner end,
# interface on the east edge with outer twins on the west edge at the same heights
proc lane_targets {} {
    global text_table_pattern binary_table_pattern class_map_pattern class_map_orientation class_map_inset
    global edge_groups corner_pins core width height
    set core_lx [microns [$core xMin]]
    set core_ly [microns [$core yMin]]
    set core_ux [microns [$core xMax]]
    set core_uy [microns [$core yMax]]

    lassign [macro_box $text_table_pattern] x0 y0 x1 y1 orientation
    target text_table [expr {$orientation eq "R0" && [near $y1 $core_uy] && [near $x0 $core_lx]}] \
        "$orientation at $x0 $y0, flush with the north and west core edges, pins facing south"
    lassign [macro_box $binary_table_pattern] x0 y0 x1 y1 orientation
    target binary_table [expr {$orientation eq "MX" && [near $y0 $core_ly] && [near $x0 $core_lx]}] \
        "$orientation at $x0 $y0, flush with the south and west core edges, pins facing north"
    set band_bottom $y1
    lassign [macro_box $text_table_pattern] x0 band_top
    lassign [macro_box $class_map_pattern] x0 y0 x1 y1 orientation
    set centred [expr {abs(($y0 + $y1) / 2 - ($band_bottom + $band_top) / 2) < 3.78}]
    target class_map [expr {$orientation eq $class_map_orientation && abs($core_ux - $x1 - $class_map_inset) < 0.5 && $centred}] \
        "$orientation at $x0 $y0, [format %.1f [expr {$core_ux - $x1}]] um from the inner edge, centred in the middle band"

    set misplaced {}
    set pairs 0
    foreach pattern $edge_groups {
        foreach name [ports_matching $pattern] {
            lassign [pin_place $name] edge x y
            if {$edge ne "east" || $y < $band_bottom || $y > $band_top} {
                lappend misplaced $name
                continue
            }
            set direction [[[ord::get_db_block] findBTerm $name] getIoType]
            set inner [expr {$direction eq "INPUT" ? "fti_$name" : "fto_$name"}]
            set outer [expr {$direction eq "INPUT" ? "fto_$name" : "fti_$name"}]
            if {[[ord::get_db_block] findBTerm $inner] ne "NULL" && [lindex [pin_place $inner] 0] ne "east"} {
                lappend misplaced $inner
            }
            if {[[ord::get_db_block] findBTerm $outer] ne "NULL"} {
                lassign [pin_place $outer] outer_edge outer_x outer_y
                if {$outer_edge ne "west" || ![near $outer_y $y]} {
                    lappend misplaced $outer
                } else {
                    incr pairs
                }
            }
        }
    }
    target interface_pins [expr {![llength $misplaced]}] "$pairs outer twins at the heights of their own pins, misplaced: [lrange $misplaced 0 4]"

    set misplaced {}
    foreach pattern $corner_pins {
        foreach name [ports_matching $pattern] {
            lassign [pin_place $name] edge x y
            if {$edge ne "north" || $x < $width - 150.0} {
                lappend misplaced $name
            }
        }
    }
    target corner_pins [expr {![llength $misplaced]}] "clock, reset, hold, lane number, scan and test pins within 150 um of the north-inner corner, misplaced: [lrange $misplaced 0 4]"
}

# Top: lanes R0 R0 MY MY with their gaps, stores back to back, pins in the middle thirds
proc top_targets {} {
    global lanes lane_gap service_channel edge_margin west_store_pattern east_store_pattern north_pins south_pins width height block core

    set previous {}
    set gaps {}
    set wrong {}
    set core_ly [microns [$core yMin]]
    set core_uy [microns [$core yMax]]
    foreach lane $lanes {
        lassign $lane name orientation
        lassign [macro_box $name] x0 y0 x1 y1 placed
        if {$placed ne $orientation || ![near $y0 $core_ly]} {
            lappend wrong $name
        }
        lappend boxes [list $x0 $x1 $y1]
    }
    set first_gap [expr {[lindex $boxes 1 0] - [lindex $boxes 0 1]}]
    set second_gap [expr {[lindex $boxes 3 0] - [lindex $boxes 2 1]}]
    target lanes [expr {![llength $wrong]}] "lanes R0, R0, MY, MY on the core's south edge, wrong: $wrong"
    target lane_gaps [expr {$first_gap <= 40.0 && $second_gap <= 40.0 && abs($first_gap - $lane_gap) < 0.5 && abs($second_gap - $lane_gap) < 0.5}] \
        [format "%.2f and %.2f um between neighbouring lanes, at most 40" $first_gap $second_gap]
    set channel [expr {$height - [lindex $boxes 0 2]}]
    target service_channel [expr {$channel + $core_ly >= $service_channel}] \
        [format "%.2f um above the lanes, with the south edge row %.2f um" $channel [expr {$channel + $core_ly}]]
    set edge_gap [expr {min($core_ly, $height - $core_uy)}]
    target edge_rows [expr {$edge_gap >= $edge_margin}] \
        [format "rows %.2f um inside the north and south edges, %.2f needed" $edge_gap $edge_margin]
    set ratio [expr {$width / $height}]
    target outline [expr {$ratio > 4.5 && $ratio < 5.5}] [format "%.1f x %.1f um, %.2f:1" $width $height $ratio]

    lassign [macro_box $west_store_pattern] wx0 wy0 wx1 wy1 west
    lassign [macro_box $east_store_pattern] ex0 ey0 ex1 ey1 east
    set centre [expr {([lindex $boxes 1 1] + [lindex $boxes 2 0]) / 2}]
    target stores [expr {$west eq "R270" && $east eq "R90" && [near $wx1 $ex0] && abs($ex0 - $centre) < 0.5}] \
        "west store $west, east store $east, back to back at x $ex0 on the region's centre line $centre, pins facing the lanes"

    set misplaced {}
    foreach {edge patterns} [list north $north_pins south $south_pins] {
        foreach pattern $patterns {
            foreach name [ports_matching $pattern] {
                lassign [pin_place $name] placed x y
                if {$placed ne $edge || $x < $width / 3 || $x > 2 * $width / 3} {
                    lappend misplaced $name
                }
            }
        }
    }
    set ends 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[lindex [pin_place [$term getName]] 0] in {east west}} {
            incr ends
        }
    }
    target top_pins [expr {![llength $misplaced] && $ends == 0}] "north and south pins in the middle thirds, $ends pins on the ends, misplaced: [lrange $misplaced 0 4]"

    set crossing 0
    set wide 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer eq "TopMetal2" && [expr {min([$shape getDX], [$shape getDY])}] > 5.0 * $::units} {
                    incr wide
                }
                if {$layer eq "TopMetal2"} continue
                foreach lane $boxes {
                    lassign $lane x0 x1 y1
                    if {[microns [$shape xMax]] > $x0 && [microns [$shape xMin]] < $x1 && [microns [$shape yMin]] < $y1} {
                        incr crossing
                        break
                    }
                }
            }
        }
    }
    target lane_crossing [expr {$crossing == 0}] "$crossing supply shapes other than TopMetal2 over a lane"
    target topmetal2_width [expr {$wide == 0}] "$wide TopMetal2 shapes wider than 5 um, so TM2.bR needs no spacing check"
}

# utilization at the start
set handle [open $out/reports/2_floorplan_summary.txt]
set summary [read $handle]
close $handle
regexp {utilization_pct ([0-9.]+)} $summary -> start
set low [expr {100 * ($target_utilization - $utilization_tolerance)}]
set high [expr {100 * ($target_utilization + $utilization_tolerance)}]
target utilization [expr {$start >= $low && $start <= $high}] [format "%.1f%% at the floorplan, target %.0f%% within %.0f points" \
    $start [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# keep-outs around macros
set halo_x [expr {round($macro_halo * $units)}]
set halo_y [expr {round($macro_halo_y * $units)}]
set keeps {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        set box [$macro getBBox]
        lappend keeps [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keep $keeps {
        lassign $keep x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            break
        }
    }
}
target keep_outs [expr {$intruders == 0}] [format "%d cells inside the macro halos of %.2f by %.2f um" $intruders $macro_halo $macro_halo_y]

# routing layers against the specification's limits
set handle [open signoff/$design.limits.toml]
set limits [read $handle]
close $handle
regexp {top_layer = "([^"]+)"} $limits -> top_layer
regexp {top_supply_layer = "([^"]+)"} $limits -> top_supply_layer
target signal_layers [expr {$max_routing_layer eq $top_layer}] "flow routes signals up to $max_routing_layer, limit $top_layer"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                lappend supply_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set top_index [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
set above {}
foreach layer $supply_layers {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_index} {
        lappend above $layer
    }
}
target supply_layers [expr {![llength $above]}] "grid on [join $supply_layers {, }], limit $top_supply_layer"
set pin_layers {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            dict lappend pin_layers [expr {[$term getSigType] in {POWER GROUND} ? "supply" : "signal"}] [[$box getTechLayer] getName]
        }
    }
}
set supply_pins [lsort -unique [dict get $pin_layers supply]]
target supply_pins [expr {$supply_pins eq $supply_pin_layers}] "supply pins on [join $supply_pins {, }]"
set high_pins 0
foreach layer [lsort -unique [dict get $pin_layers signal]] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        incr high_pins
    }
}
target signal_pins [expr {$high_pins == 0}] "signal pins on [join [lsort -unique [dict get $pin_layers signal]] {, }]"

# scan chains
# The scan inputs and scan output ports that a net reaches through buffers
proc scan_loads {net} {
    global scan_out_port
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
        foreach term [$net getBTerms] {
            if {[string match "$scan_out_port*" [$term getName]]} {
                lappend found [$term getName]
            }
        }
    }
    return $found
}

# The flops of a chain from its scan input, and whether it reaches its scan output
proc trace_chain {index} {
    global scan_in_port scan_out_port block
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_loads $net]
        if {$next eq [list "$scan_out_port\[$index\]"]} {
            return [list $flops 1]
        }
        if {[llength $next] != 1 || [llength $flops] > 100000} {
            return [list $flops 0]
        }
        set inst [lindex $next 0]
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
}
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
target scan_flops [expr {$plain == 0}] "$scan_flops scan flops, $plain plain flops left"
set chained 0
set lengths {}
set ends_on_first_stage 0
set mixed 0
set complete 1
foreach chain $scan_chains {
    lassign $chain index clock
    lassign [trace_chain $index] flops whole
    if {!$whole} {
        set complete 0
    }
    incr chained [llength $flops]
    lappend lengths [llength $flops]
    if {[llength $flops] && [regexp $sync_first_pattern [[lindex $flops end] getName]]} {
        incr ends_on_first_stage
    }
    foreach inst $flops {
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
            incr mixed
        }
    }
}
target chains [expr {$complete && $chained == $scan_flops}] "[llength $scan_chains] chains of [join $lengths {, }] flops reach their scan outputs, $chained of $scan_flops flops"
target chain_clocks [expr {$mixed == 0}] "$mixed flops on a chain of another clock"
target chain_ends [expr {$ends_on_first_stage == 0}] "$ends_on_first_stage chains end on a synchronizer's first stage"

# macro placement and pins of the level
if {$design eq "psr_lane"} {
    lane_targets
} else {
    top_targets
}

puts "target: $passed passed, $failed failed, $waived waived"
if {$failed} {
    exit 1
}
