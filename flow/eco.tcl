# Timing ECO on the routed database

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/backend.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)

# read the routed database and constraints
read_kit [design_macros $design] $blocks
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_repair_limits
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Time on extracted wires, extracted in a session of its own
exec env STAGE=5_route openroad -no_init -exit -threads $::env(NUM_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_spef_corners $out 5_route

# Time setup against the port budget split as well where the level's sign-off adds one, because
# the flow closes the level with the functional budgets and its repairs can spend the difference.
# In lane-c7 a hold delay cell on rp_valid took 0.89 ns of the 3.0 ns that the split leaves inside.
if {[file exists constraints/$design/budgets.sdc]} {
    read_constraints constraints/$design/budgets.sdc
}

# A level's own ECO settings, read on the extracted wires ahead of the first report
if {[file exists flow/$design/eco.tcl]} {
    source flow/$design/eco.tcl
}
report_stage $out 5_3_before
report_hold $out 5_3_before

# How much later than the mean of its registers the port budgets' reference register is
# clocked at the fast corner. The reference is picked near the mean at every corner loaded,
# while sign-off times one corner at a time and picks it near that corner's mean, so input
# hold reads this much better here than there.
proc reference_lead {clock corner} {
    set mean [mean_clock_arrival $clock $corner]
    set lead 0.0
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
        set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $corner]]
        set lead [expr {max($lead, $arrival - $mean)}]
    }
    return $lead
}

# A level may ask for hold repair on the extracted wires below a margin of its own, on top of
# the reference's lead.
if {[info exists eco_hold_margin]} {
    set lead [reference_lead $eco_hold_clock fast]
    set hold_floor [expr {$eco_hold_margin + $lead}]
    set eco_repair_hold_margin $hold_floor
    puts [format "eco: input reference %.3f ns late at the fast corner, hold repaired below %.3f ns" $lead $hold_floor]
} else {
    set hold_floor 0.0
    set eco_repair_hold_margin $hold_margin
}

# A level may add to its setup margin how much earlier than the mean of its registers the port
# budgets' reference register is clocked at a corner (eco_setup_lag_corner). Sign-off takes a
# reference at its own mean, so every input path reads that much worse there than here.
proc reference_lag {clock corner} {
    set mean [mean_clock_arrival $clock $corner]
    set lag 0.0
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
        set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $corner]]
        set lag [expr {max($lag, $mean - $arrival)}]
    }
    return $lag
}
if {[info exists eco_setup_lag_corner]} {
    set lag [reference_lag $eco_hold_clock $eco_setup_lag_corner]
    set eco_setup_margin [expr {$eco_setup_margin + $lag}]
    puts [format "eco: input reference %.3f ns early at the %s corner, setup repaired below %.3f ns" \
        $lag $eco_setup_lag_corner $eco_setup_margin]
}

# Leave a routed database that meets timing on its extracted wires as it is.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= $hold_floor} {
    write_db $out/5_3_eco.odb
    puts "eco: setup and hold met on extracted wires, nothing repaired; wrote $out/5_3_eco.odb"
    exit
}

# The pins of each signal net, with their cells and places, to find the nets that repair touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Repair setup on the extracted wires by sizing and pin swaps alone, because a net that repair
# adds has no extracted wires and would be timed as if it had none. Hold is repaired only if
# it fails or falls below the level's own margin. Only new and resized cells may move, so every
# other cell is locked while they are legalized.
set before [net_pins]
set kept [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set kept [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
# A level may let the incremental reroutes end with overflow and leave it to the detailed
# router (route_incremental_args in its backend settings); the report below counts it.
if {![info exists route_incremental_args]} {
    set route_incremental_args {}
}
global_route -start_incremental {*}$route_incremental_args

# Buffer an input that meets logic with no buffer between, as a scan input can be left by
# the chain stitching once no repair happens to buffer it.
if {[info exists eco_buffer_inputs] && $eco_buffer_inputs} {
    set block [ord::get_db_block]
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {![$term isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} continue
            if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
                lappend loads [$term getName]
            }
        }
        if {![llength $loads]} continue
        set name [string map {[ _ ] {}} [get_full_name $port]]
        set box [$bterm getBBox]
        set units [expr {double([$block getDbUnitsPerMicron])}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]] \
            -buffer_name ${name}_buffer -net_name ${name}_buffered
        puts "eco: [get_full_name $port] buffered ahead of [llength $loads] loads"
    }
}
if {[llength [info procs before_eco_repair]]} {
    before_eco_repair
}

# Make a hold delay cell a plain buffer (sg13g2_buf_2, or else sg13g2_buf_1) where its path's setup
# slack is below eco_demote_setup_margin (by default the ECO's setup margin) and its hold slack on
# the extracted wires stays above the floor by eco_demote_margin with the plain buffer in its place.
# The clock tree stage repairs hold on placement estimates, which put the lane's gated branch
# 0.3 ns later against the port budgets' reference at the fast corner than its routed wires do.
# In lane-c13 that left up to 0.55 ns of hold slack on the rp_data inputs, through delay cells
# whose delay (0.69 ns at the slow corner) missed setup by up to 0.563 ns under the budget split.
# The worst paths go first, and each cell is tried alone on the slacks that the swaps before it left.
if {![info exists eco_demote_margin]} {
    set eco_demote_margin 0.10
}
if {![info exists eco_demote_setup_margin] || $eco_demote_setup_margin < $eco_setup_margin} {
    set eco_demote_setup_margin $eco_setup_margin
}
set demote_floor [expr {$hold_floor + $eco_demote_margin}]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/X] slack_max]
    if {[string is double -strict $slack] && $slack < $eco_demote_setup_margin} {
        lappend candidates [list [$inst getName] [[$inst getMaster] getName] $slack]
    }
}
set demoted 0
foreach candidate [lsort -real -index 2 $candidates] {
    lassign $candidate name master
    set pin [get_pins $name/X]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup >= $eco_demote_setup_margin} continue
    # the stronger buffer first, then the weakest, which leaves more of the hold slack
    set made ""
    foreach plain {sg13g2_buf_2 sg13g2_buf_1} {
        replace_cell [get_cells $name] $plain
        set hold [get_property $pin slack_min]
        if {[string is double -strict $hold] && $hold >= $demote_floor} {
            set made $plain
            break
        }
    }
    if {$made eq ""} {
        replace_cell [get_cells $name] $master
        continue
    }
    incr demoted
    puts [format "eco: %s (%s, setup slack %.3f ns) made %s: setup slack %.3f ns, hold slack %.3f ns" \
        $name $master $setup $made [get_property $pin slack_max] $hold]
}
puts [format "eco: %d of %d hold delay cells below %.3f ns of setup slack made plain buffers (hold kept above %.3f ns)" \
    $demoted [llength $candidates] $eco_demote_setup_margin $demote_floor]

# Put a buffer beside each hold delay cell that lies on a path that misses setup or drives a macro
# pin, and let the buffer drive the wire. The delay cells are the kit's weakest drivers, so their
# delay and slew grow fastest with the wire (0.89 ns and 0.29 ns into 52 fF on rp_valid in
# lane-c7), and an SRAM input allows less slew than a cell (0.63 ns at a class map SRAM's data
# pin in lane-c7, against 0.60 ns).
set weak [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/X] slack_max]
    if {[string is double -strict $slack] && $slack < 0.0} {
        dict set weak [$inst getName] "setup slack [format %.3f $slack] ns"
    }
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} {
            dict set weak [$inst getName] "drives [[$term getInst] getName] [[$term getMTerm] getName]"
        }
    }
}
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
dict for {name reason} $weak {
    set inst [[ord::get_db_block] findInst $name]
    set loads {}
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [$term getName]
        }
    }
    set location [$inst getLocation]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {[lindex $location 0] / $units}] [expr {[lindex $location 1] / $units}]] \
        -buffer_name ${name}_drive -net_name ${name}_driven
    puts "eco: $name ($reason) drives [llength $loads] loads through a buffer"
}
puts "eco: [dict size $weak] hold delay cells buffered"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
if {[sta::worst_slack_cmd min] < $hold_floor} {
    foreach port $case_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_timing -hold -hold_margin $eco_repair_hold_margin -max_buffer_percent 10
    foreach port $case_ports {
        set_case_analysis 0 [get_ports $port]
    }
}
# Size up the driver of a macro input whose slew on the extracted wires is above the kit's repair
# slew, because the ECO repairs no slew otherwise, and an SRAM input allows less than a cell: in
# lane-c14 a sg13g2_buf_2 gave a class map SRAM's A_MEN 0.599 ns through 0.14 pF, against 0.595.
proc size_up {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
        return ""
    }
    foreach larger {2 4 8 16} {
        if {$larger > $drive && [[ord::get_db] findMaster ${family}_$larger] ne "NULL"} {
            return ${family}_$larger
        }
    }
    return ""
}
set sized 0
set left 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        set slew [get_property $pin slew_max]
        while {[string is double -strict $slew] && $slew > $kit_repair_slew} {
            set driver ""
            foreach other [[$term getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            set larger [expr {$driver eq "" ? "" : [size_up [[$driver getMaster] getName]]}]
            if {$larger eq ""} {
                puts [format "eco: %s slew %.3f ns, its driver cannot be sized up" [get_full_name $pin] $slew]
                incr left
                break
            }
            replace_cell [get_cells [$driver getName]] $larger
            set sized_slew [get_property $pin slew_max]
            puts [format "eco: %s slew %.3f ns: %s made %s, slew %.3f ns" [get_full_name $pin] $slew [$driver getName] $larger $sized_slew]
            incr sized
            set slew $sized_slew
        }
    }
}
puts "eco: $sized macro input drivers sized up, $left macro inputs left above [format %.3f $kit_repair_slew] ns"

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed, and route those nets again.
set after [net_pins]
set touched 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $touched nets to route again"
# The router keeps the congestion report's name as a pointer into the string that it was given,
# and writes the report again when a later step reroutes (the antenna rounds). Given a string that
# the Tcl call frees, that later report went to a file with an unreadable name in the working
# folder (top-37). Keep the name in a global variable that no one changes, so the string lives
# until the ECO ends, and every report of the ECO lands in 5_3_congestion.rpt.
set ::eco_congestion_report $out/reports/5_3_congestion.rpt
global_route -end_incremental {*}$route_incremental_args -congestion_report_file $::eco_congestion_report
report_overflow $::eco_congestion_report
filler_placement $fill_cells
global_connect
set start [clock seconds]
detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -droute_end_iter $route_end_iter -verbose 1
puts "eco: detailed route in [expr {[clock seconds] - $start}] s"

# Where the reroute of the touched nets ends with violations, a level may take the wires off
# every signal net and route it all again from its guides (eco_full_reroute in its backend
# settings), as 'signoff help closing' advises where the router stalls beside untouched nets.
proc drc_markers {file} {
    if {![file exists $file]} {
        error "eco: the detailed router wrote no violation report ($file)"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
set markers [drc_markers $out/reports/5_3_eco_drc.rpt]
puts "eco: $markers violations left by the reroute of the touched nets"
if {$markers > 0 && [info exists eco_full_reroute] && $eco_full_reroute} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    set start [clock seconds]
    detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -droute_end_iter $route_end_iter -verbose 1
    puts "eco: wires taken off $cleared nets and routed again from their guides in [expr {[clock seconds] - $start}] s, [drc_markers $out/reports/5_3_eco_drc.rpt] violations left"
}

# Repair antennas on the rerouted nets, since a longer route can break the rule again, and check
# again after each round's reroute, since the diodes' own reroute can break it on other nets. In
# top-32 a single round mended three nets and left a fourth, rerouted for the diodes, at a ratio
# of 230.5. The rounds are bounded; what is left after the last is reported, and sign-off's
# antenna check judges it. Each round repairs inside an incremental global route with the
# level's own flags, because repair_antennas alone reroutes its diodes' nets without them, and
# where the ECO's reroute had ended with congestion that the level allows, the guides were then
# marked congested and the detailed router refused them (DRT-0352 in top-36).
set antenna_rounds 4
set round 0
set antenna_left [check_antennas -report_file $out/reports/5_3_eco_antenna_0.rpt]
while {$antenna_left && $round < $antenna_rounds} {
    incr round
    puts "eco: antenna round $round: $antenna_left nets over the rule"
    remove_fillers
    global_route -start_incremental {*}$route_incremental_args
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 20
    detailed_placement
    global_route -end_incremental {*}$route_incremental_args -congestion_report_file $::eco_congestion_report
    report_overflow $::eco_congestion_report
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -droute_end_iter $route_end_iter -verbose 1
    set antenna_left [check_antennas -report_file $out/reports/5_3_eco_antenna_$round.rpt]
}
puts "eco: $antenna_left nets over the antenna rule after $round rounds of repair"
check_placement -verbose
global_connect
write_db $out/5_3_eco.odb
puts "eco: wrote $out/5_3_eco.odb"

# report on extracted wires again
exec env STAGE=5_3_eco openroad -no_init -exit -threads $::env(NUM_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_spef_corners $out 5_3_eco
report_stage $out 5_3_eco
report_hold $out 5_3_eco
