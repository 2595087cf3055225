# Lane scan shift constraints

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Set scan_en and test_mode to 1, because this mode only shifts the chains, with every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# every port at 40% of the shift period
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 16.0 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 16.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]

# Give the scan data 20 ns outside, because the top passes its own scan pins, which keep 16 ns
# outside the strip, to the lanes' through buffers alone.
set_input_delay {*}$core -max 20.0 [get_ports scan_in*]
set_output_delay {*}$core -max 20.0 [get_ports scan_out*]
