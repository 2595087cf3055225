# Utilization, lane gaps and die of a final database

set level $::env(CHECKS_LEVEL)
read_db $::env(CHECKS_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Masters with no signal pin (fill, decap, taps) take no share of the rows
proc logic_master {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

proc row_area {x0 x1} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set left [expr {max([$box xMin] / $::units, $x0)}]
        set right [expr {min([$box xMax] / $::units, $x1)}]
        if {$right > $left} {
            set area [expr {$area + ($right - $left) * [$box dy] / $::units}]
        }
    }
    return $area
}

# Standard-cell area and count of cells whose centre lies between x0 and x1
proc cell_area {x0 x1} {
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![logic_master $master]} continue
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
        if {$centre < $x0 || $centre > $x1} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $::units / $::units}]
        incr cells
    }
    return [list $area $cells]
}

proc report {name x0 x1} {
    lassign [cell_area $x0 $x1] area cells
    set rows [row_area $x0 $x1]
    if {$rows <= 0} {
        puts "utilization $name 0 0 0 0"
        return
    }
    puts [format "utilization %s %.0f %.0f %.2f %d" $name $area $rows [expr {100.0 * $area / $rows}] $cells]
}

if {$level eq "psr_lane"} {
    report lane -1e9 1e9
} else {
    set die [$block getDieArea]
    puts [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
        [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

    # Find the lanes west to east; the top's region lies between the inner two.
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "psr_lane"} {
            set box [$inst getBBox]
            lappend lanes [list [$inst getName] [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}] [$inst getOrient]]
        }
    }
    set lanes [lsort -real -index 1 $lanes]
    foreach lane $lanes {
        puts [format "lane %s %.2f %.2f %s" {*}$lane]
    }
    if {[llength $lanes] == 4} {
        set region_x0 [lindex $lanes 1 2]
        set region_x1 [lindex $lanes 2 1]
        report region $region_x0 $region_x1
        report west_channels -1e9 $region_x0
        report east_channels $region_x1 1e9
        foreach {west east} {0 1 2 3} {
            puts [format "gap %s %s %.2f" [lindex $lanes $west 0] [lindex $lanes $east 0] \
                [expr {[lindex $lanes $east 1] - [lindex $lanes $west 2]}]]
        }
    }
}
puts "floorplan: done"
