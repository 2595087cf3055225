# Top floorplan check waivers

# Let the region start below the window at the floorplan, because the outline was frozen with
# the RTL at 50.8% of the region's rows, and the collector changes made after the freeze to
# close timing have moved the figure since (54.5% with head registers beside all eight entries,
# 49.9% with the head register holding one of them and its selects registered).
set waivers [dict create utilization "outline frozen at 50.8% with the RTL; the collector changes after the freeze took the cells to 49.9%"]
