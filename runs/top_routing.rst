Top: first routing
==================

The top of the frozen RTL went through its clock tree, routing and final stage
on the routed lane's views (lane-3), with 8 threads, in ``build/psr_top``
(run top-3). The clock tree and placement ran from ``make top`` at f631659; the
global route, detailed route and final stage were run stage by stage with the
scripts of 2ab874d and 3ffe325, as described below.

=================================== ========== ========== ========= ==========
stage                               WNS (ns)   TNS (ns)   hold (ns) area (um2)
=================================== ========== ========== ========= ==========
floorplan (region at 50.8%)         --         --         --        461,772
placement                           0.000      0.000      --        534,923
clock tree, repaired                0.000      0.000      -0.016    661,991
global route estimate               -0.657     -10.328    -0.239    680,378
global route, setup repaired        0.000      0.000      -0.239    683,180
=================================== ========== ========== ========= ==========

The global route had no overflow (41.3% of the capacity used, 3.58 m of wire) and
took 102 s. The clock tree has 2,740 buffers, and the tree builder put 173 delay
buffers ahead of the top's registers to balance them against the lanes' clock
pins, whose views carry 2.52 ns of insertion at the slow corner.

Hold at the global route
------------------------

The first top run repaired hold at the global route like the lane. It found
1,365 endpoints, most of them scan shift paths between registers on different
branches of the collector's gated clocks, and had not finished after 35 minutes.
A stack sample showed each hold buffer waiting for an incremental global route of
its nets (``RepairHold::makeHoldDelay`` into ``GlobalRouter::updateDirtyRoutes``).
The top now leaves hold to its ECO, which times on extracted wires with no global
route between buffers.

Detailed routing
----------------

The detailed route fell from 15,117 violations to about 200 in its first passes
and then stayed there (231, 215, 207, 194 and 492 in passes 14 to 18). The
sign-off run of top-3 shows what they are: 399 Metal5 shorts and 14 Metal5
spacing faults with VDD, all over the two stores. The stores' abstract without
its Metal4 obstruction lets Metal5 wires over the stores, where the grid's via
stacks from the stores' Metal4 pins to TopMetal1 stand every 11 um, and the
router cannot clear them. The stores stand rotated (R270 and R90), and 132 pins
of each also lie off the routing grid (DRT-0418). The top's detailed route now
stops after 10 passes. The next floorplan has to keep Metal5 off the via stacks,
for example with Metal5 routing obstructions along each stack column, so that the
channels between them stay open.

This run (top-3) took the detailed route's database after its 10 passes, with
414 violations left, and went on to the final stage without the antenna rounds
and without the ECO, to leave time for its sign-off run. Detailed routing took
1,023 s.

================================ ========== ========== ========= ==========
final stage, extracted wires     WNS (ns)   TNS (ns)   hold (ns) area (um2)
================================ ========== ========== ========= ==========
top-3                            -1.347     -37.028    -0.313    --
================================ ========== ========== ========= ==========

The worst setup paths run from the collector's lane buffers (``read_pointer``)
to ``eg_data``, across the region between its east and west halves, as at the
trial route. Check_antennas found 19 nets over the rule. The top's own ECO, which
repairs hold and sizes the setup paths on extracted wires, is the next step.

ECO trial on top-3
------------------

The top's ECO (flow of 3ffe325) ran afterwards on a copy of top-3's routed
database in ``build/top4``, followed by the final stage. It upsized 147 cells,
added 293 hold buffers and rerouted 4,076 nets in 1,616 s, and one antenna round
took the 55 nets that the reroute broke down to 4. On the flow's own extraction,
which gave exactly the sign-off figures for lane-3 and top-3:

================================ ========== ========== ========= =============
extracted wires, slow/fast       WNS (ns)   TNS (ns)   hold (ns) antenna nets
================================ ========== ========== ========= =============
top-3, no ECO                    -1.347     -37.028    -0.313    19
top-3 with its ECO               -0.557     -3.705     -0.034    4
================================ ========== ========== ========= =============

No sign-off run was made of this layout, and its routing still holds the faults
over the stores, which the ECO does not touch.
