# Scan chain trace

set database $::env(SCAN_DATABASE)
set out $::env(SCAN_OUT)
set inject $::env(SCAN_INJECT)

read_db $database
set block [ord::get_db_block]
set report [open $out/chains.txt w]
puts $report "design [$block getName]"

# Tell a buffer (0) or an inverter (1) from any other cell ("")
proc repeater_flip {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return 0
    }
    if {[string match sg13g2_inv_* $master]} {
        return 1
    }
    return ""
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# Chain ends that a net reaches through buffers and inverters, as {kind name object inverted}
proc chain_ends {net inverted} {
    set ends {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        set flip [repeater_flip $inst]
        if {$flip ne ""} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend ends {*}[chain_ends $next [expr {$inverted ^ $flip}]]
            }
        } elseif {$pin eq "SCD"} {
            lappend ends [list flop [$inst getName] $inst $inverted]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend ends [list block "[$inst getName]/$pin" $inst $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend ends [list port [$bterm getName] $bterm $inverted]
        }
    }
    return $ends
}

# Source of a net back through buffers, inverters and clock gates: a port, a block pin or a cell
proc net_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return [list undriven $inverted]
        }
        set inst [$driver getInst]
        set flip [repeater_flip $inst]
        if {$flip ne ""} {
            set inverted [expr {$inverted ^ $flip}]
            set net [input_net $inst]
        } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[[$inst getMaster] isBlock]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
        } else {
            return [list [[$inst getMaster] getName] $inverted]
        }
        if {$net eq "NULL"} {
            return [list undriven $inverted]
        }
    }
    return [list loop $inverted]
}

proc source_name {net} {
    set id [$net getId]
    if {![dict exists $::source_names $id]} {
        lassign [net_source $net] name inverted
        dict set ::source_names $id [expr {$inverted ? "!$name" : $name}]
    }
    return [dict get $::source_names $id]
}
set source_names [dict create]

# list the scan flops
set scan_flops [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[$inst findITerm CLK] ne "NULL" && [output_net $inst] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        incr plain_flops
    }
}
puts "trace: [dict size $scan_flops] scan flops, $plain_flops other clocked cells"
puts $report "flops [dict size $scan_flops] $plain_flops"

# Sort the scan flops' enables, clocks and resets by source
set sources [dict create]
dict for {name inst} $scan_flops {
    foreach pin {SCE CLK RESET_B SET_B} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} continue
        set net [$term getNet]
        set source [expr {$net eq "NULL" ? "open" : [source_name $net]}]
        dict set flop_source $name $pin $source
        dict incr sources "$pin $source"
    }
}
dict for {key count} $sources {
    puts "trace: $count flops with [lindex $key 0] from [lindex $key 1]"
    puts $report "source $key $count"
}

# Walk each scan input through its flops to the scan output
set chained [dict create]
set chains {}
set bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        lappend bits $bit
    }
}
foreach bit [lsort -integer $bits] {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set inverted 0
    set members {}
    set fault ""
    while {$fault eq ""} {
        set ends [chain_ends $net $inverted]
        if {[llength $ends] != 1} {
            set names {}
            foreach end $ends {
                lappend names [lindex $end 1]
            }
            set fault [format "%s reaches %d ends after %d flops: %s" [$net getName] [llength $ends] [llength $members] [lrange $names 0 3]]
            break
        }
        lassign [lindex $ends 0] kind name object inverted
        if {$kind eq "block"} {
            if {[llength $members]} {
                set fault "ends on $name after [llength $members] flops"
            }
            break
        }
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$bit\]"} {
                set fault "ends on port $name after [llength $members] flops"
            }
            break
        }
        if {[dict exists $chained $name]} {
            set fault "meets $name of chain [dict get $chained $name] again"
            break
        }
        dict set chained $name $bit
        lappend members $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            set fault "$name has no Q net"
        }
    }

    # a scan input that enters a block passes through it
    if {$kind eq "block" && $fault eq ""} {
        puts "trace: scan_in\[$bit\] enters $name"
        puts $report "enters $bit $name"
        continue
    }
    if {$fault ne ""} {
        puts "trace: chain $bit FAULT: $fault"
        puts $report "fault $bit $fault"
        continue
    }

    # clock of every member
    set clocks {}
    foreach inst $members {
        set clock [dict get $flop_source [$inst getName] CLK]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
    set length [llength $members]
    puts "trace: chain $bit on [join $clocks ,], $length flops, [expr {$inverted ? {inverting} : {not inverting}}]"
    puts $report "chain $bit $length $inverted [join $clocks ,]"
    set list [open $out/chain_$bit.txt w]
    foreach inst $members {
        puts $list [$inst getName]
    }
    close $list
    lappend chains [list $bit $members]
}

# each scan output that a block drives
set bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        lappend bits $bit
    }
}
foreach bit [lsort -integer $bits] {
    set source [source_name [[$block findBTerm "scan_out\[$bit\]"] getNet]]
    if {[string first / $source] > 0} {
        puts "trace: scan_out\[$bit\] leaves $source"
        puts $report "leaves $bit $source"
    }
}

# scan flops outside every chain
set loose 0
dict for {name inst} $scan_flops {
    if {![dict exists $chained $name]} {
        incr loose
    }
}
puts "trace: $loose scan flops in no chain"
puts $report "loose $loose"

# Break the first chain in the netlist copy: tie its middle flop's scan input low, or let
# the scan inputs of two neighbours trade places so that one flop is skipped.
if {$inject ne "none"} {
    lassign [lindex $chains 0] bit members
    set middle [expr {[llength $members] / 2}]
    set victim [lindex $members $middle]
    if {$inject eq "tie"} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_break_tie]
        set net [odb::dbNet_create $block scan_break_low]
        [$tie findITerm L_LO] connect $net
        [$victim findITerm SCD] disconnect
        [$victim findITerm SCD] connect $net
        puts "trace: injected break, SCD of [$victim getName] (chain $bit, flop [expr {$middle + 1}]) tied low"
    } else {
        set next [lindex $members [expr {$middle + 1}]]
        set own [[$victim findITerm SCD] getNet]
        set follower [[$next findITerm SCD] getNet]
        [$victim findITerm SCD] disconnect
        [$next findITerm SCD] disconnect
        [$victim findITerm SCD] connect $follower
        [$next findITerm SCD] connect $own
        puts "trace: injected break, SCD of [$victim getName] and [$next getName] swapped (chain $bit, flops [expr {$middle + 1}] and [expr {$middle + 2}])"
    }
    puts $report "injected $inject $bit"
}

# Write the netlist without cells that have no signal pins
set physical {}
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        } elseif {[$master isBlock]} {
            lappend macros $master
        }
    }
}
write_verilog -remove_cells $physical $out/netlist.v
puts "trace: wrote $out/netlist.v"

# Write each macro and block as a black box with its outputs low
set boxes [open $out/black_boxes.v w]
foreach master $macros {
    set widths [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set index -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
            dict set widths $name [expr {$index + 1}]
        }
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    puts $boxes "module [$master getName] ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $boxes "  [dict get $directions $name] $range$name;"
        if {[dict get $directions $name] eq "output"} {
            puts $boxes "  assign $name = '0;"
        }
    }
    puts $boxes "endmodule\n"
}
close $boxes
puts "trace: wrote [llength $macros] black boxes"
close $report
