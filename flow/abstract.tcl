# Lane abstract views

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(OUT)
set stage $::env(STAGE)
set views $::env(VIEWS)
set view $::env(VIEW)
set_thread_count $::env(NUM_THREADS)

# Read the lane with one corner only, because with several loaded every view would get the
# slow corner's clock-to-output.
if {$view eq "lef"} {
    read_kit [design_macros $design] $blocks slow
} else {
    read_kit [design_macros $design] $blocks $view
}
read_db $out/$stage.odb

# read constraints without the clock port's driver, and the extracted wires once routed
set timing_view 1
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc constraints/$design/func.sdc
    set_propagated_clock [all_clocks]
    if {$view ne "lef"} {
        read_spef $out/6_final_$view.spef
    }
} else {
    read_sdc constraints/$design/func.sdc
    set_kit_rc
    estimate_parasitics -placement
}

# write the view
file mkdir $views
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "abstract: wrote $views/$design.lef from $stage"
} else {
    write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
    puts "abstract: wrote $views/${design}_$view.lib from $stage"
}
