# Lane port times in the flat top

source checks/flat_load.tcl

# clock period
puts "period core_clk [get_property [get_clocks core_clk] period]"

# A finite time in ns, or nothing
proc finite {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return $value
    }
    return ""
}

proc worst_slack {pins} {
    set worst ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set slack [finite [get_property $pin slack_max_$edge]]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc latest_arrival {pins} {
    set latest ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set arrival [finite [get_property $pin arrival_max_$edge]]
            if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
                set latest $arrival
            }
        }
    }
    return $latest
}

proc constant {pins} {
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            return 0
        }
    }
    return 1
}

# Take the mean clock arrival at each lane's registers. Ideal clocks arrive at 0, as the
# budgets count before the tree is built.
set latencies [dict get [::clock_arrival::latencies] core_clk]
foreach lane $lanes {
    if {$ideal_clocks} {
        puts [format "mean %s 0.0 %d" $lane [llength [get_cells -quiet -hierarchical $lane/*]]]
        continue
    }
    set times {}
    dict for {pin corners} $latencies {
        if {[string match $lane/* [get_full_name $pin]]} {
            lappend times [lindex [dict values $corners] 0]
        }
    }
    if {[llength $times]} {
        set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        puts [format "mean %s %.4f %d" $lane $mean [llength $times]]
    }
}

# Time each lane port from the side of the top. An input counts at its loads in the lane and
# an output at its driver in the lane, so the lane's short wire to its port buffer is counted
# outside too.
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set port [string range [get_full_name $pin] [string length $lane/] end]
        if {$port eq "core_clk"} continue
        set direction [get_property $pin direction]
        set inner [get_nets -quiet $lane/$port]
        set outer [get_nets -quiet -of_objects $pin]
        set state open
        set value 0
        if {$direction eq "input" && $inner ne ""} {
            set loads {}
            foreach leaf [leaf_pins $inner] {
                if {[get_property $leaf direction] eq "input"} {
                    lappend loads $leaf
                }
            }
            if {![llength $loads]} {
                set state open
            } elseif {[constant $loads]} {
                set state tied
            } elseif {[worst_slack $loads] eq "" || [latest_arrival $loads] eq ""} {
                set state unconstrained
            } else {
                set state arrival
                set value [latest_arrival $loads]
            }
        } elseif {$direction eq "output" && $inner ne "" && $outer ne ""} {
            set drivers {}
            foreach leaf [leaf_pins $inner] {
                if {[get_property $leaf direction] eq "output"} {
                    lappend drivers $leaf
                }
            }
            set loads {}
            foreach leaf [leaf_pins $outer [get_full_name $pin]] {
                if {[get_property $leaf direction] eq "input"} {
                    lappend loads $leaf
                }
            }
            if {![llength $drivers] || ![llength $loads]} {
                set state open
            } elseif {[constant $drivers]} {
                set state tied
            } elseif {[worst_slack $loads] eq "" || [latest_arrival $drivers] eq ""} {
                set state unconstrained
            } else {
                set state required
                set value [expr {[latest_arrival $drivers] + [worst_slack $loads]}]
            }
        }
        puts [format "port %s %s %s %s %.4f" $lane $port $direction $state $value]
    }
}
puts "flat: done in [expr {[clock seconds] - $start}] s"
