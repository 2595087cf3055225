# Top functional constraints

source /opt/signoff/sdc.tcl

# core and management clocks
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name mgmt_clk -period 20.0 [get_ports mgmt_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk mgmt_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk mgmt_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Set scan_en and test_mode to 0, because functional mode shifts no chain and opens no clock gate for test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# constant lane outputs
# Set the outer lanes' ot_offset[15:14] to 0, because every lane drives these bits low (a frame
# word offset fits 13 bits and bit 13 names the context) and the lane's timing view, having no
# arc for a constant, would leave the inner lanes' feedthrough inputs that take them with no
# arrival.
set_case_analysis 0 [get_pins {u_lane0/ot_offset[14] u_lane0/ot_offset[15]}]
set_case_analysis 0 [get_pins {u_lane3/ot_offset[14] u_lane3/ot_offset[15]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# crossings between the clocks
# Bound every path between the two clocks to one core period and leave hold unchecked, because
# each such path ends on a two-flop synchronizer or on a holding register that the
# request/acknowledge handshake keeps stable until the synchronized level has arrived.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# asynchronous resets
# Bound the reset inputs from their own clock's edge and leave hold unchecked, because each
# is asserted at any time and reaches only the first stage of its own two-flop synchronizer.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock mgmt_clk [get_ports mgmt_rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# Port budgets count from the mean clock arrival at the top's own registers.
set core [at_mean_arrival core_clk]
set mgmt [at_mean_arrival mgmt_clk]

# ingress, north
set_input_delay {*}$core -max 3.8 [get_ports {ig_valid ig_sop ig_eop ig_tag* ig_offset* ig_bytes* ig_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {ig_valid ig_sop ig_eop ig_tag* ig_offset* ig_bytes* ig_data*}]
set_output_delay {*}$core -max 3.4 [get_ports {ig_ready ig_cr_valid ig_cr_last ig_cr_tag*}]
set_output_delay {*}$core -min 0.0 [get_ports {ig_ready ig_cr_valid ig_cr_last ig_cr_tag*}]

# egress, south
set_output_delay {*}$core -max 3.4 [get_ports {eg_valid eg_sop eg_eop eg_tag* eg_offset* eg_bytes* eg_data* eg_csum*}]
set_output_delay {*}$core -min 0.0 [get_ports {eg_valid eg_sop eg_eop eg_tag* eg_offset* eg_bytes* eg_data* eg_csum*}]
set_input_delay {*}$core -max 3.8 [get_ports eg_ready]
set_input_delay {*}$core -min 0.0 [get_ports eg_ready]

# control port on the management clock
set_input_delay {*}$mgmt -max 9.0 [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_input_delay {*}$mgmt -min 0.0 [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_output_delay {*}$mgmt -max 9.0 [get_ports {ctl_ack ctl_err ctl_rdata*}]
set_output_delay {*}$mgmt -min 0.0 [get_ports {ctl_ack ctl_err ctl_rdata*}]

# scan ports, idle in this mode; chain 19 is the management clock's
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 3.8 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.4 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$mgmt -max 9.0 [get_ports {scan_in[19]}]
set_input_delay {*}$mgmt -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$mgmt -max 9.0 [get_ports {scan_out[19]}]
set_output_delay {*}$mgmt -min 0.0 [get_ports {scan_out[19]}]
