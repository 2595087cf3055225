# Clock arrival at the registers on both sides of each lane's ports

source checks/flat_load.tcl

# Pins of one direction that are not held constant
proc with_direction {pins direction} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin direction] eq $direction && [sta::pin_sim_logic_value $pin] ni {0 1}} {
            lappend found $pin
        }
    }
    return $found
}

# Clock pins of the registers that capture paths through the given pins
proc capturing {pins} {
    set found {}
    foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
        dict set found [get_full_name [[$end target_clk_path] pin]] 1
    }
    return [dict keys $found]
}

# Clock pins of the registers that launch paths into the given pins
proc launching {pins} {
    set found {}
    foreach pin [get_fanin -to $pins -flat -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            dict set found [get_full_name $pin] 1
        }
    }
    return [dict keys $found]
}

# latency of every register clock pin, midway between early and late
set latency {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set latency [get_full_name $pin] [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
puts "flat: [dict size $latency] registers on core_clk"

# mean arrival over every register of each level
set sums {}
dict for {name value} $latency {
    set level top
    regexp {^(u_lane\d)/} $name -> level
    dict lappend sums $level $value
}
dict for {level values} $sums {
    puts [format "mean %s %.4f %d" $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# Print each register once for a group, with its level
proc print_group {lane group names} {
    foreach name $names {
        if {![dict exists $::latency $name]} continue
        set level top
        regexp {^(u_lane\d)/} $name -> level
        puts [format "register %s %s %s %s %.4f" $lane $group $level $name [dict get $::latency $name]]
    }
}

# arrival at each lane's clock pin, at its first load inside the lane
foreach lane $lanes {
    set inner [get_nets -quiet $lane/core_clk]
    set arrivals {}
    if {$inner ne ""} {
        foreach pin [with_direction [leaf_pins $inner] input] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals]} {
        puts [format "clock_pin %s %.4f" $lane [tcl::mathfunc::min {*}$arrivals]]
    }
}

foreach lane $lanes {
    set loads {}
    set drivers {}
    set outside {}
    foreach pin [get_pins $lane/*] {
        set name [get_full_name $pin]
        if {$name eq "$lane/core_clk"} continue
        set inner [get_nets -quiet $name]
        if {$inner eq ""} continue
        if {[get_property $pin direction] eq "input"} {
            lappend loads {*}[with_direction [leaf_pins $inner] input]
        } else {
            lappend drivers {*}[with_direction [leaf_pins $inner] output]
            set outer [get_nets -quiet -of_objects $pin]
            if {$outer ne ""} {
                foreach leaf [with_direction [leaf_pins $outer] input] {
                    if {![string match $lane/* [get_full_name $leaf]]} {
                        lappend outside $leaf
                    }
                }
            }
        }
    }
    puts "flat: $lane has [llength $loads] input loads, [llength $drivers] output drivers, [llength $outside] loads outside"

    set inside_capture {}
    set outside_capture {}
    if {[llength $loads]} {
        foreach name [capturing $loads] {
            if {[string match $lane/* $name]} {
                lappend inside_capture $name
            }
        }
    }
    if {[llength $outside]} {
        foreach name [capturing $outside] {
            if {![string match $lane/* $name]} {
                lappend outside_capture $name
            }
        }
    }
    set inside_launch {}
    set outside_launch {}
    if {[llength $drivers]} {
        foreach name [launching $drivers] {
            if {[string match $lane/* $name]} {
                lappend inside_launch $name
            }
        }
    }
    if {[llength $loads]} {
        foreach name [launching $loads] {
            if {![string match $lane/* $name]} {
                lappend outside_launch $name
            }
        }
    }
    print_group $lane lane [lsort -unique [concat $inside_capture $inside_launch]]
    print_group $lane facing [lsort -unique [concat $outside_capture $outside_launch]]
}
puts "flat: done in [expr {[clock seconds] - $start}] s"
