# Supply wires, vias and macro pins of a final database

read_db $::env(CHECKS_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECKS_SHAPES) w]

proc microns {args} {
    return [lmap value $args { format %.4f [expr {$value / $::units}] }]
}

# Place a box of a master in the die, by the instance's orientation
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set outline [$inst getBBox]
    set x [$outline xMin]
    set y [$outline yMin]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { set corners [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX { set corners [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY { set corners [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { set corners [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        R90 { set corners [list [expr {$x + $height - $y1}] [expr {$y + $x0}] [expr {$x + $height - $y0}] [expr {$y + $x1}]] }
        R270 { set corners [list [expr {$x + $y0}] [expr {$y + $width - $x1}] [expr {$x + $y1}] [expr {$y + $width - $x0}]] }
        MXR90 { set corners [list [expr {$x + $y0}] [expr {$y + $x0}] [expr {$x + $y1}] [expr {$y + $x1}]] }
        MYR90 { set corners [list [expr {$x + $height - $y1}] [expr {$y + $width - $x1}] [expr {$x + $height - $y0}] [expr {$y + $width - $x0}]] }
    }
    return $corners
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    puts $out "net\t$name"

    # straps, rails and via arrays
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
                continue
            }
            set cuts 0
            set layers {}
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut [$layer getName]
                } else {
                    dict set layers [$layer getRoutingLevel] [$layer getName]
                }
            }
            set metals [lmap level [lsort -integer [dict keys $layers]] { dict get $layers $level }]
            puts $out [join [list via $name $cut [lindex $metals 0] [lindex $metals end] $cuts \
                {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
        }
    }

    # supply pins of macros and hardened blocks, which the solver takes as part of the grid
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [[$term getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                puts $out [join [list pin $name [$layer getName] {*}[microns {*}[placed_box $inst $box]]] \t]
            }
        }
    }

    # the level's own supply pins
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                puts $out [join [list pin $name [[$box getTechLayer] getName] {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
            }
        }
    }
}
# outlines of the standard cells, whose own supply pins the solver also takes in
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [join [list cell {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
}
close $out
puts "shapes: done"
