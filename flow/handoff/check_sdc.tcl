# Kit constraints read with the kit's own views

source flow/lib/kit.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set kit $::env(HANDOFF_KIT)
set sdc $::env(HANDOFF_SDC)
set start [clock seconds]
set problems 0

# Run a step with the timer's messages captured, and count each warning or error as a problem
proc step {label script} {
    global problems
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings [regexp -all -line {^(Warning|Error)} $text]
    if {$failed} {
        puts "check: $label: $message"
        incr problems
    }
    if {$warnings} {
        puts "check: $label: $warnings warnings"
        incr problems $warnings
    }
    return [expr {!$failed}]
}

# Name each missing input before any tool reads it
set netlist $kit/$level/$level.v
set parasitics $kit/$level/${level}_$corner.spef
set inputs [list $netlist $parasitics $sdc]
if {$level eq "psr_top"} {
    lappend inputs $kit/psr_lane/psr_lane_$corner.lib
}
foreach input $inputs {
    if {![file readable $input]} {
        puts "check: FAIL, missing $input"
        exit 1
    }
}

# read the PDK's cells and memories and the kit's lane view
set read [step liberty {
    set libraries [list $kit_cell_lib($corner)]
    foreach macro [design_macros $level] {
        if {$macro eq "psr_lane"} {
            lappend libraries $kit/psr_lane/psr_lane_$corner.lib
        } else {
            lappend libraries [macro_view $macro lib $corner]
        }
    }
    foreach library $libraries {
        read_liberty $library
        puts "check: liberty $library"
    }
}]

# link the kit's netlist and parasitics
if {$read} {
    set read [step netlist {
        read_verilog $netlist
        link_design $level
    }]
}
if {$read} {
    set read [step parasitics {
        read_spef $parasitics
    }]
}
if {!$read} {
    puts "check: FAIL, the kit's views of $level at $corner did not load"
    exit 1
}
puts "check: $level linked with $parasitics in [expr {[clock seconds] - $start}] s"

# read the constraints
set before $problems
if {![step constraints { read_sdc $sdc }]} {
    puts "check: FAIL, [file tail $sdc] stopped with an error"
    exit 1
}
puts "check: read [file tail $sdc], [expr {$problems - $before}] warnings"

# Report every setup problem, then count the unconstrained endpoints on their own
set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
set setup_report $scratch/check_setup_[pid].txt
check_setup -verbose > $setup_report
set endpoint_report $scratch/unconstrained_[pid].txt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
foreach file [list $setup_report $endpoint_report] {
    set handle [open $file]
    set text($file) [string trim [read $handle]]
    close $handle
    file delete $file
}
set unconstrained 0
if {$text($endpoint_report) ne ""} {
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text($endpoint_report) -> unconstrained]} {
        set unconstrained unread
    }
}
if {$text($setup_report) ne ""} {
    puts $text($setup_report)
    incr problems
}
puts "check: check_setup [expr {$text($setup_report) eq "" ? "clean" : "not clean"}], $unconstrained unconstrained endpoints"
if {$unconstrained ne "0"} {
    incr problems
}

# time the level for comparison with the project's constraints
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts [format "result %s %.4f %.4f %d" $check $worst $total $failing]
}

# give the verdict
if {$problems} {
    puts "check: FAIL, [file tail $sdc]: $problems problems"
    exit 1
}
puts "check: PASS, [file tail $sdc] in [expr {[clock seconds] - $start}] s"
