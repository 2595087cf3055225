# Lane partition settings

set design psr_lane

# synthesis
set synth_blackboxes {}

# die and core
set die_width 1373.76
set die_height 1285.20
set core_margin 2.5
set target_utilization 0.52
set utilization_tolerance 0.02

# macros
set macro_halo 10.0
set macro_halo_y 10.0
set text_table_pattern *text*
set binary_table_pattern *binary*
set class_map_pattern *class*
set class_map_orientation R0
set class_map_inset 80.0
# Repair the SRAM outputs against half their capacitance limit, because the class map's read
# data nets measured up to 1.7 times their placement estimate once extracted.
set macro_cap_scale 0.5

# edge pins
set edge_pin_layer Metal3
set edge_pin_pitch 1.68
set twin_pin_offset 0.84
set edge_group_gap 8.4
set edge_groups {fd_* cr_* cf_* rq_* rp_* ot_* ev_*}
set corner_pin_layer Metal4
set corner_pin_pitch 4.8
set corner_pins {core_clk rst_n hold lane_id* scan_en test_mode scan_in* scan_out*}

# power grid
set rail_width 0.44
set rail_pitch 7.56
set metal5_width 2.0
set metal5_pitch 37.8
set metal5_offset 10.0
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set supply_pin_layers {TopMetal1}

# scan
set scan_chains {{0 core_clk} {1 core_clk} {2 core_clk} {3 core_clk}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_first_pattern {sync\.stage1(\\\[[0-9]+\\\])?\$_DFF}
set scan_stripe 30.0

# placement
set blocks {}
set case_ports {scan_en test_mode}
set place_density 0.60
set min_routing_layer Metal2
set max_routing_layer Metal5
