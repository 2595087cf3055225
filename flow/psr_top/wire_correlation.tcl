# Global route estimate against extraction

source flow/lib/kit.tcl

proc need_file {path} {
    if {![file isfile $path]} {
        error "wire correlation: missing file $path"
    }
    return $path
}

proc need_number {text where} {
    if {![string is double -strict $text] || abs($text) >= 1e6} {
        error "wire correlation: unparsed number '$text' in $where"
    }
    return $text
}

set build $::env(BUILD)
set results $::env(RESULTS)
file mkdir $results
set routed_stages [expr {[info exists ::env(ROUTED_STAGES)] ? $::env(ROUTED_STAGES) : "5_route 6_final"}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100}]

# Time one stage in a session of its own
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)

    # Point the flow's run-time views at the results folder, because setup.tcl writes its
    # scaled SRAM views under OUT and the build folder must stay as the flow left it.
    set ::env(OUT) $results
    source flow/psr_top/setup.tcl
    set store_lef [need_file $build/[file tail $store_abstract]]
    set blocks [lmap block $blocks {
        expr {[dict get $block name] eq $store ? [dict replace $block lef $store_lef] : $block}
    }]
    read_kit [design_macros $design] $blocks slow
    read_db [need_file $build/$stage.odb]

    # read the constraints as the flow does after the tree
    set ::clock_tree_built 1
    read_sdc [need_file constraints/$design/func.sdc]
    set_propagated_clock [all_clocks]
    set_kit_rc

    if {$stage eq "5_1_global"} {
        # Estimate from the guides held in the database, as the global route stage does.
        set guided 0
        foreach net [[ord::get_db_block] getNets] {
            if {[llength [$net getGuides]]} {
                incr guided
            }
        }
        if {!$guided} {
            error "wire correlation: $stage holds no global route guides"
        }
        puts "correlation: $stage, $guided nets with guides"
        estimate_parasitics -global_routing

        # Write the guide length per layer of every net
        set handle [open $results/guides_$stage.txt.tmp w]
        foreach net [[ord::get_db_block] getNets] {
            set lengths {}
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                set long [expr {max([$box dx], [$box dy])}]
                set short [expr {min([$box dx], [$box dy])}]
                dict incr lengths [[$guide getLayer] getName] [expr {$long - $short}]
            }
            if {[dict size $lengths]} {
                puts $handle "[$net getName] [$net getSigType] $lengths"
            }
        }
        close $handle
        file rename -force $results/guides_$stage.txt.tmp $results/guides_$stage.txt
    } else {
        read_spef -corner slow [need_file $build/${stage}_slow.spef]
    }

    # Write every endpoint's worst setup slack
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "wire correlation: no setup paths in $stage"
    }
    set handle [open $results/slack_$stage.txt.tmp w]
    foreach end $ends {
        set slack [need_number [get_property $end slack] $stage]
        puts $handle [format "%s %.4f" [get_full_name [get_property $end endpoint]] $slack]
    }
    close $handle
    file rename -force $results/slack_$stage.txt.tmp $results/slack_$stage.txt
    puts [format "correlation: %s, %d endpoints, worst setup slack %.3f ns" $stage [llength $ends] \
        [need_number [get_property [lindex $ends 0] slack] $stage]]
    exit
}

# Time each stage
set ::env(BUILD) $build
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
foreach stage [list 5_1_global {*}$routed_stages] {
    file delete $results/slack_$stage.txt
    puts "correlation: timing $stage"
    exec env STAGE=$stage openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
}

# Read the endpoint slacks
proc read_slacks {path} {
    set handle [open [need_file $path]]
    set slacks {}
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[llength $line] != 2} {
            error "wire correlation: unparsed line '$line' in $path"
        }
        lassign $line endpoint slack
        dict set slacks $endpoint [need_number $slack $path]
    }
    close $handle
    return $slacks
}
set estimated [read_slacks $results/slack_5_1_global.txt]

# Compare the worst endpoints of each routed stage with the estimate
set report $results/wire_correlation.txt
set handle [open $report w]
puts $handle "Setup slack at the slow corner, func.sdc, ns: global route estimate (5_1_global.odb,\
    estimate_parasitics -global_routing, set_kit_rc) against extraction"
puts $handle "Build: $build"
foreach stage $routed_stages {
    set extracted [read_slacks $results/slack_$stage.txt]
    set worst [lrange [lsort -real -stride 2 -index 1 $extracted] 0 [expr {2 * $path_count - 1}]]
    puts $handle ""
    puts $handle "Worst $path_count endpoints by extracted slack, $stage"
    puts $handle [format "%-64s %10s %10s %10s" endpoint estimated extracted difference]
    set differences {}
    foreach {endpoint slack} $worst {
        if {![dict exists $estimated $endpoint]} {
            error "wire correlation: $endpoint of $stage has no slack at the global route"
        }
        set difference [expr {$slack - [dict get $estimated $endpoint]}]
        lappend differences $difference
        puts $handle [format "%-64s %10.3f %10.3f %10.3f" $endpoint [dict get $estimated $endpoint] $slack $difference]
    }
    set count [llength $differences]
    set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
    set variance 0.0
    foreach difference $differences {
        set variance [expr {$variance + ($difference - $mean) ** 2}]
    }
    set deviation [expr {sqrt($variance / $count)}]
    set lowest [tcl::mathfunc::min {*}$differences]
    set highest [tcl::mathfunc::max {*}$differences]
    set summary [format "%s: %d endpoints, extracted less estimated slack: mean %.3f ns, worst %.3f ns,\
        best %.3f ns, standard deviation %.3f ns, worst extracted %.3f ns, worst estimated of these %.3f ns" \
        $stage $count $mean $lowest $highest $deviation [lindex $worst 1] \
        [tcl::mathfunc::min {*}[lmap {endpoint slack} $worst {dict get $estimated $endpoint}]]]
    puts $handle ""
    puts $handle $summary
    puts "correlation: $summary"
}
close $handle
puts "correlation: wrote $report"
