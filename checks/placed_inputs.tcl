# Level outputs from a placed database

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(LEVEL_OUT)
set database $::env(DATABASE)

# read the level at the slow and fast corners
read_kit [design_macros $design] $blocks
read_db $database
set block [ord::get_db_block]
puts "inputs: $design from $database, [llength [$block getInsts]] instances"

# write the netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
file mkdir $out/layout $out/parasitics $out/ir
write_db $out/layout/final.odb
write_verilog -remove_cells $physical $out/layout/final.v
puts "inputs: wrote $out/layout/final.v"

# Estimate wires from placement, because the level is not routed yet. Each corner gets its
# own file under the sign-off corner's name, and the typical corner takes the slow one's.
set_kit_rc
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    estimate_parasitics -placement -spef_file $out/parasitics/$name.spef
    foreach written [glob -nocomplain $out/parasitics/${name}_*.spef] {
        if {[string match *_$corner.spef $written]} {
            file rename -force $written $out/parasitics/$name.spef
        } else {
            file delete $written
        }
    }
    puts "inputs: wrote $out/parasitics/$name.spef"
}
file copy -force $out/parasitics/slow_1p08V_125C.spef $out/parasitics/typ_1p20V_25C.spef

# Solve each supply net's currents at the default activity
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    analyze_power_grid -net $name -corner slow -enable_em -em_outfile $out/ir/$name.current.csv \
        -voltage_file $out/ir/$name.voltage.csv
    puts "inputs: wrote $out/ir/$name.current.csv"
}
