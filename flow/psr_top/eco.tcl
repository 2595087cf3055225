# Top ECO settings: the lanes' input budgets

# Hold each lane input to its port budget in the ECO's setup repair. The top's flow times a lane
# input against the lane's view, whose setup arc at the pin gives the time that the lane keeps
# inside, so a path into a lane can spend more than its budget outside while it still meets the
# view's check. In top-33 lane 1's fti_rp_data[54] took 6.360 ns outside, against its budget of
# 6.26 ns, through the stores' read-valid fan-out and the wire repeaters to the lane, while the
# view's check had 0.9 ns to spare; in top-31 the same port had met its budget by 10 ps.
#
# An input's time outside is its arrival, at the slow corner, less the mean clock arrival at
# the lane's registers, which the top takes as the lane's clock pin plus the midpoint of the
# view's clock tree paths (as in the lane balance). Each input that keeps less than the margin
# below its budget gets a set_max_delay to the pin. Its value is found from the timer itself: a
# trial limit is set, the slack read, and the limit moved by the difference, so that the slack
# that repair sees is the budget's slack less the margin, whatever latencies the exception
# counts. The limits are the flow's own and are left out of the constraints.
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
        error "eco: no input budgets in signoff/psr_lane.toml"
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
    set limited 0
    set judged 0
    set closest ""
    foreach lane $lanes {
        set name [lindex $lane 0]
        set mean [expr {[lane_pin_arrival $name slow] + $insertion}]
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
            if {$spare >= $lane_budget_margin} continue

            # find the limit that leaves the repair the budget's slack less the margin
            set_max_delay $lane_budget_trial -to $pin
            set trial_slack [pin_setup_slack $pin]
            if {$trial_slack eq ""} {
                error "eco: no setup slack at $name/$port under a trial limit"
            }
            set goal [expr {$spare - $lane_budget_margin}]
            set limit [expr {$lane_budget_trial - ($trial_slack - $goal)}]
            set_max_delay $limit -to $pin
            set slack [pin_setup_slack $pin]
            puts [format "eco: %s/%s %.3f ns outside against %.2f, limit %.3f ns, slack %.3f ns (goal %.3f)" \
                $name $port [expr {$arrival - $mean}] $budget $limit $slack $goal]
            incr limited
        }
    }
    puts [format "eco: %d lane inputs judged against their budgets, %d held to %.2f ns below them; closest %s with %.3f ns to spare" \
        $judged $limited $lane_budget_margin [lindex $closest 1] [lindex $closest 0]]
}

constrain_lane_input_budgets
