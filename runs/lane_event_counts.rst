Lane: overlap events lost in long runs of double drops
======================================================

The late-rule case at the end of the backlog run got a third round at ac1288f,
in which both pattern sets match the same payload byte value at a length of 4,
over payloads of 300 to 400 bytes. Most bytes then drop a match of each set. On
the lane RTL of 7508cf0 the round failed on the overlap counters::

   [69739] backlog: late rule: 962 record words written, 61 late; kept 675 text and 23 binary, 7338 dropped
   ERROR [69739] backlog: late rule: overlap counters 6058, the rule drops 7338

The egress stream, the record words and ``eg_csum`` were right. Only the counter
was short, by 1,280 events, which is 20 times 64.

Cause
-----

The decision unit can drop two matches on one byte (a text and a binary match)
and can report up to three late matches on one cycle (a late record word and two
full span queues). The event unit passed one event a cycle to the counters and
kept the rest in a 6-bit pending count for each kind. With two drops a cycle for
more than 63 cycles the pending overlap count wrapped, and 64 events were lost
each time. The same holds for the late count under two full span queues a cycle,
which needs pattern lengths below 4. Under sustained double drops no width of
pending count is enough, because the count drains one a cycle and grows two.

Fix
---

The event unit now passes each count (0 to 2 overlaps, 0 to 3 late matches) to
the register unit in one cycle, and the counters add it at once (efade61). The
counters already took an increment of 2 for the parity events. Nothing waits, so
``LANE_STATUS`` busy no longer includes pending events. The change removes the
two 6-bit pending counts and their logic from each lane.

=============================== ================================ ===========================
bench, backlog run (seed 21)    lane RTL of 7508cf0              lane RTL of efade61
=============================== ================================ ===========================
overlap counters, third round   6,058 of 7,338 dropped matches   7,338 of 7,338
bench result                    15 of 16 items (backlog fails)   16 of 16 items
=============================== ================================ ===========================

Both columns are ``signoff run signoff/psr_top.toml --only bench`` with the bench
of efade61, the left one in a copy of the checkout with the lane RTL of 7508cf0.

The three-round case takes 50 s of simulation in all 12 runs, against 44 s with
two rounds. The bench does not check the kept counters when a span queue fills:
at lengths of 2 and 3 the case counted 1,305 kept text matches where the lanes
counted 763, because a span that finds its queue full is counted as late and
not as kept, and the replay cannot tell a full queue from a late record word.
Those lengths are therefore not among the runs, and the late count is checked
against the replay only at lengths above ``MAX_PATTERN_BYTES``.

Layout
------

The change is in the lane's RTL after the freeze, so the lane and the top were
built again from synthesis, by ``make signoff RECORD=--record`` in a fresh clone
of efade61 with an empty build folder (12-27 08:00 UTC). The lane (lane-c7)
reached GDS with 54,292 cells after the global route's repair (66.1% of the
rows), and its sign-off failed on two items::

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_classmap.u_map.u_macro/A_DIN[2] 0.6263 ns (at most 0.5952)
   FAIL  slack        29 of 30 items passed
     fail setup/func/slow_1p08V_125C: -0.093625 ns (at least 0), rp_valid to back_busy$_SDFF_PN0_/D

Both pins are driven by hold delay cells (``sg13g2_dlygate4sd3_1``) that the
global route's hold repair put far from their loads. On ``rp_valid`` the delay
cell stands at the pin and drives the 200 um wire to the input buffer (52 fF,
0.89 ns of the path), and the path into the busy flag has 3.0 ns inside under
the lane's budget split. The flow closes the lane with the functional budgets
(5.5 ns inside), so neither repair saw a miss, and the ECO, which timed the
routed lane with the functional budgets too, read +0.068 ns there. At the class
map SRAM, a delay cell drives the data pin 110 um away, and the SRAM's input
allows 0.60 ns of slew, less than a cell's.

Of the lane's 579 delay cells, 155 drive more than 60 um of wire (44 more than
400 um) and 15 drive an SRAM pin. Only the two above break a limit of sign-off.

The ECO (4768230) now reads the lane's budget split beside the functional
constraints, and puts a ``sg13g2_buf_4`` beside every hold delay cell on a path
that misses setup or that drives an SRAM pin, so that the buffer drives the
wire. A trial on lane-c7's routed database buffered 16 delay cells (15 at SRAM
pins, the one on ``rp_valid``), read +0.068 ns of setup after sizing with the
split loaded, inserted the same 20 hold buffers as before and rerouted 108 nets.
The top's global route has one delay cell at a store pin.

make was stopped, and the same clone was pulled to 4768230 and ran ``make
signoff RECORD=--record`` again (12-27 09:16 UTC), which redid the lane from its
ECO (lane-c8) and the top from its floorplan on lane-c8's views (top-31).
Lane-c8 passed its sign-off (SIGNOFF PASS, 28 checks) and the release checks
(``signoff run --release``, 29 checks)::

   report: 5_3_eco 112611 cells, 1386354 um2, 100.0% of the rows, WNS 0.000 ns, TNS 0.000 ns
   SIGNOFF PASS psr_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=============================== ================ ================ ================
lane                            lane-c6          lane-c7          lane-c8
=============================== ================ ================ ================
commit                          e214072          efade61          4768230
logic cells (synthesized)       35,034 (46,043)  34,969 (45,798)  34,969 (45,798)
setup, func, slow (ns)          +0.013           -0.094           +0.053
hold, fast (ns)                 +0.052           +0.038           +0.038
worst SRAM pin slew (ns)        within           0.626 (0.595)    within
power (mW)                      76.37            --               76.57
=============================== ================ ================ ================

Top-31, built on lane-c8's views, failed one item of its sign-off, the
clock-pin slew at the typical corner::

   FAIL  clocks       14 of 16 items passed, 463 s
     fail slew/func/typ_1p20V_25C: 152.87 ps (at most 150), u_collector.g_lane[2].u_buffer.head[12]$_DFF_P_/CLK; 1 of 5036 pins over

That register stands 775 um west of the split buffer that drives it. The tree's
far-sink split gives all the far sinks of a leaf one buffer, placed at the far
sink nearest their centre, and the leaf's other far sinks lay east. It is the
only register of top-31 more than 336 um from its clock driver, and the lane
has none over 130 um. In top-31 the register's hold into D has 0.27 ns at the
fast corner and its setup paths more than 3 ns, so a later clock costs
nothing there. An ECO step (811acce and c32ee6e) was added that puts a buffer
beside every register whose clock pin lies more than 400 um from its driver.
A copy of the clone and its build folder ran ``make signoff RECORD=--record``
at c32ee6e (top-32). The lane's ECO wrote its database byte for byte as at
4768230, and the top's ECO buffered that one register::

   eco: u_collector.g_lane\[2\].u_buffer.head\[12\]$_DFF_P_/CLK 775 um from clock_split_1012044, buffered beside it
   eco: 775 nets to route again
   PASS  clocks       16 of 16 items passed
   FAIL  antenna      0 of 1 items passed
     fail nets: 1 nets break an antenna rule: net14831 on Metal4 at fanout10713/A (ratio 230.51, at most 200.00)

The clock-pin slew fell to 111.4 ps, but one of the nets that the ECO routed
again broke the antenna rule. After its reroute the ECO's antenna check found
three nets over the rule (``scan_in[17]``, ``scan_in[18]`` and ``net14831``),
inserted 4 diodes in one round of repair and routed again, and it does not
check again after that route, so ``net14831`` reached sign-off still over the
rule. Top-31's ECO went through the same round and came out clean. With no time for another
run of the top's sign-off and own checks, 811acce and c32ee6e were reverted, and
top-31 stands with the clock-pin miss listed. Two fixes are open: buffer each
group of far sinks that lie together in the tree's far-sink split, which
removes the cause, and an ECO that checks antennas again after each round of
repair and repeats the round while any net is over the rule.
