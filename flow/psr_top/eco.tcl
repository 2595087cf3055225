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
rename before_eco_repair before_eco_repair_balance
proc before_eco_repair {} {
    before_eco_repair_balance
    buffer_macro_pins
}
