# Top floorplan

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/psr_top/setup.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)

# write the stores' routing abstract
set handle [open [macro_view $store lef]]
set abstract [read $handle]
close $handle
if {![regsub {\n    LAYER Metal4 [^\n]*\n(      RECT [^\n]*\n)+} $abstract "\n" abstract]} {
    error "no Metal4 obstruction in the abstract of $store"
}
file mkdir [file dirname $store_abstract]
set handle [open $store_abstract w]
puts -nonewline $handle $abstract
close $handle

# read netlist, lane views and constraints
read_kit [design_macros $design] $blocks
read_verilog $out/1_synth.v
link_design $design
read_constraints constraints/$design/func.sdc
set_kit_rc

# Size the strip from the lane abstract: four lanes, two gaps, the top's region between
# lanes 1 and 2, the service channel along the lanes' north edge, and a tie column at each
# end. The core stops short of the east and west ends, so that no rail of the channel ends
# in a pin there.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster psr_lane]
set lane_width [expr {[$lane_master getWidth] / double($units)}]
set lane_height [expr {[$lane_master getHeight] / double($units)}]
set region [snap_up $region_width $kit_site_width]
set gap [snap_up $lane_gap $kit_site_width]
set end_margin [snap_up $core_margin $kit_site_width]
set column [snap_up [expr {$tie_column + $macro_halo}] $kit_site_width]
set width [snap_up [expr {4 * $lane_width + 2 * $gap + $region + 2 * $column + 2 * $end_margin}] $kit_site_width]
set height [snap_up [expr {$lane_height + $service_channel}] $kit_row_height]
set edge_rows [snap_up $edge_margin $kit_row_height]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $end_margin $edge_rows [expr {$width - $end_margin}] [expr {$height - $edge_rows}]] -site $kit_site
make_kit_tracks
puts [format "floorplan: die %.2f x %.2f um (%.2f:1), lanes %.2f x %.2f um, region %.2f um wide, rows from %.2f to %.2f um" \
    $width $height [expr {$width / $height}] $lane_width $lane_height $region $edge_rows [expr {$height - $edge_rows}]]

# remove synthesis buffers and split tie cells
remove_buffers
foreach tie [list $kit_tie_low $kit_tie_high] {
    set cell [lindex [get_lib_cells */[lindex $tie 0]] 0]
    repair_tie_fanout -separation 5 [get_name [get_property $cell library]]/[lindex $tie 0]/[lindex $tie 1]
}

# Place the lanes from west to east on the core's south edge. The east lanes are mirrored,
# so every lane's inner edge faces the top's region.
set west_x [expr {$end_margin + $column}]
set region_x [expr {$west_x + 2 * $lane_width + $gap}]
set positions [list $west_x [expr {$west_x + $lane_width + $gap}] [expr {$region_x + $region}] \
    [expr {$region_x + $region + $lane_width + $gap}]]
foreach lane $lanes x $positions {
    lassign $lane name orientation
    fix_macro [find_macro $name psr_lane] $x $edge_rows $orientation
}

# Stand the replacement stores back to back on the region's centre line, pins facing the lanes.
set store_length [expr {[[[ord::get_db] findMaster $store] getWidth] / double($units)}]
set store_depth [expr {[[[ord::get_db] findMaster $store] getHeight] / double($units)}]
set centre [expr {round(($region_x + $region / 2) / $kit_site_width) * $kit_site_width}]
set store_y [expr {round((($lane_height - $store_length) / 2) / $kit_row_height) * $kit_row_height}]
fix_macro [find_macro $west_store_pattern $store] [expr {$centre - $store_depth}] $store_y R270
fix_macro [find_macro $east_store_pattern $store] $centre $store_y R90

# Keep rows out of the halos. The rows left in the gaps and at the die ends take the tie
# cells of the outer lanes' feedthrough inputs next to their pins, because from anywhere
# else their wires cross the lanes.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo_y

# Keep global placement out of the service channel beside the lanes, so that the region's
# logic stays in the region. The blockages are soft, so repair buffers can still go there.
set lane_top [expr {$edge_rows + $lane_height}]
set channel_y [expr {$lane_top + $macro_halo_y}]
create_blockage -soft -region [list $end_margin $channel_y $region_x $height]
create_blockage -soft -region [list [expr {$region_x + $region}] $channel_y [expr {$width - $end_margin}] $height]

# Put ingress, control, clock, reset and scan inputs on the north edge and egress and scan
# outputs on the south edge, each spread over the region below or above it, so the pins'
# wires need no room in the service channel and the ends carry no pins.
foreach {edge patterns y} [list north $north_pins $height south $south_pins 0] {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[ports_matching $pattern]
    }
    set pitch [expr {max($edge_pin_pitch, floor($pin_span * $region / [llength $names] / $kit_site_width) * $kit_site_width)}]
    set x [expr {round(($centre - ([llength $names] - 1) * $pitch / 2) / $kit_site_width) * $kit_site_width}]
    foreach name $names {
        place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts [format "floorplan: %d pins on the %s edge at %.2f um, %.1f um wide" [llength $names] $edge $pitch [expr {([llength $names] - 1) * $pitch}]]
}
check_pins_placed

# Swap flops for scan flops ahead of the grid, because scan_replace fails on IHP once the grid exists.
set_dft_config -max_chains [llength $scan_chains] -clock_mixing no_mix
scan_replace

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid: Metal1 rails and TopMetal1 straps in the top's own area, and TopMetal2
# straps across the whole strip. The straps stay at 4 um so that TM2.bR never applies, and
# one pair is centred on the service channel's rows, because the channel's short TopMetal1
# pieces reach only those rows and must lie under both straps. The offset counts to the first
# strap's centre line. In top-35a the pair stood 2 um low, its VSS strap half over the lanes'
# halo, and the channel's VSS dropped 2.4% for want of its vias.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
set pair [expr {2 * $topmetal2_width + $topmetal2_spacing}]
set topmetal2_offset [expr {fmod(($channel_y + $height - $edge_rows - $pair + $topmetal2_width) / 2 - $edge_rows, $topmetal2_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
    -pitch $topmetal2_pitch -offset $topmetal2_offset

# Give each tie column a Metal2 pair up to the service channel's rails, as no TopMetal1 strap
# of the pitch falls there.
set columns [list [expr {$west_x - $column}] [expr {$west_x + $lane_width + $macro_halo}] \
    [expr {$region_x + $region + $lane_width + $macro_halo}] [expr {$width - $end_margin - $tie_column}]]
foreach x $columns {
    set offset [expr {$x - $end_margin + $tie_column / 2 - ($column_strap_width + $column_strap_spacing) / 2}]
    foreach net {VDD VSS} {
        add_pdn_stripe -grid core -layer Metal2 -nets $net -width $column_strap_width -pitch $topmetal1_pitch \
            -offset $offset -number_of_straps 1
        set offset [expr {$offset + $column_strap_width + $column_strap_spacing}]
    }
}
add_pdn_connect -grid core -layers {Metal1 Metal2}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each lane's TopMetal1 supply pins from the TopMetal2 straps, with no metal of its own.
define_pdn_grid -macro -name lane -cells psr_lane -halo [list $macro_halo $macro_halo_y $macro_halo $macro_halo_y] -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# The upright stores have their Metal4 supply pins lying across, so TopMetal1 straps cross them.
define_pdn_grid -macro -name store -cells $store -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid store -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $store_topmetal1_offset
# Keep each via stack to one row of cuts, because a stack as tall as the supply pin blocks
# half of the Metal5 tracks that cross the stores.
add_pdn_connect -grid store -layers {Metal4 TopMetal1} -max_rows 1
add_pdn_connect -grid store -layers {TopMetal1 TopMetal2}
pdngen

# Block Metal4 over each store for routing, in place of the obstruction left out of its
# abstract. The grid's vias to the stores' Metal4 pins are already in.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set store_boxes {}
foreach pattern [list $west_store_pattern $east_store_pattern] {
    set box [[find_macro $pattern $store] getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend store_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Block Metal5 across each store along every row of the grid's via stacks. Over a store a
# wire has only Metal5 and cannot change track, so the global router must see only the
# tracks that are free from end to end.
set rows {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] || [set via [$shape getTechVia]] eq "NULL" && [set via [$shape getBlockVia]] eq "NULL"} {
                continue
            }
            if {[[$via getBottomLayer] getName] ne "Metal4" || [[$via getTopLayer] getName] ne "Metal5"} {
                continue
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach box $store_boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    dict set rows [list $x0 $x1 [$shape yMin] [$shape yMax]] 1
                }
            }
        }
    }
}
foreach row [dict keys $rows] {
    lassign $row x0 x1 y0 y1
    odb::dbObstruction_create $block $metal5 $x0 $y0 $x1 $y1
}
puts "floorplan: [dict size $rows] Metal5 blockages along the stores' via rows"
if {![dict size $rows]} {
    error "no via rows found over the stores"
}

# Block the signal layers along each lane's south edge below its abstract's obstruction,
# because in top-11 the global route ran a net along that strip under lane 2 and repair put
# two buffers there that no row could take (DPL-0036).
set strip_layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    lappend strip_layers [[ord::get_db_tech] findLayer $name]
}
set strips 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "psr_lane"} continue
    set covered {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] in $strip_layers} {
            lappend covered [$obstruction yMin]
        }
    }
    set strip [tcl::mathfunc::min {*}$covered]
    if {$strip <= 0} continue
    set box [$inst getBBox]
    foreach layer $strip_layers {
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $strip}]
    }
    incr strips
}
puts "floorplan: signal layers blocked along the south edge of $strips lanes"

# check and write
check_macros
check_supplies floorplan
report_stage $out 2_floorplan [list $region_x [expr {$region_x + $region}]]
write_db $out/2_floorplan.odb
puts "floorplan: wrote $out/2_floorplan.odb"
