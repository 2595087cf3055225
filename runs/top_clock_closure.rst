Top timing closure: the clock between the levels
================================================

Top-6 (before its ECO) failed hold on 1,095 endpoints by up to 0.329 ns at the
slow corner and setup by 1.351 ns, and the project's own port-arrival check put
lane 3's port registers 0.531 ns ahead of the registers facing them. Runs top-7
and top-8 rebuilt the top's clock from the placement on, with the same netlist
and lane-4's views. Top-9 is the same flow with a corrected wire model, run by
``make`` in a fresh clone.

The clock between the levels
----------------------------

Read on top-6's extracted wires (slow corner), the tree builder had clocked the
lanes' pins at 1.65, 2.06, 2.39 and 1.83 ns, through up to nine of its own delay
buffers, and the top's registers at 5.17 ns on average behind chains of up to
28 ``sg13g2_buf_16``. A lane's view adds 2.14 to 2.49 ns from its pin to its
registers, so the lanes' registers were clocked at 3.8 to 4.9 ns and the top's
about 1.1 ns after them::

    clock core_clk (rise edge)
      1.8642 ^ u_lane1/core_clk (psr_lane)
      4.6938 v u_lane1/ot_tag[10] (psr_lane)
      5.3612 ^ u_collector.g_lane[1].u_buffer.g_entry[5].stored[106]$_DFF_P_/CLK
     -0.3291   slack (VIOLATED)

The lanes now leave the tree. Before the tree builder runs, their clock pins
are disconnected, and after it, two trunks of ``sg13g2_buf_16`` (one every
200 um along the service channel) feed them from the port, one tap a lane. A
hook then delays the nearer lanes' taps to the latest lane and the root of the
top's tree until the mean arrival at the top's registers equals the lanes' pin
arrival plus the midpoint of their views' clock tree paths. It repeats the
balance on the global route's wires and on the extracted wires in the ECO.

============================== ============ ========================================
balance (ns, slow / fast)      top          lanes 0 to 3
============================== ============ ========================================
top-6, extracted, slow         5.17         3.97 4.38 4.71 4.15 (pin + 2.32)
top-8, after the tree          3.866/1.878  3.835 3.828 3.863 3.824 / 1.814 1.751 1.777 1.830
top-8, global route            4.051/1.956  4.062 4.062 4.080 4.090 / 1.893 1.845 1.858 1.912
top-7, extracted (ECO)         4.238/1.910  4.274 4.200 4.237 4.230 / 1.934 1.893 1.913 1.919
============================== ============ ========================================

The top's registers are now clocked 1.3 ns earlier than in top-6. Hold before
the ECO went from -0.329 ns on 1,095 endpoints (top-6) to -0.217 ns (top-7) and
-0.106 ns (top-8) on a few dozen, and the ECO added 139 hold buffers in top-7
against 551 in top-6. In top-7's ECO the balance raised the whole clock by
0.2 ns in small steps, because each step overshot the tolerance; top-8 adds
buffers only for a shortfall of at least half a step.

Other causes
------------

- Two ``sg13g2_buf_1`` wire repeaters on top-6's worst path drove 96 and 152 fF
  once extracted (1.5 ns). The top now keeps ``sg13g2_buf_1`` out of repair and
  swaps the placement's 2,850 copies for ``sg13g2_buf_2`` before the tree.
- The west store's BIST tie cells had been placed beyond the east store (450 um
  away, slew 1.29 ns). They are now put at their pins after the tree (286 cells).
- Fourteen lane-edge diodes had ended on one repair buffer's net (fanout 29).
  The diodes are now placed again after repair at the global route.

Setup into the egress registers
-------------------------------

Every remaining setup miss ends on an egress register. The paths run from a
lane buffer's count or read pointer through the round-robin lane choice
(about 2.3 ns), the fan-out of the grant to 114 multiplexers (about 2.6 ns) and
the 8-entry and 4-lane multiplexers to the south edge, about 9 ns at the slow
corner. Two changes were made for them: the egress gate is clocked later than
the mean on purpose (0.7 ns in top-8, 1.3 ns in top-9), and the top's wire
model was corrected.

The global route had read these paths up to 1.4 ns better than extraction. The
platform gives Metal5 0.086 fF/um, while a least-squares fit of top-7's
extracted net capacitance (nominal rules) to each routed net's length on each
layer, over 13,432 nets longer than 50 um, gives:

======== ================ ============
layer    platform (fF/um) fit (fF/um)
======== ================ ============
Metal2   0.169            0.159
Metal3   0.183            0.166
Metal4   0.166            0.184
Metal5   0.086            0.181
======== ================ ============

Long nets run 40% of their length on Metal5. With the fitted values the global
route's estimate of top-7's path to ``eg_data[7]`` arrived at 12.804 ns against
12.814 ns extracted (12.111 ns with the platform's values), so the data paths
now agree, and the remaining difference sat in the clock (the egress gate 0.37 ns
later in the estimate). Detailed routes were 15% shorter than global routes on
nets over 200 um.

Results
-------

See the run table in this folder for the dates and commits.

========================== ========== ========== ========== ==========
figure                     top-6      top-7      top-8      top-9
========================== ========== ========== ========== ==========
tree, before repair (ns)   -0.663     -0.184     -0.034     -0.034
hold buffers at the tree   760        934        1,034      1,284
global route, repaired     -0.032     -0.558     0.000      -1.168
hold, global route (ns)    --         -0.178     -0.093     -4.845
router violations          0          0          0          0
extracted, before ECO (ns) -1.351     -2.329     -1.340     -1.318
hold before ECO (ns)       -0.329     -0.217     -0.106     -1.630
ECO hold buffers           551        139        108        479
ECO nets routed again      1,313      545        725        1,894
after ECO (ns)             --         -1.711     -0.875     --
hold after ECO (ns)        --         0.000      -0.035     --
========================== ========== ========== ========== ==========

Top-7 ran the clock feed and balance without the egress skew and without the
ECO's repair of slew on extracted wires; its worst path ran through a net of
272 um between its pins that the router took round the west store's pins
(0.47 pF). Top-8's ECO also ran with the ECO's input buffering and the fitted
wire capacitance (for the new nets' estimates only), which were added to the
working tree while its routing ran; its final stage ran at ff619ff. The top's
clock balance after its ECO read 4.157 ns for the top's registers against 4.083
to 4.133 ns for the lanes' at the slow corner, and 1.855 against 1.850 to
1.872 ns at the fast corner.

Top-9 ran ff619ff by ``make top`` in the clean clone: the fitted wire
capacitance for the whole flow and the egress registers 1.3 ns late. Its global
route agreed with extraction within 0.15 ns (-1.168 against -1.318 ns), but after
repair at the global route one clock net of lane 2's buffer, from a leaf buffer
east of the stores to a split buffer west of them (pins less than 500 um apart),
read 1.14 pF, and its registers missed hold by 4.8 ns. The detailed router then
routed that net 6.9 mm long and the read pointer of lane 0's buffer 3.2 mm
(3 pins within 400 um). Its ECO added 479 hold buffers, routed 1,894 nets again
and was stopped in its detailed route at about 220 violations. The flow went back
to top-8's settings (781e2fc). Sign-off of top-8 also showed that the egress
registers, as port registers, may be clocked at most 0.5 ns from the mean, so
the skew cannot grow further.

Sign-off of top-8 (``signoff run signoff/psr_top.toml --record -j 6``): routing,
DRC, LVS, antenna, the electrical limits and clock-pin slew pass; setup
-0.875 ns on 49 egress registers, hold -0.035 ns on 29 scan data inputs inside
the collector, and the egress registers' skew (0.74 ns against 0.5) are open and
listed.

Still open
----------

- The collector's paths into the egress registers are about 9 ns long by
  structure. A pipeline stage ahead of the egress registers (the grant taken one
  cycle earlier) is the fix that the paths call for; it changes the RTL after the
  freeze and was not made in this run series.
- Nets between the stores' pins and the columns beside the stores were routed
  far round in top-7 and top-9 (0.47 pF, 6.9 mm and 3.2 mm). The cause in the
  routing resources beside the west store's pins was not found.
- With the fitted wire figures, repair sees the long paths as they are, but top-9
  did not show whether they help, since its clock net failure dominated it.
