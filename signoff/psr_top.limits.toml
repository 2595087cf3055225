# Top level (psr_top) with four psr_lane instances: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# planned 12,000 cells of the top's own; set at twice the plan because synthesis
# settings alone move the count by half (the size check allows 1.5 times this figure)
cells = 24000

[limits]
# 3% per rail shared between the levels: 1.5% in the top, 1.5% inside each lane
ir_drop_pct = 1.5

[routing]
# signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# crossings between mgmt_clk and core_clk, and the asynchronous resets
max_delay_ns = 8.51

# core clock, 117.5 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# management clock, 50 MHz, asynchronous to core_clk
[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# ingress interface (north): data in at 3.8 ns, ready and credit return out at 3.4 ns
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# egress interface (south): data out at 3.4 ns, ready in at 3.8 ns
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# control port on mgmt_clk, 9 ns in and out
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port in functional mode: clocks, resets, test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# outline at RTL freeze: 5:1 strip, 52% utilization in the lanes and the top's region
# at the floorplan, 6560.64 x 1307.88 um
[[goal]]
figure = "die_area_um2"
max = 8580530.0

# four lanes at one payload byte per cycle each: 470 MB/s at 117.5 MHz
[[goal]]
figure = "bench_throughput_mbyte_s"
min = 469.5

# latency bound: 160 cycles at 40-byte patterns, two more per added byte
[[goal]]
figure = "latency_over_bound_cycles"
value = "bench_max_latency_cycles - 2 * bench_pattern_bytes - 80"
max = 0
