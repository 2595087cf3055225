# Kit views and corners

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# cell views
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_corners {slow fast}
set kit_cell_lib(slow) $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_cell_lib(fast) $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit_cell_lib(typ) $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_macro_corner(slow) slow_1p08V_125C
set kit_macro_corner(fast) fast_1p32V_m55C
set kit_macro_corner(typ) typ_1p20V_25C

# cells kept out of mapping and repair
set kit_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low {sg13g2_tielo L_LO}
set kit_buffer {sg13g2_buf_1 A X}
set kit_site CoreSite

# Hold slews well under Liberty's 2.5 ns during repair, because the weak buffers that fanout
# repair adds gave 0.5 to 0.8 ns slews that cost up to 1 ns once the wires were extracted.
set kit_repair_slew 0.5
set kit_row_height 3.78
set kit_site_width 0.48

# Take the kit's own SRAM views before the platform's copies, because the platform's 512x64
# Liberty gives the read data's capacitance limit in farads where its unit is pF.
proc macro_view {name kind {corner ""}} {
    global kit_platform kit_sram kit_macro_corner
    if {$kind eq "lef"} {
        set file $name.lef
    } else {
        set file ${name}_$kit_macro_corner($corner).lib
    }
    foreach folder [list $kit_sram/$kind $kit_platform/$kind] {
        if {[file exists $folder/$file]} {
            if {$kind eq "lib" && [info exists ::macro_cap_scale]} {
                return [scaled_cap_view $folder/$file $::macro_cap_scale]
            }
            return $folder/$file
        }
    }
    error "no $kind view of $name"
}

# Write a run-time copy of a macro's Liberty view with every capacitance limit scaled, so that
# repair buffers the macro's outputs with room for the extracted wires. An SRAM's read data
# pins drove up to 2.2 times their limit once extracted where repair had met it on estimated
# wires. Sign-off reads the kit's own view.
proc scaled_cap_view {path scale} {
    set copy $::env(OUT)/views/[file tail $path]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set scaled 0
    set out {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\s*max_capacitance\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
            set line "$head[format %.4f [expr {$value * $scale}]]$tail"
            incr scaled
        }
        lappend out $line
    }
    if {!$scaled} {
        error "no capacitance limit in $path"
    }
    file mkdir [file dirname $copy]
    set handle [open $copy.tmp w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    file rename -force $copy.tmp $copy
    return $copy
}

# Read technology, cells, macros and the given corners
proc read_kit {macros {blocks {}} {corners {}}} {
    global kit_tech_lef kit_cell_lef kit_corners kit_cell_lib
    if {![llength $corners]} {
        set corners $kit_corners
    }
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    set names {}
    foreach block $blocks {
        lappend names [dict get $block name]
    }
    set kit_macros {}
    foreach macro $macros {
        if {$macro ni $names} {
            lappend kit_macros $macro
        }
    }
    set macros $kit_macros
    foreach macro $macros {
        read_lef [macro_view $macro lef]
    }
    foreach block $blocks {
        read_lef [dict get $block lef]
    }

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $kit_cell_lib($corner)
        foreach macro $macros {
            read_liberty -corner $corner [macro_view $macro lib $corner]
        }
        foreach block $blocks {
            read_liberty -corner $corner [dict get $block $corner]
        }
    }
}

# Set layer parasitics
proc set_kit_rc {} {
    global kit_platform
    source $kit_platform/setRC.tcl
}

# Make routing tracks on the cell grid
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Macros that a level's design description names
proc design_macros {design} {
    package require json
    set handle [open designs/$design.json]
    set description [json::json2dict [read $handle]]
    close $handle
    return [dict get $description macros]
}

# Round a length up to a multiple of a grid
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Tighten the slew limit for repair, after every read of the constraints
proc set_repair_limits {} {
    global kit_repair_slew
    set_max_transition $kit_repair_slew [current_design]
}

# Extract with the kit's nominal rules and scale the capacitance by the spread of its other
# rule sets for the slow and fast corners
proc write_spef_corners {out stage} {
    global kit_platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
    write_spef $out/$stage.spef
    set handle [open $out/$stage.spef]
    set nominal [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
        set handle [open $out/${stage}_$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $handle
    }
}

# Read a stage's parasitics for each corner loaded
proc read_spef_corners {out stage} {
    global kit_corners
    foreach corner $kit_corners {
        read_spef -corner $corner $out/${stage}_$corner.spef
    }
}

# Buffers that repair strung in chains of its own cells
proc rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set chained 0
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
            foreach term [$input getITerms] {
                if {[$term isOutputSignal] && [string match rebuffer* [[$term getInst] getName]]} {
                    set chained 1
                }
            }
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            foreach term [$output getITerms] {
                if {[$term isInputSignal] && [string match rebuffer* [[$term getInst] getName]]} {
                    set chained 1
                }
            }
        }
        if {$chained} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Repair setup, then take out the chains of buffers that repair strings on side paths and
# repair again without buffering, because such a chain of 40 cells cost the lane 0.9 ns.
proc repair_setup {margin args} {
    repair_timing -setup -setup_margin $margin {*}$args
    set names [rebuffer_chains]
    if {[llength $names]} {
        puts "repair: [llength $names] buffers in chains removed"
        remove_buffers {*}$names
        repair_timing -setup -setup_margin $margin -skip_buffering {*}$args
    }
}
