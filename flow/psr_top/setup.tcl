# Top level settings

set design psr_top

# synthesis
set synth_blackboxes {psr_lane}

# lane views, from the routed lane unless the make run names others
set lane_views [expr {[info exists ::env(LANE_VIEWS_DIR)] ? $::env(LANE_VIEWS_DIR) : "build/psr_lane"}]
set blocks [list [dict create name psr_lane lef $lane_views/psr_lane.lef \
    slow $lane_views/psr_lane_slow.lib typ $lane_views/psr_lane_typ.lib fast $lane_views/psr_lane_fast.lib]]

# Repair the stores' read data to half their load limit, because the extracted wires came
# out at up to 3.5 times the limit where repair had met it on estimates.
set ::macro_cap_scale 0.5

# Read the replacement stores through a run-time copy of their abstract without its Metal4
# obstruction, because the global router takes that obstruction as blocking Metal5 over the
# stores as well and routes the region's east-west wires round their ends. The floorplan
# puts a Metal4 routing obstruction over each store in its place.
set store RM_IHPSG13_1P_512x64_c2_bm_bist
set store_abstract $::env(OUT)/${store}_route.lef
lappend blocks [dict create name $store lef $store_abstract slow [macro_view $store lib slow] \
    typ [macro_view $store lib typ] fast [macro_view $store lib fast]]

# strip
set lane_gap 30.0
set core_margin 2.88
# Keep the core's rows a row inside the north and south edges, where the replay store and the
# transmit scheduler abut the strip. The outermost rail's via stack reaches 0.63 um past its row,
# and TopMetal1 needs 1.64 um to a neighbour's shape at that neighbour's own edge.
set edge_margin 2.27
set tie_column 10.08
set service_channel 20.0
set region_width 959.04
set target_utilization 0.52
set utilization_tolerance 0.02

# lanes, west to east
set lanes {{u_lane0 R0} {u_lane1 R0} {u_lane2 MY} {u_lane3 MY}}

# replacement stores, back to back on the region's centre line
set macro_halo 10.0
set macro_halo_y 3.78
set west_store_pattern {*g_store\\\[0\\\]*}
set east_store_pattern {*g_store\\\[1\\\]*}

# edge pins, west to east
set edge_pin_layer Metal4
set edge_pin_pitch 2.4
set pin_span 0.9
set north_pins {ctl_* mgmt_clk mgmt_rst_n core_clk core_rst_n test_mode scan_en scan_in* ig_*}
set south_pins {eg_* scan_out*}

# power grid
set rail_width 0.44
set rail_pitch 7.56
set topmetal1_width 2.2
set topmetal1_pitch 75.6
# Keep the pitch's TopMetal1 straps and their via stacks off the tie columns' Metal2 pairs.
set topmetal1_offset 30.24
set store_topmetal1_offset 13.6
set column_strap_width 1.0
set column_strap_spacing 3.0
set topmetal2_width 4.0
set topmetal2_spacing 3.0
set topmetal2_pitch 50.4
set supply_pin_layers {TopMetal2}

# scan
set scan_chains {{16 core_clk} {17 core_clk} {18 core_clk} {19 mgmt_clk}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_first_pattern {sync\.stage1(\\\[[0-9]+\\\])?\$_DFF}
set scan_stripe 30.0

# Wire model
# Estimate the top's wires with what extraction gave the routed top-34 per layer, in place of the
# platform's figures, which gave Metal5 0.42 times the extracted capacitance, every routing layer
# 1.4 to 5.8 times its resistance and every via a tenth of its resistance. With the platform's
# figures the global route's estimate of the worst 100 setup endpoints was 0.597 ns optimistic
# at worst; with these, 0.133 ns (run record "Top: the strip inside its outline"). Extraction
# scales only capacitance between corners (1.12 slow, 1.0 typical, 0.88 fast). Metal1 and the
# top vias keep the platform's figures, as no signal wire was routed there.
set wire_resistance {Metal2 4.41e-4 Metal3 4.40e-4 Metal4 4.35e-4 Metal5 4.39e-4}
set wire_capacitance {Metal2 2.03e-4 Metal3 1.89e-4 Metal4 1.87e-4 Metal5 2.03e-4}
set via_resistance 2.0e-2
set default_wire_rc {signal {2.31e-3 1.98e-4} clock {2.14e-3 1.99e-4}}
set corner_capacitance {slow 1.0 typ 0.8929 fast 0.7857}

proc set_kit_rc {} {
    global kit_platform wire_resistance wire_capacitance via_resistance default_wire_rc corner_capacitance
    source $kit_platform/setRC.tcl
    foreach {corner scale} $corner_capacitance {
        if {[sta::find_scene $corner] eq "NULL"} continue
        foreach {layer resistance} $wire_resistance {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {[dict get $wire_capacitance $layer] * $scale}]
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance $via_resistance
        }
        dict for {kind values} $default_wire_rc {
            lassign $values resistance capacitance
            set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}

# placement
set case_ports {scan_en test_mode}
set place_density 0.60
set min_routing_layer Metal2
set max_routing_layer Metal5
