Top closure: the collector's grant and head registers
=====================================================

Top-8 was SIGNOFF OPEN on three items: setup into the egress registers
(-0.875 ns), hold on 29 scan data inputs (-0.035 ns), and the egress registers
clocked 0.74 ns from the mean of the port registers, because the egress gate was
held 0.7 ns late to give the collector's paths time. Top-8's worst path ran
from a lane buffer's count through the round-robin lane choice and the grant's
fan-out to the 8-entry and 4-lane multiplexers::

    4.3900 ^ u_collector.g_lane[3].u_buffer.count[1]$_SDFF_PN0_/CLK
    7.9824 ^ _15799_/Y (sg13g2_nor2_2)        grant decided
   10.7493 v wire15217/X (sg13g2_buf_16)      after the grant's fan-out
   13.6255 ^ eg_eop$_SDFF_PN0_/D
   -0.8753   slack (VIOLATED)

That is 9.2 ns of data path by structure, so the RTL was changed after the
freeze, in three steps, each keeping the egress stream the same cycle for cycle.
The top's bench passes all its runs after each step with the same figures
(469.71 MB/s, worst latency 144 cycles in the workload), and an assertion in the
RTL checks each new register against the value it stands for. Each assertion
was seen to fire in every bench run on a planted fault (the grant's next pointer
taken as the present one; in the first head version, the head loaded from the
entry at the read pointer).

Registered grant (top-11, top-12)
---------------------------------

The arbiter decides the next cycle's lane from the buffers' next fill state and
the next pointer, once for the case that the egress register takes a word and
once for the case that it does not, and ``eg_ready`` picks one at the end. The
egress gate is balanced like the other gates, and the ECO's hold margin was
raised to 0.15 ns.

- Top-11 (db20fc4, lane-c2's views, 8 threads) placed with WNS -0.395 ns before
  repair, against -2.511 ns in top-8. Its global route ended with two gcells over
  capacity on Metal4 beside the west store (GRT-0116, total overflow 2, Metal4 at
  42.7% overall). With Metal4's layer adjustment at 0.10 instead of 0.15 the
  route was clean (top-11b, run outside make), but repair then stopped:
  ``DPL-0036`` on two ``sg13g2_buf_16`` repeaters, one at (5031.84, 3.78) under
  lane 2 and one in the gap between lanes 2 and 3. The lane's abstract leaves a
  3.15 um strip along its south edge free of obstruction, and the router had led
  a net along it. The floorplan now blocks Metal2 to Metal5 on that strip of
  every lane (a60d44a).
- Top-12 (a60d44a) routed with no overflow, WNS 0.000 ns and hold -0.064 ns at
  the global route. Extracted, before its ECO, setup missed by 0.689 ns from lane
  0's buffer read pointer through the 8-entry and 4-lane multiplexers to
  ``eg_tag[4]``. Its ECO, repairing hold to 0.15 ns, found 2,972 endpoints and
  inserted 2,961 hold buffers, 26 of which the legalizer could not place among
  the locked cells (``DPL-0036``). It was stopped there. The margin is now
  0.07 ns (top-8's ECO inserted 108 buffers at 0.05 ns).

Head registers (top-13 to top-16)
-------------------------------

Each lane buffer keeps its head in a register, so that the egress registers are
fed from registers through the 4-lane multiplexer alone.

- Top-13 (86d1b71) selected the head's next value with ``pop``, which follows
  ``eg_ready`` (3.8 ns outside). After the clock tree the paths from
  ``eg_ready`` through the fan-out to 456 head bits missed setup by 0.932 ns, and
  it was stopped.
- Top-14 (cb97390) clocks each head register through a gate whose enable is
  ``pop`` or a write into an empty buffer, so ``eg_ready`` reaches four enable
  pins. It placed with WNS 0.000 ns after repair (53.9% at the floorplan), but
  after the tree the paths from ``eg_ready`` to the head gates' enables missed
  by 1.213 ns, and by 0.348 ns after the tree's repair, because a gate's clock
  pin sits at the root of its own tree and is clocked early::

      u_collector.g_lane[3].u_buffer.u_head_gate.u_cell/GATE  -1.213 (before repair)
      u_collector.g_lane[3].u_buffer.u_head_gate.u_cell/GATE  -0.348 (after repair)

- Top-15 (48742fa) clocks the four head gates 0.7 ns beyond the ungated
  registers' mean, as the balance held the egress gate up to top-8 (the head
  registers feed only the 4-lane multiplexer). It met setup and hold after the
  tree's repair (WNS 0.000 ns) at 70.3% of the rows, against 64.4% in top-12.
  Its global route did not converge. From 07:30 it ran three rounds of 100
  extra iterations, and a probe on the same tree with rounds of 10 ran 13 more
  (08:42 to 08:58); each round ended by dropping the non-default rule of
  another collector clock net::

      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_0_u_collector.g_lane\[3\].u_buffer.g_entry\[2\].u_gate.gated_clk
      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_collector.g_lane\[1\].u_buffer.head_clk

  Eighteen nets lost their rule: the entries' gated clocks of lanes 0, 1 and 3,
  the head clocks of lanes 1 and 2, one net of the lane-side clock's tree and one
  root delay net. The congestion is therefore in the collector's buffers, whose
  cells and clock nets the head registers and the hold buffers of their 0.7 ns
  skew made denser (1,178 more cells after the tree than top-14). The run was
  stopped at 08:43 and no congestion map was written.

The head registers first came beside the eight entries, 456 flops more. The
top's region started at 54.5% of its rows at the floorplan in top-13 and 53.9%
in top-14 and top-15, against the 52% of the plan (50.9% in top-12). The
floorplan check of ``make ci`` allows 2 points: CI of 4710d9a failed it at
54.2%, and CI of 3befaca passed.

- Top-16 (23f7f87) keeps the oldest word in the head register and the other
  seven in seven entries, so the buffer holds 8 words with top-12's storage
  (660,414 um2 synthesized against 674,857). The region starts at 51.2% of its
  rows, and after the tree's repair setup and hold were met at 65.5% (top-15:
  70.3%). Its global route still ran rounds of extra iterations (three rounds,
  09:05 to 09:23), each ending by dropping the non-default rule of a collector
  entry's gated clock (lanes 0 and 1), and it was stopped so that this session's
  results could be recorded. Top-12's global route, at 64.4% after the tree and
  without the head gates and their skew, had needed none.

Lane budget split (lane-5)
--------------------------

Lane-5 closed the lane with the replacement data and register bus budgets of
the specification in the flow's functional constraints (4 threads, the working
tree of 162c246 with the split in ``func.sdc``). After its ECO it missed setup by
0.014 ns on a delay-line path of its own (``u_back.g_line[1].u_line.assembly[48]``
from ``release_position[0]``), where lane-4's flow had met it. The split
therefore stands in the lane's sign-off constraints only, and lane-c2, closed
with the functional constraints, meets it: the timing checks of its sign-off
(corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions)
pass with setup slack +0.013 ns on ``rp_valid`` into the busy flag.

A clean-clone ``make signoff RECORD=--record`` of 72f1555 (the registered grant
with the ECO's hold margin at 0.15 ns) was started at 06:00 and stopped at 06:35,
in the lane's antenna round, once top-12 showed that its top's ECO would fail.

Results
-------

================================ ============ ============ ========== =========================
run                              setup (ns)   hold (ns)    rows       stage, stop
================================ ============ ============ ========== =========================
top-8 (before the change)        -0.875       -0.035       76.2%      final, signed (OPEN)
top-11, after the tree           0.000        0.000        64.4%      global route, overflow 2
top-12, extracted before the ECO -0.689       -0.053       65.2% (GR) ECO, DPL-0036
top-13, after the tree           -0.932       0.000        70.1%      stopped
top-14, after the tree           -0.348       0.000        68.5%      stopped in global route
top-15, after the tree           0.000        0.000        70.3%      global route, stopped
top-16, after the tree           0.000        0.000        65.5%      global route, stopped
================================ ============ ============ ========== =========================

The rows column is the share of the region's rows that cells take at that stage.

What was not run: no top of the changed RTL reached its detailed route's end
with the final RTL, so none has a sign-off run, flat timing, port-budget figures
or a scan shift simulation. The top's bench, coverage and mutant checks ran on
cb97390 (16 of 16 items, 100% lines and 99.29% branches, mutants 86.7% and 90%).

Still open
----------

- A top of the current RTL routed to the end and signed off. The global route of
  top-16 loops in the collector's gated clock nets. What to read first is the
  congestion map of a route allowed to end with overflow, then the clock nets'
  non-default rule in the collector, the hold buffers that the head gates' 0.7 ns
  skew brings, and the collector's placement density.
- ``cf_done`` of lanes 1 and 2 into the top's control logic (5.70 to 6.04 ns
  outside against 5.5 in top-8).
- The clean-clone ``make signoff`` of one commit.

