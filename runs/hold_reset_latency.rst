=====================================================================
Ingress under hold, broadcast writes under reset, inner-lane latency
=====================================================================

Release 1.1 carried three faults that the bench did not reach. Each is now
mended in the RTL, each has a bench case that fails on the RTL of 553d688 and
passes on the mended RTL, and the design was laid out again (lane-c13, top-38).
The route stages also took over two mends that the ECO already had.

Ingress words at the edge where hold rises
------------------------------------------

``psr_top_ingress`` classified a word with ``advance = in_valid & ~hold``. A word
that transferred at the edge where the collector set ``hold`` stayed in the
ingress register until the first edge without ``hold`` and was judged then,
while the session, the control port and the credit return had kept running. A
start word before a stop request was refused and lost, one in STOPPING was
accepted, a context freed during the hold was chosen, a further word whose
credit came during the hold was taken, and the counters lagged.

The ingress now judges and counts every word in the cycle after its transfer.
When ``hold`` blocks the feed, the decision (lane, context and the early last
credit) waits in 6 flops and leaves with the word when ``hold`` drops, and the
early last credit leaves with that forward. The backpressure run's new cases a)
to e) put the word on the edge where ``hold`` rises, found at the ports. On the
RTL of 553d688 every case fails::

    a) tag 7a8f is not delivered: 1 of 3 words taken, credit out 0
    b) credit (last 1) for tag 91a2, which has no open packet
    c) lane 1 completed 3 packets, its contexts were given 2
    d) start words accepted reads 6 inside the hold, 7 transferred up to edge 93898
    e) last credit for tag 614d before its end word was accepted

Broadcast table writes under a core reset
-----------------------------------------

Lanes 0 and 3 receive the register bus through the feedthrough register of
lanes 1 and 2, one cycle late, while one ``lane_reset_n`` reached all four lanes
at the same edge. A reset between the inner lanes' SRAM write and the outer
lanes' left an entry new in lanes 1 and 2 and old in lanes 0 and 3. The top now
registers the lane reset once more for lanes 0 and 3. The resets run sweeps a
16-cycle core reset over broadcast writes of a transition entry, a class map
entry, a pattern length and CONFIG, in every core cycle of the access and in
quarter cycles around the turn. On the RTL of 553d688 all four fail, 14 points
in all, for example::

    broadcast write of 00001d36 to 025c hit by a core reset 4.0 cycles after
    ctl_req was sampled (ctl_err 1): lanes 0 to 3 hold 0000e2c9 00001d36
    00001d36 0000e2c9, was 0000e2c9

Latency after a last credit in the inner lanes
----------------------------------------------

The thresholds assumed an 8-cycle loop from the lane's last credit to the next
start word's write for a source that answers at once. Judged on the state after
the edge, the loop is 4 edges in an inner lane and 6 in an outer one, so with
the threshold of 16 an inner lane's start word found up to 14 bytes ahead. The
workload run's new credit-paced phase (192 packets of whole words, every further
word at the edge of its credit, every start word at the edge of a last credit,
eight packets open) gave, worst byte per lane in cycles:

============================ ====== ====== ====== ====== ===================
RTL                          lane 0 lane 1 lane 2 lane 3 workload (MB/s)
============================ ====== ====== ====== ====== ===================
553d688 (threshold 16)       159    161    161    159    469.71
threshold 13 (trial)         156    155    155    155    469.61
present (threshold 14)       158    157    157    157    469.61
============================ ====== ====== ====== ====== ===================

The derivation in *Rasalgethi-PSR specification*, section Thresholds, gives at
most 12 bytes ahead in an inner lane and 11 in an outer one at 14, and the early
last credit from the room level of 6 reaches the same, so 13 gains nothing in the
derived worst case. The workload figure moved from 469.71 to 469.61 MB/s with
the top's mends of the first two faults, before the threshold changed (which of
the two was not traced), and did not move with the threshold. A reading of the changed rules found that the collector can
hold the worst byte's word 6 cycles against the 3 of the budget, which gives
163 cycles; no bench case builds that alignment, and it is listed as open
(*Rasalgethi-PSR design review*, case 3.4).

Route stages
------------

The global and detailed route stages now keep the congestion report's name in a
global variable and run every ``repair_antennas`` inside an incremental global
route with the level's own flags, as the ECO did since 2bb512f and f4054ab.

The first lane global route of this design (in the clone of dc0fc1f) crashed::

    repair: 7 buffers in chains removed
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     3# odb::dbNet::destroy(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

The stage's setup repair took chained buffers out with ``remove_buffers`` inside
the incremental route. Routing the repaired nets with ``-end_incremental`` first
crashed the same way on a copy of the database. The stage now repairs setup
without taking chains out (placement and the clock tree stage still do), and on
that copy it ran to its end: 5_2_repaired WNS -0.052 ns, hold met.

The layout run of 3ad8ba6
-------------------------

``make signoff RECORD=--record`` ran in a fresh clone with an empty build folder
from 12-28 22:15 UTC. The clone was at edf92e7 after the crash above and was
pulled to 3ad8ba6 during the lane's detailed route; the commits between change
the bench's comments and the documents only, so every stage has the inputs of
3ad8ba6. The work landed while the top's hand-off step was running, so the top's
sign-off, the release runs of the top and the project's own checks had not run.

============================== ============ ============
figure                         lane-c12     lane-c13
============================== ============ ============
setup, func, slow (ns)         +0.053       -0.563
hold, fast (ns)                +0.038       +0.030
endpoints missing setup        0            54
lane sign-off                  PASS (29)    FAIL (28 passed, slack)
bench latency (cycles)         158          158
workload (MB/s)                469.71       469.61
============================== ============ ============

The lane's worst path::

    6.2600    9.0567 ^ input external delay
    0.6939    9.7754 ^ hold16428/X (sg13g2_dlygate4sd3_1)
    0.2540   10.0294 ^ hold16428_drive16853/X (sg13g2_buf_4)
    0.3608   10.3901 ^ hold15628/X (sg13g2_buf_1)
    0.3487   10.7388 ^ hold15628_drive16693/X (sg13g2_buf_4)
    0.2067   10.9455 ^ input7632/X (sg13g2_buf_8)
             -0.5635   slack (VIOLATED)

Its flow reported 6_final WNS 0.000 ns against the functional budgets, and its
ECO, which reads the budget split, ended at -0.562 ns after buffering the hold
cells that missed setup. Of the 54 endpoints 44 start at ``rp_data``, 3 at
``rp_span``, 3 at ``rp_word``, 2 at ``fd_eop`` and one each at ``rp_set`` and
``fti_rp_data``. The next section traces the cause and the mend.

Top-38 reached its final database: 5_3_before WNS 0.000 ns and hold -0.004 ns,
the ECO routed 525 nets again with no net over the antenna rule, and 6_final
reports setup and hold met on its extracted wires (``runs/make_signoff_3ad8ba6.txt``).

The lane's ECO after lane-c13
-----------------------------

Lane-c13's delay cells on the ``rp_data`` inputs came from the clock tree
stage's hold repair, which times on placement estimates. There, at the fast
corner, ``response_data[40]``'s clock (through the traffic gate) arrived 0.45 ns
after the port budgets' reference register, ``fto_cf_addr[0]``: the estimate put
1.62 ns on the gated branch and 1.17 ns on the reference's. On the routed and
extracted lane the two read 1.22 and 1.06 ns, 0.16 ns apart, so the cells
added about 0.3 ns more delay than hold needs. Sign-off read 0.576 ns of hold
slack on ``rp_data[40]`` at the fast corner beside its setup miss of 0.563 ns
(``report_checks`` in OpenROAD on the 4_cts, 5_1_global and 6_final databases of
that run; ``sta.tsv`` of the sign-off run).

911dd22 lets the ECO swap such a cell for a plain buffer where its path misses
setup and its hold slack on the extracted wires stays 0.10 ns above the ECO's
hold floor. Lane-c14 is that ECO on lane-c13's routed database, in the same
clone (every stage before the ECO kept by its key): 169 of 244 cells swapped,
8 delay cells buffered (251 before), 391 nets routed again (742), 5_3_eco WNS
0.000 ns against the budget split. Its sign-off passed the ``rp_data`` paths and
failed two items (``runs/signoff_psr_lane_c14.txt``):

- setup -0.022 ns from ``fd_eop`` into ``cr_last`` (2 endpoints). The path keeps
  a delay cell (``hold16620``, 0.63 ns) with 0.56 ns of hold slack. The ECO read
  it at +0.060 ns. The ECO takes the port budgets' reference register 0.083 ns
  before the mean of the lane's registers at the slow corner (2.586 against
  2.666 ns, the same in a session with the slow corner alone), while sign-off
  took one at 2.799 ns on its own extraction, so every input path read about
  0.08 ns worse there (``cf_addr[11]``: +0.10 in the ECO, +0.013 at sign-off);
  register-to-register paths agreed within 5 ps. Why the procedure picks a
  register that far from the mean in OpenROAD was not traced.
- slew 0.599 ns at the class map SRAM's ``A_MEN`` against 0.595, from a
  ``sg13g2_buf_2`` through 0.14 pF. The ECO's session read 0.601 ns there on
  the routed database before any repair, and the ECO repaired no slew.
  Lane-c13, from the same routed database, passed this check; which of its
  repairs changed that net was not traced.

fc90897 and c1a93c5 (the second keeps the variable that holds the nets' pins
from before repair, which fc90897 overwrote, so that the first try took the
wires off all 54,013 nets and was stopped) mend both causes in the ECO:

- a level may add the reference's lag at a corner to the ECO's setup margin
  (the lane: 0.083 ns at the slow corner, margin 0.133 ns);
- the lane swaps delay cells up to a setup slack of 0.2 ns, for a
  ``sg13g2_buf_2`` or else a ``sg13g2_buf_1``;
- the driver of a macro input above the kit's repair slew of 0.5 ns is sized up
  (``A_MEN`` 0.601 to 0.326 ns and ``A_WEN`` 0.569 to 0.304 ns).

On lane-c13's routed database the timing part of that ECO (no reroute) swapped
205 of 265 cells and left the worst path under the budget split at +0.14 ns
(``fto_rp_data[6]``), hold met.

The layout run of c1a93c5
-------------------------

A clone of c1a93c5 got a build folder with lane-c13's stages up to the
detailed route and the top's synthesis, copied from the clone of 3ad8ba6's run;
``make signoff RECORD=--record`` then ran the lane's ECO and every stage after it,
and the top from its floorplan (12-29 05:09 UTC). The lane's sign-off in that
make failed its slack check only on the pending row of lane-c13, under which
nothing failed any more, so it was stopped; the clone was pulled to bd2cd91,
which empties ``signoff/pending`` and changes no stage input, and the steps of
``make signoff`` after the builds ran by hand in its order: the lane's sign-off
with ``--record`` and then its release run (a first release run, started beside
the sign-off before that had written the lane's figures, failed the record
check on the figures of release 1.1 and was run again), ``make handoff``, the
top's sign-off with ``--record`` and its release run (6 jobs), the own checks,
the scan shift runs and the four-state check.

The lane's ECO in this run: input reference 0.083 ns early at the slow corner
(setup margin 0.133 ns), 205 of 265 delay cells swapped, 7 delay cells
buffered, the drivers of ``A_MEN`` and ``A_WEN`` sized up, 456 nets routed again
(706 s), one antenna round (2 nets), 5_3_eco WNS 0.000 ns against the budget split.

==================================== ============ ============ ============
figure                               lane-c13     lane-c14     lane-c15
==================================== ============ ============ ============
setup, func, slow (ns)               -0.563       -0.022       +0.125
worst setup path                     rp_data[40]  fd_eop       reg to reg
hold, fast (ns)                      +0.030       +0.031       +0.031
slew at SRAM pins                    within       A_MEN 0.599  within
lane sign-off                        FAIL         FAIL         PASS (29)
cell area (um2)                      927,550      921,940      921,720
power (mW)                           77.67        77.62        77.62
==================================== ============ ============ ============

Lane-c15's worst setup path runs from ``u_back.lookup_context`` into
``record_data[62]`` (+0.125 ns); at the typical corner the worst starts at
``fti_rp_data[58]`` (+0.888 ns). ``runs/signoff_psr_lane_c15.txt`` holds the
verdict lines.

Top-40 is the top on lane-c15's views, built from its floorplan in the same
make. ``make handoff`` ran every session to its end, and its port-budget check
passed 508 of 508 (top-38 on lane-c13's views had failed two: ``fto_fd_eop`` of
lanes 1 and 2 took 5.565 and 5.537 ns outside against 5.5). Its sign-off
(``runs/signoff_psr_top_40.txt``) passed 29 checks, setup +0.030 ns at the slow
corner (``u_store.read_data[38]``) and hold +0.063 ns at the fast corner, and
failed one: 0.649 ns of slew at the east store's ``A_WEN`` against 0.595, in
both modes. Its driver is a ``sg13g2_nor2_2`` far from the pin with no larger
size, so the ECO's macro input repair only reported it (0.628 ns on the ECO's
extraction). f518fb7 has the top's ECO hook buffer such a pin with a
``sg13g2_buf_4`` at the pin; the timing part of that ECO on top-40's routed
database buffered ``A_WEN`` and ``A_DIN[53]`` (0.559 ns, from a delay cell) and
met setup and hold after sizing.

The lane's release run, run again after the sign-off had recorded its figures,
passed 30 checks.

Top-41 is f518fb7's top ECO onward on top-40's routed database, in a copy of
that build folder (12-29 08:25 to 10:33 UTC, steps in ``make signoff``'s order).
The ECO buffered the store input, and the sign-off passed 30 checks
(``runs/signoff_psr_top_41.txt``): setup +0.031 ns at the slow corner
(``u_store.read_data[38]``), hold +0.063 ns, every slew within its limit. The
release run passed 31 checks, ``make handoff`` ran, and the scan shift, its run
on a broken chain and the four-state check passed.

The project's own checks passed 6 of 7 (``runs/own_checks_top41.txt``). The
stricter antenna deck failed on three gates inside the lanes:

================ ========== ======= ================= =========================
lane input       lane       ratio   from              gate
================ ========== ======= ================= =========================
``fti_fd_tag[2]`` 2         260.3   Metal3            ``hold16457``
``fd_data[13]``  2          238.1   Metal4            ``hold16154``
``fd_data[13]``  3          228.6   Metal4            ``hold16154``
================ ========== ======= ================= =========================

Each gate is a ``sg13g2_dlygate4sd3_1`` that the lane's global route stage put
between the pin and the gate that carried the input's diode, 10 to 80 um inside
the edge. The diodes stayed where the inputs' first gates had been, 60 to 90 um
away (``edge_diode_42`` on ``fd_data[13]`` at 1351.68, 1081.08 um, the delay
cell at 1362.24, 1016.82 um in lane-c15's own frame), and the router joined them
to the pin's side only through Metal5. In the lane alone the deck passes (worst
201.1), because nothing outside the pin adds metal. The lane's flow now takes
the input diodes off after the global route's repair and puts one beside each
input's present first gate, as the top does with the gates that the lanes drive.
That change is not laid out.

