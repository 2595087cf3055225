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
``fti_rp_data``. No fix was tried.

Top-38 reached its final database: 5_3_before WNS 0.000 ns and hold -0.004 ns,
the ECO routed 525 nets again with no net over the antenna rule, and 6_final
reports setup and hold met on its extracted wires (``runs/make_signoff_3ad8ba6.txt``).
