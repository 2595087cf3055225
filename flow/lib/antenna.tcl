# Antenna diodes at partition edges

# Place a diode beside an instance and join it to the net of one of its pins
proc add_diode {term name} {
    global antenna_diode
    set block [ord::get_db_block]
    set inst [$term getInst]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] $name]
    [$diode findITerm A] connect [$term getNet]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# Give each input of the lane a diode beside its first gate
proc protect_inputs {} {
    set count 0
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {![$term isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} continue
            add_diode $term "edge_diode_[incr count]"
        }
    }
    puts "route: $count diodes beside the inputs' first gates"
}

# Give each gate that a hardened block drives a diode beside it
proc protect_block_loads {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driven 0
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock] && [$term isOutputSignal]} {
                set driven 1
            }
        }
        if {!$driven} continue
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {![$term isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
            add_diode $term "edge_diode_[incr count]"
        }
    }
    puts "route: $count diodes beside the gates that the lanes drive"
}
