Top placement: routed-wire timing across the replacement stores
===============================================================

The placed top meets setup on placement wires and its trial global route has no
overflow, but with the global router's wires (``estimate_parasitics
-global_routing``) the slow corner fell to -5.835 ns on paths from the
collector's lane buffers to ``eg_*`` and to the control read data
(*Top placement: global route congestion*, section Still open). The runs below
are ``make top-floorplan``, ``make top-place`` and ``make top-route-trial`` in
build folders of their own, on the synthesis netlist of commit 2dcdd4d and the
placed lane's views. The first ones were made with the stages of commit 7722b86,
the last three with those of a1464a1, whose placement holds slews to 0.5 ns,
and with the placement's setup repair that takes out buffer chains, as edited
after that commit.

Cause
-----

The two stores stand back to back across the middle of the region, from
y = 234.36 to 1018.84 um. Their abstract obstructs Metal1 to Metal3 and, over
the supply rows, Metal4 across the whole macro, and the global router then
leaves almost no Metal5 over them either: 0 to 5 horizontal tracks to a 7.2 um
tile (2,097 of the congested tiles there have none), against 21 to 22 beside
them. Global placement does not see this. It puts the collector's lane merge and
the control read mux beside the stores at mid-height, so that 233 nets have all
their pins beside the stores and pins on both sides, and the router took them
round the stores' ends. On the worst path an ``a21oi_1`` at (3504, 722) um drives
one gate at (3000, 718) um through 0.423 pF::

   1    0.423    3.631    8.886 ^ _19498_/Y (sg13g2_a21oi_1)
   1    0.075    3.581   12.468 v _19524_/Y (sg13g2_a21oi_1)
                           -5.835   slack (VIOLATED)

Three checks on that placement separate the causes:

- The stores' supply via stacks are not the obstacle. With all 1,360 Metal4 to
  TopMetal1 stacks over the stores removed, the router gained 1,926 of 391,813
  Metal5 resource units and the slack read -8.455 ns.
- The Metal4 obstruction in the abstract is. Without it the router had 469,966
  Metal5 units, 8 instead of 5,715 Metal5 overflows after its first pass, and the
  slack read -0.633 ns after a 13 s route. One Metal4 rectangle over the whole
  macro blocked Metal5 as before (-4.903 ns).
- The same Metal4 blockage given as a routing obstruction of the floorplan, with
  the abstract's left out, kept Metal5 open: -0.627 ns, no overflow, 16 s.

Fix
---

The floorplan stage writes a run-time copy of the store's abstract without its
Metal4 obstruction into the build folder, every stage reads the stores through
it, and the floorplan puts a Metal4 routing obstruction over each store once the
grid's vias to the stores' Metal4 pins are in. Metal4 over the stores stays
closed to the routers, and Metal5 is open to both, as the kit's abstract allows.

=========================== ========= ========= ======== =========== ======== ========
run                         WNS (ns)  TNS (ns)  overflow wire (um)   route    cells
=========================== ========= ========= ======== =========== ======== ========
7722b86 stages, committed   -5.835    -201.4    0        3,328,992   62 s     24,888
a1464a1 stages, committed   -3.634    -58.3     0        3,546,201   57 s     27,549
a1464a1 stages, fix         -0.387    -2.7      0        2,890,389   16 s     27,515
=========================== ========= ========= ======== =========== ======== ========

Both runs with the a1464a1 stages passed the floorplan targets (18 of 18, 52.0%
at the floorplan), and the fix passed the early sign-off checks (lock,
exceptions, constrained, sdc). With the fix five egress registers still fail::

   eg_data[50]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    7.87    8.26   -0.39 (VIOLATED)
   eg_data[36]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    7.88    8.19   -0.31 (VIOLATED)
   eg_eop$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)         7.89    8.19   -0.30 (VIOLATED)

The worst runs from lane 3's read pointer through its head mux at x = 3646 um,
across the stores on Metal5 to the merge gate on the west side (x = 2872 um), and
back to the egress register at x = 3198 um, y = 30 um: two buffered wires of
about 0.8 and 0.6 mm.

Other fixes tried
-----------------

Each was judged at the trial route. All but the last ran without the fix above:

=============================== ========= ========= ======== =========== ======== ========
run                             WNS (ns)  TNS (ns)  overflow wire (um)   route    cells
=============================== ========= ========= ======== =========== ======== ========
stores 170 um further north     -5.910    -657.9    383      3,509,575   525 s    24,828
cones pre-placed, compact       -7.502    -136.1    5,975    4,350,621   1,780 s  24,893
cones pre-placed, spread        -1.364    -39.6     232      4,208,580   466 s    28,260
fix and egress cone pre-placed  -0.554    -2.7      0        3,217,672   30 s     28,277
=============================== ========= ========= ======== =========== ======== ========

- Moving the stores north left 196 nets beside them and crowded the north band.
- Fences for each side's lane buffers, and regions for the egress and control
  read cones, made global placement diverge (GPL-0307, or no convergence after
  2,600 iterations). The placer counted the service channel's soft blockages
  (103,040 um2) as fixed area inside every region.
- Pre-placing the egress registers with their input cone (884 cells, up to the
  lane buffers' own read muxes) in the south band, and the control read
  registers with theirs (763 cells) in the north band, as FIRM cells with room
  to be resized, took the control read data off the failing paths. The egress
  paths improved only with the cones spread over 680 um, and as the wall stayed,
  repair added 3,370 cells and the route still overflowed.
- With the fix in, pre-placing the egress cone only lengthened the wires
  (-0.554 ns).
- The other global router (``global_route -use_cugr``) read -1.571 ns on the
  committed placement, with 10,767 wire overflows.

Still open
----------

- The target is -0.3 ns; the fix leaves -0.387 ns on five egress paths, which
  the repair on the global route's wires in the routing stage has to take.
- Detailed routing over the stores was not run, so the Metal5 wires over the
  stores and the Metal4 obstruction are unchecked for DRC and for the detailed
  router's time. The grid's via stacks over the stores still take part of Metal5.
- The lane's SRAMs have the same Metal4 obstruction under its Metal5 straps; the
  lane was not tried with a routing abstract.
- Hold, the shift mode and the routed lane's views were not run.
