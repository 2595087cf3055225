# Top clock tree and routing settings

# Clock tree. The lanes' clock pins are sinks whose views carry their insertion delay, so the
# tree builder balances the top's registers against the lanes' own registers.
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

# Leave hold to the ECO, because at the global route every hold buffer reroutes its nets
# before the next is placed, and the top's 1,365 hold endpoints had not been repaired after
# 35 minutes.
set route_hold_repair 0

# Stop detailed routing after 10 passes, because about 200 violations over the stores, Metal5
# wires against the grid's via stacks there, stayed through every later pass.
set route_end_iter 10

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Protect the top's gates that the lanes drive, because the lanes' wires behind their output
# pins are not in the lane's view. The lanes protect their own inputs.
proc protect_edge_gates {} {
    protect_block_loads
}
