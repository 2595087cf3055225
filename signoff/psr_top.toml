# Top level sign-off
include = "signoff/psr_top.limits.toml"
design = "designs/psr_top.json"

# The strip holds four lanes and is read flat, so every tool gets three times its time-out.
patience = 3

[vars]
lane = "build/psr_lane"

[files]
synth = "build/psr_top/1_synth.v"
odb = "build/psr_top/6_final.odb"
gds = "build/psr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_top/shift.sdc"]

# The stores were placed and routed with the flow's copy of their abstract, which has no
# Metal4 obstruction; a routing obstruction in the floorplan stands in for it.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/psr_top/RM_IHPSG13_1P_512x64_c2_bm_bist_route.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the lane partition, four instances of one abstract
[[macro]]
name = "psr_lane"
lef = "$lane/psr_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/psr_lane_slow.lib", typical = "$lane/psr_lane_typ.lib", fast = "$lane/psr_lane_fast.lib" }

# Scan ports in functional mode are timed like the ingress and egress ports, the management
# clock's chain like the control port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan flops are swapped in at the floorplan and the top's own chains are stitched after
# global placement, so the netlist is compared with the RTL with the chains idle.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are added by the flow after synthesis"

# A frame word offset is the 16-bit byte offset shifted right by 3, so the top three bits of
# the egress offset are zero, as the interface specification gives.
[[allow]]
what = "constant_output"
names = ["eg_offset[13]", "eg_offset[14]", "eg_offset[15]"]
reason = "frame word offsets are byte offsets shifted right by 3, so bits 15:13 are zero"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and passes a two-flop synchronizer in its own domain, assertion and release alike"


# control port handshake
[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "request level of the four-phase handshake from mgmt_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n", "core_ack", "core_busy"]
reason = "core reset state, acknowledge and busy levels from core_clk into mgmt_clk"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data"]
reason = "held by the management side from the request until the acknowledge, and taken by the core once it has seen the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_err", "core_rdata"]
reason = "held by the core side until the request falls, and taken by the management side once it has seen the synchronized acknowledge"

# unused state codes
[[coverage.exclude]]
module = "psr_top_session"
text = ["default: begin"]
reason = "the session register is reset to STOPPED and moves only between its three codes, so no input leads to 2'b11"

[[coverage.exclude]]
module = "psr_top_control_core"
text = ["default: begin"]
reason = "the access state register is reset to IDLE and moves only between its six codes, so no input leads to 3'd6 or 3'd7"

[[coverage.exclude]]
module = "psr_top_control_mgmt"
text = ["default: begin"]
reason = "the management state register is reset to IDLE and moves only between its three codes, so no input leads to 2'b11"

