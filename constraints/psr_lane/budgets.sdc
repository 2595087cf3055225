# Lane port budget split for sign-off

# Give the replacement data and the register bus more time outside, because the top drives
# them from the store's read registers and its control registers across its region (up to
# 6.02 and 4.56 ns in top-8), while the lane takes each into a register at the pin. The data
# keep 2.0 ns inside. The valid bits, the bus address (counter decode) and the bus data and
# write (enable multiplexer) keep 3.0 ns. The flow closes the lane with the functional
# constraints alone, which give these ports 5.5 ns inside.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 6.26 [get_ports {rp_set rp_context rp_word* rp_span* rp_data*}]
set_input_delay {*}$core -max 6.26 [get_ports {fti_rp_set fti_rp_context fti_rp_word* fti_rp_span* fti_rp_data*}]
set_input_delay {*}$core -max 6.26 [get_ports {fti_cf_write fti_cf_addr* fti_cf_wdata*}]
set_input_delay {*}$core -max 5.26 [get_ports {rp_valid fti_rp_valid fti_cf_valid cf_write cf_addr* cf_wdata*}]
