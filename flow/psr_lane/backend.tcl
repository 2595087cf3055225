# Lane clock tree and routing settings

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set cts_extra_args {}

# repair margins
# Repair setup with margin, because slack fell by 0.7 ns from the global route's estimate to extraction.
set setup_margin 0.2
set hold_margin 0.05
set eco_setup_margin 0.05
set route_hold_repair 1
set route_end_iter 64

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Protect the lane's inputs, because the top's wires that reach them are not in the lane's view.
proc protect_edge_gates {} {
    protect_inputs
}
