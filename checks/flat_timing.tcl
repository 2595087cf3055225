# Flat setup and hold of one mode and corner

source checks/flat_load.tcl
set reports $::env(CHECKS_REPORTS)
file mkdir $reports

# count nets that the parasitics miss
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set handle [open $reports/annotation.txt]
set annotation [read $handle]
close $handle
# Leave out drivers whose nets have no load, such as the tree's dummy loads, because no
# extraction writes parasitics for them.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input" || [get_property $other is_hierarchical]} {
            return 1
        }
    }
    return 0
}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    set loaded 0
    set unloaded 0
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            set section [expr {$partly eq "" ? "none" : "partial"}]
        } elseif {$section eq "none" && [string trim $line] ne ""} {
            if {[has_load [string trim $line]]} {
                incr loaded
            } else {
                incr unloaded
            }
        }
    }
    if {$loaded + $unloaded == $listed} {
        puts "result annotation $loaded $partial $unloaded"
    }
}

# worst and total slack, and failing endpoints
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts [format "result %s %.4f %.4f %d" $check $worst $total $failing]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 \
        > $reports/${check}_endpoints.txt
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin net} -digits 3 > $reports/${check}_paths.txt
}

# Name each path group's worst endpoint
foreach {check side} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        set from [get_property $path startpoint]
        puts [format "path %s %.4f %s %s" $check $slack [get_full_name $from] $end]
    }
}
puts "flat: done in [expr {[clock seconds] - $start}] s"
