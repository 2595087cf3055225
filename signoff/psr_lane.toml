# Lane partition sign-off
include = "signoff/psr_lane.limits.toml"
design = "designs/psr_lane.json"

[files]
synth = "build/psr_lane/1_synth.v"
odb = "build/psr_lane/6_final.odb"
gds = "build/psr_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psr_lane/func.sdc", "constraints/psr_lane/budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_lane/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Port budgets. The inputs feed logic ahead of their first register, the outputs all leave one,
# so an input keeps 5.5 ns inside and an output 2.76 ns. With 8.51 ns less 0.25 ns of
# uncertainty, a link between neighbouring lanes takes at most 2.76 + 5.5 = 8.26 ns, and the
# top drives a lane input from a register within 2.76 ns and has 5.5 ns after a lane output.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.76]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Replacement data and register bus: each enters a register at the pin, so the data keep
# 2.0 ns inside, and the valid bits, the bus address (counter decode) and the bus data and
# write (enable multiplexer) 3.0 ns.
[[timing.port]]
name = "rp_valid"
modes = ["func"]
input_ns = [0.0, 5.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rp_set"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rp_context"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rp_word*"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rp_span*"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rp_data*"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_rp_valid"
modes = ["func"]
input_ns = [0.0, 5.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_rp_set"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_rp_context"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_rp_word*"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_rp_span*"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_rp_data*"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cf_write"
modes = ["func"]
input_ns = [0.0, 5.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cf_addr*"
modes = ["func"]
input_ns = [0.0, 5.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cf_wdata*"
modes = ["func"]
input_ns = [0.0, 5.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_cf_valid"
modes = ["func"]
input_ns = [0.0, 5.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_cf_write"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_cf_addr*"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_cf_wdata*"
modes = ["func"]
input_ns = [0.0, 6.26]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift: every port at 40% of the shift period, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan data in shift: the top's 16 ns outside its own pins and its buffers to the lane's pins
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan flops are swapped in at the floorplan and stitched after global placement, so the
# netlist is compared with the RTL with the chains idle and every clock gate's test pin low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# A frame word offset is the 16-bit byte offset shifted right by 3, so it fills bits 12:0. Bit
# 13 names the word's context, and bits 15:14 are zero on the port.
[[allow]]
what = "constant_output"
names = ["ot_offset[14]", "ot_offset[15]"]
reason = "frame word offsets are byte offsets shifted right by 3 and bit 13 names the context, so bits 15:14 are zero"

