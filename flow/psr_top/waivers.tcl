# Top floorplan check waivers

# Let the region start below the window at the floorplan, because the outline was frozen with
# the RTL at 50.8% of the region's rows and the collector's lane buffers now hold 7 words instead
# of 8, which takes the figure to 49.2%. The outline, the lanes' places and the gaps between them
# are fixed, so the region cannot shrink to match.
set waivers [dict create utilization "outline frozen at 50.8% with the RTL; the collector's 7-word lane buffers took the cells to 49.2%"]
