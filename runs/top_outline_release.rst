Top: the strip inside its outline
=================================

Up to top-34 the top's core ran the full height of the die, so the outermost
rows sat on the north and south edges. Read from top-34's final GDS, the top
cell reached from y = -0.63 to 1308.51 um on a die of 1307.88 um: the rails of
the outermost rows (0.22 um past the edge), the tie columns' Metal2 straps, the
via stacks from the rails up to TopMetal1 (0.63 um) and the Activ, Cont, pSD and
Metal1 of the cells in those rows (0.08 to 0.22 um). The replay store abuts the
north edge and the transmit scheduler the south edge, so these shapes would
land in their blocks, and the top's abstract carried the same overhang in its
obstructions. The floorplan check after routing now has an item for every GDS
layer and for the abstract, and on top-34 it failed 16 layers and 7 obstruction
layers (runs/floorplan_outline_top34.txt).

Rows a row inside
-----------------

The top's shapes must stand 0.63 um (the via stack beyond its rail) plus
1.64 um (the TopMetal1 spacing to a neighbour's shape at that neighbour's own
edge) inside the die, 2.27 um in all, which the row grid rounds up to one row.
At d53cb88 the top's core runs from y = 3.78 to 1304.10 um, so the rails,
straps and via stacks end a row inside both edges. The lanes must stand inside
the core, so they moved up by one row to y = 3.78 um; their own shapes lie at
least 3.15 um inside their outline. The TopMetal2 straps keep their places,
centred on the service channel as before, and the die keeps its frozen
6560.64 x 1307.88 um. The service channel is now 18.90 um between the lanes'
north edge and the die's north edge, with three rows above the lanes' halo
where there were five.

In top-35b the nearest shapes to either edge are the top's signal pins on
Metal4, which touch the edge from inside as pins must, and the wires that reach
them on Metal2 and Metal3 (0.275 and 0.315 um from the north edge, over the
0.21 um spacing of those layers). Every other layer stands 3.15 um (TopMetal1) or
more inside, and the abstract's obstructions end at the die edge.

What the rows cost and how it was paid
--------------------------------------

The two rows take 7,250 um2 from the region's rows (908,263 to 901,013 um2), so
at top-34's cell area the region would have stood at 69.9% against its 70%.
Of the region's area after routing in top-34, 36,549 um2 were 5,036
``sg13g2_tiehi`` cells, one for each register's reset pin that the registers
without a reset tie high: the floorplan's tie repair gives every tied pin a cell
of its own. They serve no timing. Before the tree the top now joins up to seven
single-load ties within a 30 um square to one tie cell (seven leaves room under
the kit's fanout limit of 8 for an antenna diode). Ties on the lanes' and the
stores' pins keep their own cells. In top-35a the sharing removed 3,953 of
5,036 tie cells (28,700 um2), and the tree's area came down from 625,629 to
596,805 um2.

The lanes' input budgets before the ECO
---------------------------------------

Every repair after the tree now sets a limit on every lane input, its port
budget less 0.1 ns, on that stage's own estimate (at the tree, at the global
route and again on the extracted wires in the ECO), where top-34 set it in the
ECO only and only on inputs within 0.1 ns of their budget. Each limit is found
from the timer under a trial limit, all inputs at once, and every limit's slack
is checked against its goal afterwards; a first version that read the
exception's offset from one input per lane was off by up to 3.5 ns on 1,558
inputs, so each input is now read on its own.

.. list-table:: Lane inputs at the start of the ECO (on extracted wires)
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Closest input
     - To spare
   * - top-34 (ECO limits only)
     - lane 1 ``fti_rp_data[54]``
     - -0.196 ns
   * - top-35a (limits at every repair)
     - lane 2 ``fti_ev_busy``
     - +0.242 ns
   * - top-35b (and the new wire model)
     - lane 2 ``fti_ev_busy``
     - +0.094 ns

The wire model
--------------

flow/psr_top/layer_rc_fit.py fits each layer's resistance and capacitance per
micron to the extracted nets of a routed top (length per layer from the DEF,
totals from the slow SPEF, least squares over 31,200 signal nets of top-34), and
flow/psr_top/wire_correlation.tcl compares the slack of the worst 100 setup
endpoints estimated at the global route with their slack on extracted wires.
The platform's figures gave Metal5 0.42 times its extracted capacitance (0.086
against 0.203 fF/um), every routing layer 1.4 to 5.8 times its resistance and
each via a tenth of its resistance. The top now estimates with the fitted
figures (specification, section Implementation flow).

.. list-table:: Worst 100 setup endpoints, extracted slack less the global route's estimate (slow corner)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Build (wire model)
     - Mean
     - Worst
     - Spread
   * - top-34 (platform), against its detailed route
     - -0.088 ns
     - -0.594 ns
     - 0.144 ns
   * - top-35b (fitted), against its detailed route
     - -0.012 ns
     - -0.173 ns
     - 0.034 ns
   * - top-36 (fitted, 0.4 ns margin), against its detailed route
     - -0.015 ns
     - -0.082 ns
     - 0.037 ns

The margin that the top repairs with up to the global route was to come down
where the correlation shows it. At 0.27 ns (the worst error plus one spread on
the what-if estimate of top-34), top-35b left the path from ``eg_ready`` into
the collector's ``g_lane[0].u_buffer.direct`` register 0.035 ns short before the
ECO and 0.086 ns short after it. Its required time and arrival both moved in the
ECO, whose clock balancing on the extracted wires moves the ports' reference
register, and the ECO repairs setup only by sizing. Top-35a, at 0.4 ns on the
platform's figures, left nothing before its ECO. So the margin stays at 0.4 ns
(4fafa96), and the fitted figures buy accuracy, not margin.

.. list-table:: Trials of the top on lane-c10's views (8 threads, region at 70% at most)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - top-34
     - top-35a
     - top-35b
     - top-36
   * - tree and repair (4_cts), um2
     - 625,629
     - 596,805
     - 606,920
     - 613,089
   * - global route repaired (5_2), um2
     - 637,281
     - 608,677
     - 619,614
     - 626,046
   * - setup before the ECO
     - -0.296 ns
     - 0.000 ns
     - -0.035 ns
     - 0.000 ns
   * - setup after the ECO
     - 0.000 ns
     - 0.000 ns
     - -0.086 ns
     - stopped
   * - region after the ECO
     - 69.33%
     - 67.01%
     - 68.26%
     - stopped

The service channel's grid
--------------------------

``signoff run`` on top-35a failed its IR check on VSS::

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.3953 % (at most 1.5), 28.7 mV at lane_pad_3714858 (1386.2, 1296.84)

The cell is a lane clock pad in the service channel. Above the lanes the
channel's rails reach TopMetal2 only through short TopMetal1 pieces, which
pdngen draws over the channel's rows alone, and one TopMetal2 pair is meant to
be centred on the channel for them. pdngen counts a strap's offset to its
centre line, while the floorplan counted it to the pair's lower edge, so the
pair stood 2 um low. With five rows in the channel (top-34) that did no harm.
With three, the VSS strap (1290.93 to 1294.93 um) lay half over the lanes'
halo, under the TopMetal1 pieces (from 1294.40 um) by only 0.53 um, and 13 of
the channel's 87 VSS vias to TopMetal1 were made. At daf9364 the offset counts
to the centre line; the pair spans 1292.93 to 1303.93 um, and the floorplan
makes all 87 VSS and 86 VDD vias there. Every TopMetal2 strap moved up 2 um.

Top-35a is d53cb88 with the platform's wire figures and 0.4 ns of margin, and
top-35b is d53cb88 as committed (fitted figures, 0.27 ns); both were built from
top-34's synthesis inputs on lane-c10's views, side by side at 8 threads each,
and neither was signed off as a whole. ``signoff run`` on top-35a's build,
without a signed-off lane beside it, passed design, size, structure,
equivalence, placement, antenna, crossings, grid, routing, power, slack,
coverage and macros, failed the IR check (above), and stopped LVS at the lane
for want of the lane's sign-off, as it must.

The release run
---------------

``make signoff RECORD=--record`` in a fresh clone of daf9364 with an empty build
folder and the lock in place (12-28 02:29 UTC). The lane (lane-c11) came out
byte for byte as lane-c10 (final DEF, LEF and Liberty views) and gave SIGNOFF
PASS (29 checks with the lock); ``signoff run --release`` on it, now a step of
``make signoff``, passed too (30 checks, 1,402 s). The top (top-36) was built
beside them. Its setup before the ECO was met on extracted wires (the closest
lane input 0.114 ns inside its budget less the margin), and its ECO repaired
hold, buffered eight hold delay cells and routed 735 touched nets again without
a violation. Its incremental global route had ended with congestion, which the
top lets through (``-allow_congestion``), and the first antenna check after the
detailed route found three nets over the rule. ``repair_antennas`` put in three
diodes and rerouted their nets without that flag, which marks the guides
congested, and the detailed route of the round stopped::

   eco: antenna round 1: 3 nets over the rule
   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 258 DRT-0352

make stopped there (04:07 UTC), so the top has no sign-off, kit or own checks
in this run. Top-34's, top-35a's and top-35b's ECOs had ended their global route
without congestion. The miss stands in ``signoff/pending`` (``top_eco``).

Top-36e: the ECO again on top-36's routed database
--------------------------------------------------

At f4054ab each antenna round of the ECO repairs inside an incremental global
route with the level's own flags. The ECO, the final stage, the GDS and the
views were run with it, by hand at 8 threads, on a copy of top-36's build in a
worktree of daf9364 with that change (top-36e, 12-28 04:40 to 05:00 UTC). The
ECO's one antenna round mended the three nets, and the ECO ended with setup and
hold met on extracted wires. ``signoff run`` on it, with lane-c11's sign-off
beside it, gave SIGNOFF PASS (31 checks, lock and record included), and
``signoff run --release`` was started on it. The hand-off kit was written from
it (117 files, every kit SDC read back clean). The project's own checks, run on
it with ``checks/run_all.sh``, passed flat timing (20 of 20), the port budgets
(508 of 508) and the floorplan check (88 of 88, every outline, abstract, pin and
lane-slot item included).

.. list-table:: Top-34 against top-36e
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-34 (8a49cc0)
     - top-36e
   * - setup, slow corner, func
     - +0.055 ns
     - +0.015 ns
   * - hold, fast, typical and slow corners
     - +0.055, +0.108, +0.188 ns
     - +0.068, +0.100, +0.173 ns
   * - flat timing, setup (slow) and hold (fast)
     - +0.053 ns, +0.013 ns
     - +0.015 ns, +0.007 ns
   * - closest lane port budget
     - 0.136 ns (lane 1 ``fti_ev_busy``)
     - 0.186 ns (lane 2 ``fti_ev_busy``)
   * - region after routing
     - 69.3% (629,677 of 908,263 um2)
     - 69.0% (621,710 of 901,013 um2)
   * - cell area, whole top
     - 642,065 um2
     - 633,950 um2
   * - clock-pin slew, typical corner
     - 109.6 ps
     - 124.5 ps
   * - port-register skew
     - 0.322 ns
     - 0.203 ns
   * - static IR drop, worst net
     - 0.23%
     - 0.31% (VDD)
   * - shapes beyond the die
     - up to 0.63 um on 16 layers
     - none

Three figures got worse and one held. Setup now ends at the west store's read
data into ``u_store.read_data[33]`` (+0.015 ns; the next, the east store's
``read_data[94]``, +0.050 ns), a path from an SRAM output whose wire the ECO,
which only resizes, cannot shorten; top-34's worst was +0.055 ns. The flat hold
at the fast corner is +0.007 ns at ``eg_data[9]`` to its port, where top-34 read
+0.013 ns at ``ig_cr_tag[6]``: the flat run takes the ports' reference register
among the lanes' too, and the top alone holds the port by 0.068 ns. The
clock-pin slew's worst pin moved to ``u_collector.g_lane[2].u_buffer.g_entry[5].stored[2]``
(124.5 ps, under 150), and the IR drop's worst cell is now a clock delay buffer
above the stores' north ends (3301.2, 1042.77 um), where the TopMetal2 straps
moved 2 um; neither was traced further. These are the figures of a run outside
a clean clone, so release 1.1 still needs its own run.

Not run or not checked in this record: a clean-clone run of f4054ab; the
integration tables on a layout with the new outline; ``signoff`` DRC of
top-35a (stopped when the machine ran out of memory with three runs side by
side; top-36e's passed); the stricter antenna deck, DC current density,
TopMetal2 spacing, the flat clock-pin slew, the scan shift and the four-state
check on top-36e, which were still running or not started when this was
written.

The stricter antenna deck (pass, no gate over 220; the one gate between 200 and
220 is lane 2's 212.7, 1,466 s), the scan shift simulation of the top (pass, 4
chains and 16 scan bits through the lanes) and the flat clock-pin slew (pass, 6
of 6) were run on top-36e's build afterwards (12-28 05:30 to 06:00 UTC), by hand,
beside the release run below.

The release run of 11fbc7b
--------------------------

``make signoff RECORD=--record`` in a fresh clone of 11fbc7b (whose build inputs
are f4054ab's) with an empty build folder and the lock in place, from 12-28
05:26 UTC to 08:06 UTC, alone on the machine but for the checks on top-36e
above. The lane (lane-c12) came out byte for byte as lane-c11 (final DEF, LEF
and the three Liberty views) and gave SIGNOFF PASS (29 checks with the
lock); ``signoff run --release`` passed on it (30 checks). The top (top-37)
was built beside the lane's sign-off, and every stage up to the global route
gave a database byte for byte top-36's. Its ECO found no setup miss at its
0.05 ns margin on the extracted wires, put in 324 hold buffers, buffered the
same eight hold delay cells, routed 735 touched nets again without a violation,
and mended three nets in one antenna round, now inside an incremental global
route with the top's flags, as in top-36e. ``signoff run`` gave SIGNOFF PASS
(30 checks with the lock, figures those of top-36e), ``signoff run --release``
passed (31 checks), and the project's own checks, the scan shift and its
broken-chain run and the four-state check passed (8 steps passed, 0 failed). So release 1.1 is
signed off, and the pending row ``top_eco`` is gone.

.. list-table:: Top-34 against top-37
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-34 (8a49cc0)
     - top-37 (11fbc7b)
   * - setup, slow corner, func
     - +0.055 ns
     - +0.015 ns (``u_store.read_data[33]``)
   * - hold, fast, typical and slow corners
     - +0.055, +0.108, +0.188 ns
     - +0.068, +0.100, +0.173 ns
   * - flat timing, setup (slow) and hold (fast)
     - +0.053 ns, +0.013 ns (``ig_cr_tag[6]``)
     - +0.015 ns, +0.007 ns (``eg_data[9]``)
   * - closest lane port budget
     - 0.136 ns (lane 1 ``fti_ev_busy``)
     - 0.186 ns (lane 2 ``fti_ev_busy``)
   * - region after routing
     - 69.3% (629,677 of 908,263 um2)
     - 69.0% (621,710 of 901,013 um2)
   * - cell area, whole top
     - 642,065 um2
     - 633,950 um2
   * - clock-pin slew, typical corner
     - 109.6 ps
     - 124.5 ps
   * - port-register skew
     - 0.322 ns
     - 0.203 ns
   * - static IR drop, worst net
     - 0.23% (VDD)
     - 0.31% (VDD)
   * - highest share of the DC limit
     - 37.6% (top VSS, Metal1)
     - 35.4% (top VDD, Metal1)
   * - flat clock-pin slew, worst
     - 341 ps against 1,000 ps (slow)
     - 194 ps against 595 ps (slow)
   * - stricter antenna deck, top's own logic
     - 200.7 (west store)
     - none over 200
   * - shapes beyond the die
     - up to 0.63 um on 16 layers
     - none

Why three figures got worse
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup. The worst path of top-37 runs from the west store's ``A_DOUT[33]`` into
``u_store.read_data[33]`` (+0.015 ns); in top-34 the same path had +0.362 ns and
top-34's worst (+0.055 ns) was a collector path. Read on the two sign-off
databases with the sign-off's slow SPEF:

.. list-table:: ``u_store.g_store[0].u_sram.u_macro/A_DOUT[33]`` to ``u_store.read_data[33]``, slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - top-34
     - top-37
   * - clock at the SRAM's ``A_CLK``
     - 4.399 ns
     - 4.271 ns
   * - clock at the capture register (after the period)
     - 3.948 ns
     - 3.778 ns
   * - SRAM clocked after its capture register
     - 0.451 ns
     - 0.493 ns
   * - access time
     - 6.848 ns
     - 6.856 ns
   * - wire and repeaters to the register
     - 0.558 ns (4 repeaters, the first a ``sg13g2_buf_8``)
     - 0.840 ns (5 repeaters, the first a ``sg13g2_buf_2``)
   * - slack
     - +0.362 ns
     - +0.015 ns

The west store (R270) has its pins on its west edge (x = 3088.98 um), and its
read-data registers stand east of both stores, as in top-34
(``read_data[33]`` at (3481.9, 313.7) um, the east store's east edge at
3471.66 um), so each of its read paths crosses both stores; a
``sg13g2_buf_16`` repeater drives the 134 fF of the crossing. The first
repeater of top-37 (``wire15665``, ``sg13g2_buf_2``) stands at (2958.7,
623.7) um, about 130 um west of the pin edge, and drives the store's edge diode
and the next repeater (50 fF, 0.240 ns); top-34's first repeater was a
``sg13g2_buf_8``. The ECO's setup repair at its 0.05 ns margin found no miss on the
wires extracted at its start; its hold repair (324 buffers), the reroute of
the touched nets and sign-off's own extraction of the final layout then left
0.015 ns. The ECO repairs setup by sizing only, so it would not have moved the
repeater. This was read, not changed: release 1.1 keeps the path as it is, and
the fix (the west store's read-data registers placed on its pin side, its clock
tap nearer the capture registers' arrival, or a stronger first repeater at the
pin edge) needs a run of its own.

Flat hold. The flat run's worst hold is the output ``eg_data[9]`` at the fast
corner (+0.007 ns). Its -min delay counts from the register nearest the mean
clock arrival; in the flat run the lanes' registers count too, and the register
taken (``u_lane2/class_value[0]``) is clocked 0.062 ns after the one that the top
alone takes, so the same port holds by 0.068 ns in the top's sign-off and by
0.007 ns flat (top-34: 0.042 ns between them, at ``ig_cr_tag[6]``). The top's
registers stand 0.020 ns earlier against the lanes at the fast corner than in
top-34 (mean 1.738 ns against 1.756 ns, the lanes unchanged).

Clock-pin slew and IR drop. The worst clock pin (124.5 ps at
``u_collector.g_lane[2].u_buffer.g_entry[5].stored[2]``, against 150) and the
worst IR drop point (a clock delay buffer above the stores' north ends, where the
TopMetal2 straps moved 2 um) were not traced further.

The ECO's incremental global route ends with congestion that the top allows
(``-allow_congestion``): in the release clone OpenROAD wrote its congestion
report, without ``-congestion_report_file``, to a file with an unreadable name in
the clone's root, listing two GCells of vertical congestion (capacity 0, usage 1)
on the new nets ``net15637`` and ``net15638`` near (3564, 605) and (3542, 554) um,
east of the stores. The file is not part of the repository. The router keeps the
report's name as a pointer into the string that it was given (``const char*``),
so a report written after the Tcl call had freed that string went to whatever the
pointer then held. The ECO now keeps the name in a global variable and names it in
every antenna round too. A first attempt, naming only the antenna round's report,
still left such a file. With the variable, ``make top`` on a copy of the release
run's build (12-28 08:26 to 08:37 UTC) ran the lane's and the top's ECO again: both
ECO databases came out byte for byte the release run's, so no later stage ran
again, the report landed in ``reports/5_3_congestion.rpt``, and no other file was
written in the checkout.

Not run or not checked in this record: a trial of a fix for the store's read
path; the cause of the 0.020 ns shift of the top's registers at the fast corner;
``.ci/run`` on 11fbc7b outside CI (it passed in CI, 620 s).
