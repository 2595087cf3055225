# Top ECO settings

# Hold the lane inputs to their budgets again on the extracted wires, in place of the limits
# that the stage set on estimates.
constrain_lane_input_budgets

# Buffer an SRAM input at its pin where its slew on the extracted wires is above the kit's repair
# slew and its driver has no larger size, which the ECO's own macro input repair can only report.
# In top-40 a sg13g2_nor2_2 far from the pin gave the east store's A_WEN 0.649 ns against 0.595.
# It runs in the hook ahead of the ECO's repairs, so that the new net is routed with the touched
# nets.
proc buffer_macro_pins {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "psr_lane"} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
            if {$pin eq ""} {
                error "eco: no timing pin for [$inst getName]/[[$term getMTerm] getName]"
            }
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= $::kit_repair_slew} continue
            set driver ""
            foreach other [[$term getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getMaster]
                }
            }
            set larger 0
            if {$driver ne "" && [regexp {^(.*)_([0-9]+)$} [$driver getName] -> family drive]} {
                foreach size {2 4 8 16} {
                    if {$size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
                        set larger 1
                    }
                }
            }
            if {$larger} continue
            lassign [$term getAvgXY] found x y
            incr count
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_full_name $pin] \
                -location [list [expr {$x / $units}] [expr {$y / $units}]] \
                -buffer_name macro_pin_buffer_${count}_ -net_name macro_pin_net_${count}_
            puts [format "eco: %s slew %.3f ns from a %s: buffered at the pin" [get_full_name $pin] $slew \
                [expr {$driver eq "" ? "port" : [$driver getName]}]]
        }
    }
    puts "eco: $count SRAM inputs buffered at the pin"
}
# Split a clock tree buffer that drives more than the Liberty fanout limit of 8 into groups of
# at most 8 loads, each behind a new buffer at the group's centre, so that every load gains the
# same one stage. The tree builder leaves out the levels of a short branch, and in top-46 two
# buffers of the ingress word gate's tree drove 16 buffers each.
proc split_clock_fanout {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads {}
        foreach term [[$output getNet] getITerms] {
            if {[$term isInputSignal]} {
                lassign [$term getAvgXY] found x y
                lappend loads [list [get_full_name [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]] $x $y]
            }
        }
        if {[llength $loads] <= 8} continue

        # group the loads along the longer side of their box
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / $units}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / $units}]
            incr count
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group {lindex $load 0}] \
                -location [list $x $y] -buffer_name clock_fanout_${count}_ -net_name clock_fanout_net_${count}_
        }
        puts "eco: [$inst getName] drove [llength $loads] loads: split into $groups groups"
    }
    puts "eco: $count clock fanout buffers added"
}

rename before_eco_repair before_eco_repair_balance
proc before_eco_repair {} {
    before_eco_repair_balance
    split_clock_fanout
    buffer_macro_pins
}
