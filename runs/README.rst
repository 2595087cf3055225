Runs
====

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V,
-40 C), with scan flops, clock gates, 5% derates and 250 ps setup uncertainty.
Runs up to lane-2 and top-2 stopped at placement with a trial global route, on
ideal clocks and before hold repair. From lane-3 on the flow runs to GDS and the
figures are on extracted wires. Area is standard-cell area, fillers aside. The
commit is the one whose content the run used.

======== ============ ========= ===== ============= ======== ========= ========= ========== ========== ==========
run      date (UTC)   commit    level stage reached WNS (ns) TNS (ns)  hold (ns) overflow   DRC        area (um2)
======== ============ ========= ===== ============= ======== ========= ========= ========== ========== ==========
lane-1   12-25 07:25  6b4fd6e   lane  placement     -2.001   -45.545   -0.019    0          --         730,750
top-1    12-25 07:47  6b4fd6e   top   placement     -0.029   -0.102    -0.043    105,386    --         491,561
lane-t1  12-25 08:30  01284bf   lane  placement     -0.143   -1.580    --        --         --         --
lane-t2  12-25 08:55  2a8c9c8   lane  placement     -0.138   -3.396    --        --         --         --
lane-2   12-25 09:23  2dcdd4d   lane  placement     -0.098   -1.127    -0.031    0          --         734,362
top-2    12-25 09:28  2dcdd4d   top   placement     0.000    0.000     -0.059    0          --         491,129
lane-r1  12-25 11:25  a1464a1   lane  final         -1.047   -114.645  0.000     0          clean      --
lane-3   12-25 12:49  f631659   lane  GDS           0.000    0.000     0.000     0          clean      910,767
top-3    12-25 14:28  3ffe325   top   GDS           -1.347   -37.028   -0.313    0          21         683,593
lane-4   12-25 18:09  499ea8c   lane  GDS           0.000    0.000     0.000     0          clean      912,763
lane-c1  12-25 17:03  8489ff2   lane  GDS           0.000    0.000     0.000     0          clean      910,767
top-c1   12-25 18:36  8489ff2   top   GDS           -0.429   -4.542    -0.040    0          13         695,002
top-5    12-25 17:09  b75870d   top   ECO           -1.001   -21.886   -0.313    0          --         682,185
top-6    12-25 19:28  499ea8c   top   GDS           -1.351   -20.287   -0.329    0          clean      689,050
lane-c2  12-25 22:15  dcc3974   lane  GDS           0.000    0.000     0.000     0          --         912,763
top-7    12-25 22:15  7241bb0   top   ECO           -1.711   -47.814   0.000     0          --         --
top-8    12-25 23:30  7241bb0   top   GDS           -0.875   -15.377   -0.035    0          clean      700,200
top-9    12-26 00:21  ff619ff   top   ECO           -1.318   -31.779   -1.630    0          --         --
top-10   12-26 01:37  781e2fc   top   GDS           -0.875   -15.377   -0.035    0          --         --
top-11   12-26 04:14  db20fc4   top   global route  0.000    0.000     0.000     2          --         686,794
top-11b  12-26 04:58  a60d44a   top   global route  0.000    0.000     -0.059    0          --         693,315
lane-5   12-26 04:45  162c246   lane  GDS           -0.014   -0.025    0.000     0          --         --
top-12   12-26 05:40  a60d44a   top   ECO           -0.689   -3.083    -0.053    0          --         694,543
top-13   12-26 06:49  86d1b71   top   clock tree    -0.932   -100.973  0.000     --         --         747,223
top-14   12-26 07:08  cb97390   top   global route  -0.348   -0.613    0.000     --         --         730,281
top-15   12-26 07:27  48742fa   top   global route  0.000    0.000     0.000     --         --         749,331
top-16   12-26 09:05  23f7f87   top   global route  0.000    0.000     0.000     --         --         698,007
top-17   12-26 10:06  2f0922f   top   global route  -1.278   -28.637   -0.207    0          --         704,419
top-18   12-26 10:29  d072432   top   ECO           -0.679   -5.688    0.000     0          clean      669,073
top-19   12-26 11:12  82f7f93   top   global route  0.000    0.000     -0.171    GRT-0115   --         665,932
top-20a  12-26 12:04  0ed2e70   top   ECO           0.000    0.000     -0.076    0          --         665,462
top-20b  12-26 12:04  0ed2e70   top   detail route  0.000    0.000     -0.009    0          --         665,683
top-20c  12-26 13:19  f8220d8   top   ECO           --       --        --        0          --         --
top-20d  12-26 13:40  14d218d   top   final         -0.357   -2.177    0.000     0          clean      665,462
top-20e  12-26 13:52  1151956   top   final         0.000    0.000     0.000     0          clean      665,462
lane-c3  12-26 14:21  0bcdf35   lane  GDS           0.013    0.000     0.052     0          clean      912,763
top-21   12-26 14:21  0bcdf35   top   GDS           0.041    0.000     0.067     0          clean      670,557
lane-d1  12-26 17:47  e6696db   lane  GDS           0.013    0.000     0.052     0          clean      912,763
top-22   12-26 18:02  9a32a90   top   final         -0.037   -0.070    0.000     0          --         642,893
top-23   12-26 19:05  9a32a90   top   GDS           0.099    0.000     0.070     0          --         650,212
lane-c4  12-26 19:16  9a32a90   lane  GDS           0.013    0.000     0.052     0          clean      912,763
top-24   12-26 19:16  9a32a90   top   GDS           0.099    0.000     0.070     0          clean      650,212
top-25   12-26 20:03  41b66ae   top   GDS           0.110    0.000     0.042     0          --         639,603
lane-c5  12-26 21:10  41b66ae   lane  GDS           0.013    0.000     0.052     0          clean      912,763
top-26   12-26 21:10  41b66ae   top   GDS           0.110    0.000     0.042     0          clean      639,603
top-27   12-27 00:00  e214072   top   final         -0.361   -1.434    -0.014    0          --         639,830
top-28   12-27 01:04  e214072   top   GDS           --       --        --        0          --         --
top-29   12-27 01:41  e214072   top   GDS           0.094    0.000     0.039     0          --         --
lane-c6  12-27 02:23  e214072   lane  GDS           0.013    0.000     0.052     0          clean      912,763
top-30   12-27 02:23  e214072   top   GDS           0.117    0.000     0.045     0          clean      641,250
lane-c7  12-27 08:00  efade61   lane  GDS           -0.094   -0.094    0.038     0          --         --
lane-c8  12-27 09:16  4768230   lane  GDS           0.053    0.000     0.038     0          clean      916,736
top-31   12-27 09:16  4768230   top   GDS           0.106    0.000     0.070     0          clean      644,498
top-32   12-27 11:24  c32ee6e   top   GDS           0.106    0.000     0.070     0          clean      644,513
lane-c9  12-27 13:13  e2184e9   lane  GDS           0.053    0.000     0.038     0          clean      916,736
top-33   12-27 13:13  e2184e9   top   GDS           0.053    0.000     0.055     0          clean      642,060
top-33t  12-27 15:50  8a49cc0   top   final         0.000    0.000     0.000     0          --         --
lane-c10 12-27 15:49  8a49cc0   lane  GDS           0.053    0.000     0.038     0          clean      916,736
top-34   12-27 15:49  8a49cc0   top   GDS           0.055    0.000     0.055     0          clean      642,065
top-35a  12-27 23:58  d53cb88   top   GDS           0.000    0.000     0.000     0          --         615,989
top-35b  12-28 00:00  d53cb88   top   GDS           -0.086   -0.095    0.000     0          --         627,308
lane-c11 12-28 02:29  daf9364   lane  GDS           0.053    0.000     0.038     0          clean      916,736
top-36   12-28 02:29  daf9364   top   ECO           0.000    0.000     -0.042    0          --         --
top-36e  12-28 04:40  f4054ab   top   GDS           0.015    0.000     0.068     0          clean      633,950
lane-c12 12-28 05:26  11fbc7b   lane  GDS           0.053    0.000     0.038     0          clean      916,736
top-37   12-28 05:26  11fbc7b   top   GDS           0.015    0.000     0.068     0          clean      633,950
lane-c13 12-28 22:15  3ad8ba6   lane  GDS           -0.563   -9.907    0.030     0          clean      927,550
top-38   12-28 22:15  3ad8ba6   top   GDS           0.000    0.000     0.000     0          --         --
lane-c14 12-29 03:12  911dd22   lane  GDS           -0.022   -0.034    0.031     0          clean      921,940
top-39   12-29 03:40  911dd22   top   global route  -0.733   -36.143   -0.202    --         --         --
lane-c15 12-29 05:09  c1a93c5   lane  GDS           0.125    0.000     0.031     0          clean      921,720
top-40   12-29 05:38  c1a93c5   top   GDS           0.030    0.000     0.063     0          clean      627,110
top-41   12-29 08:25  f518fb7   top   GDS           0.031    0.000     0.063     0          clean      627,120
lane-c16 12-29 16:12  f3363a2   lane  GDS           0.030    0.000     0.031     0          clean      922,690
top-42   12-29 16:12  f3363a2   top   GDS           -0.056   -0.102    0.067     0          clean      631,650
lane-c17 12-30 00:42  14769e6   lane  GDS           0.030    0.000     0.031     0          clean      922,690
top-43   12-30 02:46  14769e6   top   detail route  0.000    0.000     -0.051    0          --         610,076
top-44   12-30 05:27  fdda255   top   GDS           0.428    0.000     0.068     0          --         --
lane-c18 12-30 20:58  1ec02ad   lane  GDS           0.030    0.000     0.031     0          clean      922,686
top-45   12-30 22:22  1ec02ad   top   GDS           0.431    0.000     0.069     0          clean      625,068
lane-c19 12-31 03:31  d14e10e   lane  GDS           0.044    0.000     0.069     0          clean      915,690
top-46   12-31 05:23  a96f4ec   top   GDS           0.562    0.000     0.040     0          clean      613,006
lane-c20 12-31 22:28  7e437b6   lane  GDS           0.044    0.000     0.069     0          clean      915,690
top-t10  12-31 22:45  0719488   top   placement     --       --        --        --         --         --
top-t9   12-31 23:09  trial     top   placement     --       --        --        --         --         --
top-47   01-01 00:00  642c838   top   GDS           0.274    0.000     0.056     0          clean      662,782
======== ============ ========= ===== ============= ======== ========= ========= ========== ========== ==========

Notes on the table:

- lane-1 and top-1 ran the flow scripts before they were committed as 6b4fd6e,
  on the RTL of 79e4f77 and 721f9c1. lane-1 used the first port budgets.
- lane-t1 and lane-t2 are flow runs under ``build/rtl_timing/`` with the new
  lane budgets and without the second repair pass; lane-t1 is the RTL before the
  front's timing changes.
- top-1's overflow is with global-route adjustments of 0.65, 0.5, 0.15 and 0.15;
  top-2's with 0.3 on Metal2 to Metal5 (100,300 for the old floorplan).
- top-2's slack with the trial route's wire estimate is -5.835 ns
  (*Top placement: global route congestion*, section Still open); lane-2's is
  -0.529 ns.
- lane-r1 is the first routed lane, on the RTL of 2dcdd4d and the flow of
  a1464a1 before its repair settings (*Lane: first routing and the repair
  settings*). Its DRC is that of a ``signoff run`` on it.
- lane-3 is the lane of the frozen RTL, ``make lane`` with 8 threads; its DRC and
  the other checks are those of its whole sign-off run below. A clean clone of
  f631659 reproduced its figures exactly through the global route.
- top-3 is the top of the frozen RTL on lane-3's views. ``make top`` at f631659
  ran its floorplan, placement and clock tree; the global route ran with the
  scripts of 2ab874d and the detailed route with those of 3ffe325, outside make.
  It took the detailed route's database after 10 passes (413 router violations),
  without the antenna rounds and without the ECO, to leave time for its sign-off
  run (*Top: first routing*). Its DRC column counts the sign-off deck's markers.
- lane-4 is lane-3's netlist with the lane's three open items closed in the flow,
  run with 4 threads in passes (*Lane: closing the three open items*); its DRC
  and the other checks are those of its sign-off run below.
- lane-c1 and top-c1 are ``make signoff NUM_THREADS=8`` in a fresh clone of
  8489ff2 with an empty build folder. lane-c1 repeated lane-3's figures exactly.
  top-c1 is top-3's flow with its ECO and antenna rounds run by make; its DRC
  column counts the sign-off deck's markers (Metal5 over the stores, as top-3).
- top-5 ran the new store grid and clock gate balance on lane-3's views with 4
  threads and was stopped in its ECO; its figures are those before the ECO.
- top-6 ran on lane-4's views with 8 threads. Its ECO was stopped in its
  detailed route (782 violations in the twelfth pass), so its figures and sign-off are those
  of the routed database before the ECO, taken through the final stage as
  ``build/top6n`` and copied to ``build/psr_top`` (*Top: the stores' Metal5
  tracks, clock gates and the second routing*).
- lane-c2 is ``make lane`` in a fresh clone of dcc3974 with an empty build folder,
  4 threads as the Makefile now pins for the lane. Its netlist, LEF and Liberty
  views are identical to lane-4's, byte for byte.
- top-7, top-8 and top-9 are the runs of *Top timing closure: the clock between
  the levels*, all on lane-4's views at 8 threads and on the same netlist.
  top-7 ran the working tree that became 7241bb0 before the egress skew, the
  balance's step rule and the ECO's slew repair were added; its figures are
  after its ECO. top-8 ran 7241bb0 to its routed database; its ECO also read
  the input buffering and fitted wire figures of ff619ff, and its final stage
  ran at ff619ff. top-9 is ``make top`` of ff619ff in the clean clone, stopped in
  its ECO; its figures are those before the ECO. top-10 is ``make top`` of 781e2fc in the same
  clone: it repeated top-8's figures at every stage, the ECO's and the final
  slack included (top-8's ECO had read the fitted wire figures for its new nets
  only, which made no difference).
- top-11 to top-16 and lane-5 are the runs of *Top closure: the collector's grant
  and head registers*, all at 8 threads (the lane at 4) on lane-c2's views.
  Their figures are those of the last stage reached: top-11 and top-14 after
  the clock tree (top-11's global route failed with an overflow of 2, top-14 was
  stopped in its global route once top-15 was under way), top-11b at the global
  route before repair (run outside make, on top-11's tree, with the Metal4
  adjustment of a60d44a, stopped by ``DPL-0036`` in repair), top-12 on the
  extracted wires before its ECO (stopped by ``DPL-0036`` in the ECO), top-13
  after the tree's repair (stopped), top-15 and top-16 after the tree's repair (their global routes did not converge and were stopped) Area is the cell
  area of that stage, fillers aside. Top-15 is ``make top`` from top-14's
  placement (the same netlist and placement inputs), with the head gates' skew
  of 48742fa. lane-5 is the lane closed with the budget split in its functional
  constraints (the working tree of 162c246); its figures are after its final
  stage, and it is not used.
- top-17 to top-20b are the runs of *Clock trees, the head's selects and the
  router's layers*, at 8 threads on lane-c2's views, each from the database of
  an earlier run: top-17 and top-18 from top-16's placement, top-20a and top-20b
  from top-19's tree. top-17's figures are at its global route before repair
  (its reroute after the repair was stopped after 40 minutes); top-18's after
  its ECO on extracted wires, with its area after the global route's repair;
  top-19's after the global route's repair (run three times on the working
  tree that became df8fdce, 82f7f93; its last detailed route stopped with
  DRT-0352), its overflow column the router's warning that the last reroute
  ended congested; top-20a's on the extracted wires before its ECO, whose
  detailed route did not converge (100 to 240 violations up to its 58th
  iteration) and was stopped; top-20b's after the global route's repair,
  stopped in its detailed route. top-20c, top-20d and top-20e ran only the ECO
  and the final stage on top-20a's routed database: top-20c with the global
  route's layer adjustments in the ECO (stopped, the same 108 violations as
  top-20a after the first reroute), top-20d and top-20e with the figures after
  their final stage on extracted wires at the flow's corners; their DRC column
  is the ECO's router report. Area is after the global route's repair.
- lane-c3 and top-21 are ``make signoff RECORD=--record`` in a fresh clone of
  0bcdf35 with an empty build folder (14:21 to 17:10 UTC), the lane at 4
  threads and the top at 8. lane-c3's final DEF is byte for byte lane-c2's, and
  top-21's netlist and stage reports repeat top-19's synthesis and top-20e's
  ECO (555 nets rerouted, no violation). Their figures are those of their
  sign-off runs (SIGNOFF PASS at both levels); area is the sign-off's cell area.
- lane-d1 is ``make lane`` in a fresh clone of e6696db's working tree (one thread
  count, 8, for every level) with an empty build folder, 17:47 to 18:22 UTC. Its
  final DEF, LEF and Liberty views are byte for byte lane-c3's (built at 4
  threads), and its ``signoff run -j 6`` gave SIGNOFF PASS (29 checks, the
  figures of lane-c3); area is the sign-off's cell area.
- top-22 and top-23 are the runs of *Top: the project's own checks after
  sign-off*, at 8 threads on lane-c3's layout, from top-21's placement in copies of
  its build folder. top-22 ran an earlier form of 9a32a90's top flow (no store
  clock-pin exception, no sized gated roots; its first global route, with diodes
  given to diodes, was stopped and run again); its figures are the flow's after
  its final stage, and its sign-off run was stopped in DRC after its setup check
  had failed on the store read path. top-23 ran 9a32a90's top flow; its figures
  are those of a sign-off run without the bench, DRC and LVS checks, its area the
  sign-off's cell area. Area of top-22 is after the global route's repair.
- lane-c4 and top-24 are ``make signoff RECORD=--record`` in a fresh clone of
  9a32a90 with an empty build folder (19:16 to 21:40 UTC), every level at 8
  threads. lane-c4's final DEF is byte for byte lane-c3's, and top-24's stage
  reports repeat top-23's at every stage. Their figures are those of their sign-off
  runs (SIGNOFF PASS at both levels); area is the sign-off's cell area.
- lane-c5 and top-26 are ``make signoff RECORD=--record`` in a fresh clone of
  41b66ae with an empty build folder (21:10 to 23:32 UTC), every level at 8
  threads. lane-c5's final DEF is byte for byte lane-c4's, and top-26's stage
  reports repeat top-25's. Their figures are those of their sign-off runs
  (SIGNOFF PASS at both levels); area is the sign-off's cell area.
- top-27 to top-29 ran the top's flow in copies of top-26's build folder, on
  lane-c5, with a diode beside each store input in three forms (*Top: the
  project's own checks after sign-off*, section Antennas at the stores'
  inputs). top-29 ran the flow of e214072; top-27 and top-28 ran earlier,
  uncommitted forms of its global-route and detail-route steps, and the table
  gives them the commit that followed. top-27's figures
  are the flow's after its final stage, its area after the global route's
  repair. top-29's are those of a sign-off run of the layout and timing checks
  alone (no bench, DRC or LVS). top-28's sign-off run of those checks failed
  routing and parasitics on 116 open nets; its slack figures are not kept.
- lane-c6 and top-30 are ``make signoff RECORD=--record`` in a fresh clone of
  e214072 with an empty build folder (12-27 02:23 to 05:38 UTC), every level at 8
  threads. lane-c6's final DEF is byte for byte lane-c5's. Their figures are
  those of their sign-off runs (SIGNOFF PASS at both levels); area is the
  sign-off's cell area.
- lane-c7 is the lane of efade61 (the counter fix), ``make signoff
  RECORD=--record`` in a fresh clone with an empty build folder (12-27 08:00 UTC).
  Its figures are those of its sign-off run, which failed setup and one SRAM
  pin's slew and was stopped in its DRC check, together with the build, at
  09:15 (run record *Lane: overlap events lost in long runs of double drops*).
- lane-c8 and top-31 are the same clone's ``make signoff RECORD=--record`` at
  4768230 (12-27 09:16 to 11:23 UTC), which redid the lane from its ECO and the
  top from its floorplan. make was stopped at 11:23, in the top's own checks. Their
  figures are those of their sign-off runs: lane SIGNOFF PASS, top SIGNOFF FAIL
  on the clock-pin slew of one register (152.87 ps against 150). The own checks
  (``checks/run_all.sh``) went on to their end and all passed
  (``runs/own_checks_top31.txt``, and the flat timing's worst paths from the
  hand-off kit in ``runs/flat_timing_top31.txt``); the scan shift simulation, its broken-chain
  run and the four-state check were then run by hand in the clone
  (12:50 UTC, ``runs/clean_clone_signoff.txt``).
- top-32 is ``make signoff RECORD=--record`` at c32ee6e in a copy of that clone
  and its build folder (12-27 11:24 UTC; a first start at 811acce stopped in the
  top's ECO on a wrong net name). make redid the lane's ECO, which wrote its
  database byte for byte as at 4768230, so lane-c8 stands and its sign-off ran
  again (SIGNOFF PASS, the same figures), and the top from its ECO, which put a
  buffer beside the register whose clock pin failed in top-31. Its figures are
  those of its sign-off run: the clock check passed (111.4 ps) and the antenna
  check failed on one net that the ECO routed again (``net14831`` on Metal4 at
  ``fanout10713/A``, ratio 230.51 against 200). make was stopped at 12:55 UTC in
  the own checks, and 811acce and c32ee6e were reverted.
- lane-c9 and top-33 are ``make signoff RECORD=--record`` in a fresh clone of
  e2184e9 with an empty build folder (12-27 13:13 UTC), every level at 8
  threads. lane-c9's final DEF is byte for byte lane-c8's. Their figures are
  those of their sign-off runs: lane SIGNOFF PASS (28 checks), top SIGNOFF FAIL
  on one item, the pending row of the clock-pin slew, which nothing failed any
  more (109.56 ps). The own checks failed the port budget of lane 1's
  ``fti_rp_data`` (6.360 ns outside against 6.26); make was stopped at 15:48
  UTC in the stricter antenna deck, so the scan shift simulation and the
  four-state check did not run on top-33 (run record *Top: far clock sinks in
  groups and the lanes' input budgets in the ECO*).
- top-33t is the ECO and final stage of 8a49cc0 run by hand on a copy of
  top-33's routed database in that clone, at 4 threads, as a trial; its figures
  are the flow's after the final stage, under the ECO's lane input limits. The
  port-budget check on it, with the flow's parasitics, read lane 1's
  ``fti_rp_data`` at 6.083 ns outside.
- lane-c10 and top-34 are ``make signoff RECORD=--record`` in a fresh clone of
  8a49cc0 with an empty build folder (12-27 15:49 UTC to 18:09 UTC), every
  level at 8 threads. lane-c10's final DEF is byte for byte lane-c8's and
  lane-c9's, and top-34's clock tree and global route databases are byte for
  byte top-33's. Their figures are those of their sign-off runs (SIGNOFF PASS at
  both levels); area is the sign-off's cell area.
- top-35a and top-35b are ``make top`` in two worktrees side by side, at 8
  threads each, from top-34's synthesis inputs on lane-c10's views (record *Top:
  the strip inside its outline*). top-35b is d53cb88 as committed; top-35a is the
  same with the platform's wire figures and 0.4 ns of setup margin. Their
  figures are the flow's own report after the ECO on extracted wires, and area
  is the cell area of the final database, fillers aside. Neither was signed off
  as a whole.
- lane-c11 and top-36 are ``make signoff RECORD=--record`` in a fresh clone of
  daf9364 with an empty build folder and the lock in place (12-28 02:29 UTC),
  every level at 8 threads. lane-c11's final DEF, LEF and Liberty views are byte
  for byte lane-c10's, and its figures are those of its sign-off run (SIGNOFF
  PASS, and ``--release`` PASS). top-36 stopped in its ECO with ``DRT-0352``
  (record *Top: the strip inside its outline*); its figures are those before the
  ECO, on extracted wires.
- top-36e is top-36's routed database with the ECO of f4054ab, run by hand at 8
  threads with the final stage, the GDS and the views in a worktree of daf9364
  with that change; its figures are those of its sign-off run (SIGNOFF PASS),
  area the sign-off's cell area. It is not a clean-clone run.
- lane-c13 and top-38 are ``make signoff RECORD=--record`` in a fresh clone with
  an empty build folder (12-28 22:15 UTC), at edf92e7 and then 3ad8ba6, whose
  stage inputs are the same (record *Ingress under hold, broadcast writes under
  reset, inner-lane latency*). lane-c13's figures are those of its sign-off run
  (SIGNOFF FAIL on setup), area the sign-off's cell area. top-38's are its
  flow's on extracted wires; its sign-off did not run.
- lane-c14 is the ECO of 911dd22 and the stages after it in that clone, every
  stage before the ECO kept by its key; its figures are those of its sign-off run
  (SIGNOFF FAIL on setup and on the slew at an SRAM pin), area the sign-off's cell
  area. top-39 is the top's build on lane-c14's views in the same clone, stopped
  by hand in its detailed route once lane-c14 had failed; its figures are those
  of its global route before repair.
- lane-c15 and top-40 are ``make signoff RECORD=--record`` in a clone of c1a93c5
  whose build folder held lane-c13's stages up to the detailed route (copied from
  the clone above, with the top's synthesis; every later stage ran again by its
  key). The lane's ECO, final stage, GDS and views and the whole top from its
  floorplan ran in that make. Its lane sign-off was stopped by hand once its
  slack check had failed on the pending row alone; the clone was pulled to
  bd2cd91, which removes the row and changes no stage input, and the lane's
  sign-off and release run, ``make handoff``, the top's sign-off and release run,
  the own checks, the scan shift runs and the four-state check ran by hand in
  ``make signoff``'s order (record *Ingress under hold, broadcast writes under
  reset, inner-lane latency*, section The layout run of c1a93c5). Figures are
  those of the sign-off runs (lane-c15 SIGNOFF PASS; top-40 SIGNOFF FAIL on the
  slew at one SRAM pin), area the sign-off's cell area. The top's ECO of
  f518fb7 was then run on top-40's routed database in a copy of that build
  folder.
- top-41 is that ECO onward (the top's ECO, final stage, GDS and views), then
  the top's sign-off with ``--record``, its release run, ``make handoff``, the
  own checks, the scan shift runs and the four-state check, in ``make
  signoff``'s order, on lane-c15's views and sign-off. SIGNOFF PASS (30 checks)
  and release PASS (31 checks); the own checks failed the stricter antenna deck
  at three lane inputs.
- lane-c16 and top-42 are the layout run of the present design, ``make signoff
  RECORD=--record`` in a fresh clone with an empty build folder, started at
  6193775 and pulled to f3363a2 during the lane's detailed route (the commits
  between change the bench and documents only, no stage input). Figures are
  those of the sign-off runs, area the sign-off's cell area.
  ``runs/psr_lane_final.png`` is drawn from lane-c16's GDS.
- lane-c17 and top-43 are ``make signoff RECORD=--record`` in a fresh clone with
  an empty build folder, started at 584d6c5 and started again at 14769e6 after
  the top's first global route (the commits between change the top's backend
  settings alone; the lane's stages were kept by their content keys). lane-c17's
  figures are those of its sign-off, which repeated lane-c16's to the last digit;
  its release run passed. top-43's figures are those of its global route stage
  after repair (setup and hold on the global route's estimate, area the stage's
  cell area with fillers aside); its detailed route had not converged in the
  reroute of the store diodes' nets, and the run was stopped at 05:50 in its
  22nd iteration (112 violations; run record *Top: the replacement stores'
  clock*).
- top-44 is a trial of fdda255 (the stores' diodes placed in the global route
  stage) from top-43's tree in a worktree; its figures are those of its
  sign-off run, which had not ended its DRC and LVS checks when this was written.
- lane-c18 and top-45 are ``make signoff RECORD=--record`` of 1ec02ad in a
  checkout whose build folder was empty at 12-30 20:58 UTC; the run ended at
  00:49 with 8 of 8 steps passed (``runs/make_signoff_1ec02ad.txt``). The lane
  and the top up to its tree stage had been built there by ``make`` at the
  parent commit; 1ec02ad changes only procs that the top's global route stage
  calls, and the tree stage's new key was written and the tree kept by hand.
  Figures are those of the sign-off runs, area the sign-off's cell area.
  lane-c18's figures repeat lane-c17's to the last digit. top-45: SIGNOFF PASS
  (30 checks, ``runs/signoff_psr_top_45.txt``), release run PASS (31); the
  project's own checks all pass, the stricter antenna deck with no gate over
  200 in the top's own area (``runs/own_checks_top45.txt``; run record *Top:
  antennas behind the lanes' outputs*).
- lane-c19 and top-46 are the layout run of the collector's turn rule, in a
  fresh clone whose build folder was empty at 12-31 03:31 UTC: ``make handoff``
  at d14e10e built the lane (its inputs are the same at f9c32cc and a96f4ec);
  the top was placed three times, at d14e10e and 5608d86 (stopped at placement
  and at the global route stage, setup missed from ``eg_ready``) and at f9c32cc.
  ``make signoff RECORD=--record`` of f9c32cc passed the lane's sign-off (28
  checks) and release run (29) and was stopped after them, because a sign-off of
  top-46's first layout in a folder of its own failed only its fanout items (two
  clock buffers with 16 loads). With the ECO step of a96f4ec the top's ECO and
  later stages were made again in a copy of the build folder, and the top's steps
  of ``make signoff`` ran there by hand: 6 of 6 passed, top-46's sign-off
  SIGNOFF PASS (29 checks) and its release run PASS, and every one of the
  project's own checks passed. The figures in the table were read from those
  sign-offs; the build folder was lost with the machine before report excerpts
  were committed, so runs/ holds none of them. Both levels have buffers of
  7 words in the collector, which the next RTL deepened.
- top-t10 and top-t9 are placement trials of deeper collector buffers, on
  lane-c20's placed views in a scratch checkout (run record *Collector: hold with
  the egress never stalled*): 10 words with the old hold rule at 0719488 (the
  region at 64.7% of its rows at the floorplan) and 9 words with ``hold`` judged
  on the count with the cycle's push (58.6%, not committed). In both the global
  placement diverged and was reverted to a snapshot with 0.16 to 0.25 overflow,
  and legalization failed (DPL-0036).
- lane-c20 and top-47 are the layout run of 0e4d2f3, in a fresh clone whose
  build folder was empty. ``make lane`` at 7e437b6 built the lane in a checkout of
  its own (its stage inputs are those of 0e4d2f3, and the synthesized netlist with
  0e4d2f3's package was byte for byte the same), and its build folder was copied
  in; ``make top`` ran at 642c838, whose stage inputs are those of 0e4d2f3.
  ``make lane-signoff RECORD=--record`` ran at 0e4d2f3 beside the top's build, and
  the top's steps of ``make signoff`` then ran by hand in its order, with the
  top's release run beside the own checks (``runs/make_signoff_0e4d2f3.txt``). A
  first sign-off of the top, started before the lane's had ended, failed its LVS
  item for want of a signed-off lane and was stopped. Lane-c20's figures are
  lane-c19's to the last digit. The pictures in runs/ are drawn from lane-c20
  and top-47.
- top-25 ran the top flow of 41b66ae (three settings changed from 9a32a90) from
  top-23's placement in a copy of its build folder, on lane-c3's layout; its
  figures are those of a sign-off run without the bench, DRC and LVS checks, its
  area the sign-off's cell area.
- Floorplans: lane 1337.76 x 1251.18 um at 52.5% start utilization (lane-2),
  1373.76 x 1285.20 um at 51.9% (lane-3); strip 6416.64 x 1273.86 um with the
  top's region at 52.0% (top-2).

Bench and sign-off runs
-----------------------

===================================================== ============ ========= =====================================
run                                                   date (UTC)   commit    result
===================================================== ============ ========= =====================================
``signoff run signoff/psr_top.toml --only bench``     12-25 07:35  01284bf   15 of 15 bench items, 468.31 MB/s, latency 145 (workload), worst 156
``signoff run signoff/psr_top.toml --only mutants``   12-25 07:46  01284bf   error: the no-mutant run fails on the RTL as Yosys reads it
``signoff run signoff/psr_top.toml --only mutants``   12-25 09:05  2a8c9c8   25 of 30 (bar 85%), 18 of 20 control (bar 70%): fail, listed in signoff/pending
``signoff run signoff/psr_lane.toml --only mutants``  12-25 09:13  2a8c9c8   pass, 2 of 2 items
===================================================== ============ ========= =====================================

``signoff run signoff/psr_lane.toml --record`` on lane-3 (12-25 12:55 to 13:22,
f631659): 26 checks pass, and slack (hold -0.012 ns), clocks (one pin at 187 ps)
and electrical (class map SRAM read data at up to 95.9 fF) fail. With the three
listed in signoff/pending, the same run again (15:00 to 15:22, 4e4de35) gave
SIGNOFF OPEN and the same figures in runs/signoff.csv.
``signoff run signoff/psr_lane.toml --record -j 4`` on lane-4 (12-25 18:44 to
19:25, 499ea8c): SIGNOFF PASS, 29 checks pass; setup +0.064 ns, hold +0.052 ns,
76.37 mW. Its verdict lines replace lane-3's beside this table.
``signoff run signoff/psr_top.toml --record -j 6`` on top-6 before its ECO
(12-25 19:59 to 20:21, 499ea8c): SIGNOFF OPEN, 26 checks pass, routing, DRC, LVS
and antenna clean; setup -1.351 ns, hold -0.329 ns, listed. Its verdict lines
replace top-3's beside this table, and ``runs/own_checks_top6.txt`` keeps the own
checks' summary on lane-4 and top-6.
``make signoff NUM_THREADS=8`` in a fresh clone of 8489ff2 with an empty build
folder (16:24 to 19:27) reached GDS and a verdict at both levels: lane SIGNOFF
OPEN with lane-3's three listed items, top SIGNOFF FAIL (its figures differ from
top-3's recorded ones, since make ran the ECO; setup -0.429 ns, hold -0.040 ns,
543 router violations), own checks FAIL on flat timing, port budgets and the
region's utilization, scan shift and its broken-chain run as expected
(``runs/clean_clone_signoff.txt``).
``signoff run signoff/psr_top.toml --record`` on top-3 (12-25 14:37 to 14:53,
7c02054): 21 checks pass, eight fail and are listed, mutants open. The verdict
lines of both runs are kept beside this table.

``signoff run signoff/psr_top.toml --record -j 6`` on top-8 (12-26 01:45 to
02:09, 781e2fc): SIGNOFF OPEN, 28 checks pass, routing, DRC, LVS, antenna,
electrical limits and clock-pin slew clean; setup -0.875 ns, hold -0.035 ns and
the egress registers' skew (0.74 ns against 0.5) listed. A run before the pending
list was brought up to date (01:17 to 01:40) gave the same figures.
``signoff run signoff/psr_lane.toml -j 4`` on lane-4 with the bench of 0b272ab
(12-26 01:26 to 02:06, ff619ff): SIGNOFF PASS, 30 checks, the recorded figures
unchanged. The verdict lines of both replace the earlier ones beside this
table. ``checks/run_all.sh`` on both (02:09 to 02:20, 781e2fc) is kept in
``runs/own_checks_top8.txt``, and ``tests/scan/scan_shift.py`` on top-8's final
database (02:09, 781e2fc) passed every chain.

``tests/scan/scan_shift.py`` on the final databases of lane-3 and top-3 (15:50,
72c6d7a): every chain passes (lane chains of 1,688, 1,688, 1,688 and 1,686 flops;
top chains 16 to 19 of 1,640, 1,640, 1,638 and 95 flops, and the 16 scan bits
through the lanes traced), and with one scan input tied low in the lane's chain 0
the run fails as it must.

``bash .ci/run`` in a fresh clone of ddfa252, with an empty HOME, passed all
eight steps in 1,462 s (lock, design, bench and mutants at both levels 325 s and
667 s, lane to placement 182 s, top to placement 209 s) and placed both levels
with exactly the figures of lane-2 and top-2.
``bash .ci/run`` in a fresh clone of 6c1ce65, with an empty HOME (20:27 to 20:53),
passed all eight steps in 1,595 s (lock, design, bench, coverage and mutants 346 s
and 622 s, lane to placement 342 s, top to placement on the placed lane's views
229 s, both floorplan targets 15 of 15 and 18 of 18).

``make signoff`` in the fresh clone at 068bafc (12-26 02:36 to 03:35), where
lane-c2 and top-10 had been built, found every stage up to date and ran the
hand-off and the sign-off steps: lane SIGNOFF PASS (29 checks; the lock check
has no locked copy to compare with there), top SIGNOFF OPEN (28 checks pass,
slack and clocks open and listed, the recorded figures of top-8 matched), own
checks FAIL on flat timing, port budgets and the region's utilization as on
top-8, scan shift passes and the broken chain fails as it must
(``runs/clean_clone_signoff.txt``).
``bash .ci/run`` in a fresh clone of fec2716, with an empty HOME (12-26 02:15 to
02:48), passed all eight steps in 1,981 s (lock, design, bench, coverage and
mutants 528 s and 760 s, lane to placement at 4 threads 369 s, top to placement
at 8 threads on the placed lane's views 258 s, both floorplan targets).

``signoff run signoff/psr_top.toml --only lock,design,bench,coverage,mutants``
at cb97390 (12-26 07:48 to 08:05): bench 16 of 16 items (469.71 MB/s, latency
144), coverage 100% lines and 99.29% branches, mutants 86.7% (26 of 30) and 90%
(18 of 20). The same bench with each new register broken on purpose in a copy
(the grant's next pointer at 86d1b71's RTL, the head's next entry in the first
head version of 4710d9a) failed every run on the assertion that checks that
register; the gated head of cb97390 was not broken on purpose.
``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on lane-c2 with the lane's budget split (12-26 05:45, 162c246's tree): all pass,
setup +0.013 ns.
``signoff run -j 4 --record signoff/psr_lane.toml`` on lane-c2 (12-26 07:28 to
08:08, 9e24b9e): SIGNOFF PASS, 29 checks; setup +0.013 ns, hold +0.052 ns,
76.37 mW (``runs/signoff_psr_lane.txt``). A run at 48742fa's tree before the
lane's design description took the random start for its resets run failed its
bench on that run and was stopped.
``checks/port_budgets.py`` on that lane run and top-8's (12-26 08:00, 48742fa):
504 of 508 (``runs/port_budgets_split.txt``).
``make signoff RECORD=--record`` in a fresh clone of 72f1555 (12-26 06:00) was
stopped at 06:35, in the lane's antenna round, once top-12 showed that its top's
ECO would fail.

``bash .ci/run`` in a fresh clone of 3befaca, with an empty HOME (12-26 08:12 to
08:26): eight of eight steps pass in 832 s with the steps side by side (both
benches 562 s and 832 s beside the flows; lane to placement 413 s, top to
placement 284 s; both floorplan targets, 15 of 15 and 18 of 18, and both early
checks).

``signoff run signoff/psr_top.toml --only lock,design,bench,coverage,mutants``
at 23f7f87 (12-26 09:24 to 09:33): bench 16 of 16, coverage 100% lines and
99.30% branches, mutants 86.7% (26 of 30) and 90% (18 of 20).

``signoff run -j 6 signoff/psr_lane.toml`` on lane-d1 (12-26 18:23 to 18:52,
e6696db's working tree): SIGNOFF PASS, 29 checks, the figures of lane-c3.
``signoff run -j 8 --release signoff/psr_top.toml`` on top-24 (12-26 21:12):
SIGNOFF PASS, 30 checks.
``signoff run -j 4 --release signoff/psr_lane.toml`` on lane-c4 (12-26 21:32):
SIGNOFF PASS, 29 checks. The same on lane-c5 (12-26 23:53): SIGNOFF PASS, 29
checks (``runs/release_psr_lane.txt`` now holds this run). ``signoff run -j 4
--release signoff/psr_top.toml`` on top-30 (12-27 04:46, beside the clean-clone
run's own checks): SIGNOFF PASS, 30 checks (``runs/release_psr_top.txt`` now
holds this run).

``signoff run signoff/psr_top.toml --only bench`` at ac1288f's bench (12-27
08:30): 16 of 16 items with the lane RTL of efade61, 15 of 16 with the lane RTL
of 7508cf0 in a copy of the checkout (the backlog run's third late-rule round:
overlap counters 6058, the rule drops 7338), 50 s of simulation in all.
``signoff run --only bench,coverage,mutants`` at efade61, 3 jobs: lane
(12-27 08:05 to 08:17) bench 15 of 15, coverage 3 of 3, mutants 29 of 30 (one
more proved equivalent) and 18 of 20 in control; top (08:19 to 08:41) bench 16
of 16, coverage 6 of 6, mutants 28 of 30 and 20 of 20 in control (one more
proved equivalent).

``signoff run -j 4 --release signoff/psr_lane.toml`` on lane-c8 in the clone at
4768230 (12-27 10:23 to 11:03): SIGNOFF PASS, 29 checks
(``runs/release_psr_lane.txt`` now holds this run). ``signoff run --only clocks``
on top-32 in its clone (11:55 to 11:58), ahead of its sign-off: 16 of 16 items,
clock-pin slew 111.4 ps at the typical corner.

``signoff run -j 4 --release signoff/psr_lane.toml`` on lane-c9 in the clone of
e2184e9 (12-27 14:53 to 15:41): SIGNOFF PASS, 29 checks. ``signoff run -j 8
--release signoff/psr_top.toml`` on top-34 in the clean clone of 8a49cc0 (12-27
17:34 to 17:46, beside its own checks): SIGNOFF PASS, 30 checks
(``runs/release_psr_top.txt`` now holds this run). ``signoff run -j 4 --release signoff/psr_lane.toml`` on lane-c10 in that clone
(12-27 17:47 to 18:11): SIGNOFF PASS, 29 checks (``runs/release_psr_lane.txt``
now holds this run).

``make signoff RECORD=--record`` in a fresh clone of 11fbc7b with an empty build
folder and the lock in place (12-28 05:26 to 08:06 UTC), the release run of
release 1.1: lane-c12 SIGNOFF PASS (29 checks) and ``--release`` PASS
(30 checks), top-37 SIGNOFF PASS (30 checks) and ``--release`` PASS
(31 checks), the own checks, the scan shift, its broken-chain run and the
four-state check as expected: 8 steps passed, 0 failed (``runs/clean_clone_signoff.txt``,
``runs/signoff_psr_lane.txt``, ``runs/signoff_psr_top.txt``,
``runs/release_psr_lane.txt``, ``runs/release_psr_top.txt``,
``runs/own_checks_top37.txt``, ``runs/flat_timing_top37.txt``; record *Top: the
strip inside its outline*, section The release run of 11fbc7b).

Records
-------

- *Ingress under hold, broadcast writes under reset, inner-lane latency*
- *First synthesis and MAX_PATTERN_BYTES*
- *Bench: first byte released before it was written*
- *Bench: throughput of the sustained workload*
- *Mutants: the RTL as Yosys reads it*
- *Lane placement: port budgets and the front's register paths*
- *Top placement: global route congestion*
- *Top placement: routed-wire timing across the replacement stores*
- *Bench: the backlog case and coverage*
- *Lane: first routing and the repair settings*
- *Top: first routing*
- *Own checks on the first routed levels*
- *Lane: closing the three open items*
- *Top: the stores' Metal5 tracks, clock gates and the second routing*
- *Top timing closure: the clock between the levels*
- *Top closure: the collector's grant and head registers*
- *Top: the project's own checks after sign-off*
- *Lane: overlap events lost in long runs of double drops*
- *Top: far clock sinks in groups and the lanes' input budgets in the ECO*
- *Top: the strip inside its outline*
- *Collector wait of 7 words*
- *Top: the replacement stores' clock*
- *Top: antennas behind the lanes' outputs*
- *Collector: short words ahead of a start word*
- *Collector: hold with the egress never stalled*

The pictures psr_top_place.png and psr_lane_place.png are made by
``make pictures`` (flow/picture.py) from the placed databases of top-2 and
lane-2.
