# Slew at every pin of the clock networks

source checks/flat_load.tcl

# Walk each clock from its source through buffers, inverters and gates to the register pins
set seen {}
set waiting {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects $source]
        }
        if {$net eq "" || $net eq "NULL"} {
            puts "flat: no net at the source $name of [get_name $clock]"
            exit 1
        }
        lappend waiting $net
    }
}
set pins 0
proc report_pin {pin} {
    set cell [get_cells -of_objects $pin]
    puts [format "slew %s %s %s %s %.4f" [get_full_name $pin] [get_property $cell ref_name] \
        [get_property $pin lib_pin_name] [get_property $pin direction] [get_property $pin slew_max]]
    incr ::pins
}

# Follow the pins that carry a clock. The pin property is_clock marks only the cells' clock
# inputs, so the timer's own test of the network is used instead.
proc clock_loads {net} {
    set found {}
    foreach pin [leaf_pins $net] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            lappend found $pin
        }
    }
    return $found
}

while {[llength $waiting]} {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    foreach pin [clock_loads $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        report_pin $pin
        if {[get_property $pin is_register_clock]} continue
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $other direction] ne "output" || ![sta::is_clock $other]} continue
            set next [get_nets -quiet -of_objects $other]
            if {$next eq "" || [dict exists $seen [get_full_name $other]] || ![llength [clock_loads $next]]} continue
            dict set seen [get_full_name $other] 1
            report_pin $other
            lappend waiting $next
        }
    }
}
puts "flat: $pins clock network pins in [expr {[clock seconds] - $start}] s"
