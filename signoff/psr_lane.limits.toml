# Lane partition (psr_lane): the specification's limits.
# Port budgets of the partition are the team's and stand in signoff/psr_lane.toml.
kind = "block"
kit = "ihp-sg13g2"

# planned 16,000 cells; set at twice the plan because synthesis settings alone
# move the count by half (the size check allows 1.5 times this figure)
cells = 32000

[limits]
# 3% per rail shared between the levels: 1.5% inside the lane, 1.5% in the top
ir_drop_pct = 1.5

[routing]
# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 117.5 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: 52% utilization at the floorplan, 1373.76 x 1285.20 um
[[goal]]
figure = "die_area_um2"
max = 1765556.4
