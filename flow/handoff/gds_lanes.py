# Lane instances in the top's GDS
#
# klayout -zz -r flow/handoff/gds_lanes.py -rd top_gds=... -rd lane_gds=...

import sys

import pya


# Print the reason and exit with 1, because KLayout ends with 0 on sys.exit with a message
def fail(text):
    print(f"gds: FAIL, {text}", flush=True)
    sys.exit(1)


# read both streams
top_layout = pya.Layout()
top_layout.read(top_gds)
lane_layout = pya.Layout()
lane_layout.read(lane_gds)
print(f"gds: read {top_gds} and {lane_gds}")

# find the two top cells
top = top_layout.cell("psr_top")
if top is None or top_layout.top_cell().name != "psr_top":
    fail(f"the top cell of {top_gds} is not psr_top")
if lane_layout.top_cell().name != "psr_lane":
    fail(f"the top cell of {lane_gds} is not psr_lane")
merged = top_layout.cell("psr_lane")
own = lane_layout.top_cell()
if merged is None:
    fail(f"{top_gds} holds no psr_lane")

# Count the placed lanes, an array counting each of its members
placed = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == merged.cell_index())
if placed != 4:
    fail(f"psr_top places psr_lane {placed} times, not 4")

# Compare the merged lane with the lane's own stream
differences = []
if merged.dbbox() != own.dbbox():
    differences.append(f"outline {merged.dbbox()} against {own.dbbox()}")
if merged.child_instances() != own.child_instances():
    differences.append(f"{merged.child_instances()} instances against {own.child_instances()}")
for index in lane_layout.layer_indexes():
    info = lane_layout.get_info(index)
    merged_index = top_layout.find_layer(info)
    merged_shapes = 0 if merged_index is None else merged.shapes(merged_index).size()
    if merged_shapes != own.shapes(index).size():
        differences.append(f"{merged_shapes} shapes on {info} against {own.shapes(index).size()}")
if differences:
    fail(f"psr_lane in {top_gds} differs from {lane_gds}: {'; '.join(differences[:5])}")
print(f"gds: psr_top places psr_lane 4 times, equal to {lane_gds} "
      f"({own.child_instances()} instances, outline {own.dbbox()})")
