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

Clock trees, the head's selects and the router's layers (top-17 to top-20a)
---------------------------------------------------------------------------

Top-16's global route was read again from its database after the tree. A probe
script ran the same global route with ten rounds of overflow repair and the
congestion report on (``-allow_congestion``): the tree builder's non-default rule
(double spacing on the upper half of every clock tree, the builder's default) was
on 2,341 clock nets, and the router, finding overflow, dropped the rule of one
collector clock net at a time and ran its rounds again after each: 18 nets in
the 8 minutes before the probe was stopped. With every rule cleared before the
route, the same placement routed without overflow in 28 rounds (2 min 35 s). The overflow that ten rounds left
(240, mostly vertical on Metal2 and Metal4) lay between lane 1's east edge and
the west store, 400 to 550 um up, where lane 0's and lane 1's collector buffers
take the lanes' output words.

The cell density there, counted in 40 x 50 um bins, was 60 to 80% after
placement and 95 to 110% after the tree. Of the 158,000 um2 that the tree and
its repair added to the cells (539,996 um2 placed, 698,007 after the tree),
87,046 um2 were 1,919 tree buffers, all
``sg13g2_buf_16``: the builder split each of the collector's 33 gated clocks
(114 registers each) into five levels down to four registers a leaf, and put its
largest buffer at every level. 1,462 hold buffers came next (24,057 um2), more
than half of them on the paths into the head registers, whose gates are clocked
0.7 ns late.

- Top-17 (2f0922f, no non-default rule, top-16's placement): the global route
  ended without overflow in 141 s, at -1.278 ns before its repair (a read pointer
  of lane 1's buffer through a fan-out tree whose buffer drove 557 fF), but the
  incremental route after the repair was still in its overflow rounds 40 minutes
  later, single-threaded, and the run was stopped.
- Top-18 (d072432, top-16's placement): tree buffers ``sg13g2_buf_8`` between
  levels and ``sg13g2_buf_4`` at the leaves. After the tree and its repair the
  cells take 62.0% of the rows (top-17: 65.5%), 660,928 um2 against 698,007,
  with the same skew (2.747 ns setup skew between the lane clock pins and the
  stores' data registers, against 2.799) and setup and hold met. The global
  route ended without overflow in 30 s (10 rounds), at -0.043 ns before its
  repair; after the repair setup was met and hold was -0.119 ns, left to the ECO.

Top-18's detailed route converged in 575 s, and 203 s more for its antenna
round. On the extracted wires before
its ECO it missed setup by 0.439 ns on 18 endpoints, all head registers (17 of
lane 0's buffer), and hold by 0.089 ns. Every failing path ran from a buffer's
``read_pointer`` through 15 buffers and gates to ``head``: the synthesized
7-to-1 multiplexer decoded the binary pointer, and each decoded select fanned
out to 114 bits behind fan-out limits of 8, with a hold delay cell of 0.73 ns
on the pointer's output, because the head registers are clocked 0.7 ns late.
The ECO repaired hold (met) and left setup at -0.679 ns.

- Top-19 (df8fdce, the RTL change *Select a collector buffer's oldest word
  with registered selects*): the read pointer is kept once more one-hot and a
  register says whether the buffer will hold at most one word, so the head's
  AND-OR takes its selects from registers. Synthesized top 648,471 um2
  (was 660,414). After the tree -0.033 ns (a store's read data, a register of the
  replacement read pipeline), after the global route 0.000 ns, hold -0.171 ns.
  Its reroute after the repair then stopped with GRT-0232 (congestion too high)
  on the nets that the repair and the gate balancing touched; with
  ``-allow_congestion`` on the incremental reroutes the next attempt stopped
  in ``repair_design`` with ODB-1200, on an edge diode that the gate balancing
  hook had taken off and made again before the repair. The diodes are now made
  again after the repair (82f7f93). The third attempt passed the stage: setup
  met after the repair (0.000 ns, 62.5% of the rows), hold -0.171 ns left to the
  ECO, and the final reroute ended with some overflow (GRT-0115; the router
  writes no congestion report for an incremental reroute, so the amount is not
  known). Each incremental reroute of this stage (after the repair, and in each
  round of the antenna repair) took minutes in the router's overflow rounds,
  single-threaded, and the detailed route then stopped at its start with
  DRT-0352: it does not route guides that the global router left congested.

- Top-20a (0ed2e70, top-19's tree): the global router keeps 50% of Metal2 and
  40% of Metal3 back instead of 65% and 50%. The first route needed 8 rounds
  (20 s), no reroute after it found overflow, and after the stage's repair setup
  and hold were met at 62.4% of the rows. A run with 40% and 30% (top-20b) gave
  the same at the global route and was stopped in its detailed route, which
  started from more violations (11,727 against 8,294 after the first iteration).
  Top-20a's detailed route converged in 754 s. On its extracted wires before the
  ECO, setup was met and hold missed by 0.076 ns (TNS -0.088 ns). The ECO's
  repair (gate and lane balance, slew repair on the extracted wires: 38 buffers
  and 58 resized cells; hold below the 0.07 ns margin: 259 buffers on 186
  endpoints) touched 787 nets, and the reroute of those nets still had 100 to
  240 violations from its 30th to its 58th iteration. It was stopped. The ECO
  now routes the whole top again from its guides where the reroute of the
  touched nets leaves violations (f8220d8). On top-20a that full reroute
  (34,201 nets, 1,114 s) still left 128 violations, all Metal5 shorts over the
  stores, and the antenna round after it stopped with DRT-0352. Giving the ECO's
  reroutes the global route's layer adjustments (top-20c) left the same 108
  violations after the first reroute, so that was not the cause.
- Top-20d (14d218d, from top-20a's routed database): the ECO repairs only slews
  over 1.5 ns (Liberty's limit 2.5 ns) instead of the earlier stages' 0.5 ns. It
  touched 565 nets, its reroute converged in 223 s with no violation, and hold
  was met on the extracted wires, but setup missed by 0.357 ns on 8 register
  read data bits (``core_rdata``). The ECO's repair had split a buffer of 8 loads
  (the flow's fan-out limit is 7) on the control state's fan-out with a
  ``sg13g2_buf_2`` that drove 239 fF::

      before the ECO   fanout12984/X (sg13g2_buf_4)  8 loads  0.210 pF  0.471 ns
      after the ECO    fanout15136/X (sg13g2_buf_2)  7 loads  0.239 pF  0.736 ns

- Top-20e (1151956, from top-20a's routed database): the ECO repairs fan-out
  only over the kit's limit of 8. It touched 555 nets, its reroute converged in
  219 s with no violation, and after the final stage setup and hold were met on
  the extracted wires (WNS 0.000 ns, hold 0.000 ns at the flow's corners).

Clean-clone runs of ``make signoff RECORD=--record`` were started at 2f0922f
(10:20), d072432 (10:46), df8fdce (11:29), 82f7f93 (11:51), 0ed2e70 (12:20),
f8220d8 (12:46) and 14d218d (13:39), and each was stopped in its lane's flow once
the run above showed that its top would stop or miss: the lane's flow had not
changed, and the top's stages of each clone would have repeated the run above
exactly, at the same thread count and from the same inputs. The one started at
1151956 (14:03) is the run that the README reports.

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
top-17, global route             -1.278       -0.207       66.1%      reroute after repair, stopped
top-18, after the ECO            -0.679       0.000        62.8% (GR) ECO done, setup missed
top-19, after the route's repair 0.000        -0.171       62.5%      detailed route, DRT-0352
top-20a, before the ECO          0.000        -0.076       62.4% (GR) ECO reroute, stopped
top-20d, after the ECO           -0.357       0.000        62.4% (GR) final
top-20e, after the ECO           0.000        0.000        62.4% (GR) final
top-21, sign-off (clean clone)   +0.041       +0.067       72.9%      SIGNOFF PASS
================================ ============ ============ ========== =========================

The rows column is the share of the region's rows that cells take at that stage.

The clean-clone ``make signoff RECORD=--record`` of 0bcdf35 (lane-c3, top-21)
gave SIGNOFF PASS at both levels: the top's sign-off passed 29 checks, with
setup +0.041 ns (slow corner) and hold +0.067 ns (fast corner), port-register
skew 0.354 ns, clock-pin slew 132.2 ps and no DRC marker. Its own checks
failed on flat timing (setup -0.021 ns on lane 2's ``fto_cf_done`` into the
register read data, 0.062 ns worse than the top alone; hold -0.011 ns on 58
egress registers to their ports at the fast corner, 0.078 ns worse than the top
alone), on the port budgets (500 of 508: ``cf_done`` and ``cr_valid`` of lanes 1
and 2 and their twins, 5.77 to 6.27 ns outside against 5.5), on the region's
utilization after routing (72.9% against 70%, top-8: 76.2%) and on the stricter
antenna deck (two gates at 282.6 just inside lanes 1 and 2, as in top-8). The
scan shift simulation of both levels, its run on a broken chain and the
four-state check passed. The whole run took 169 minutes, and make exited with
status 2 because the own checks failed.

Still open
----------

- Flat timing of the top with its four lanes: the two setup endpoints follow the
  same control path as the port budgets below. The hold miss at the egress
  ports comes from the flat run's reference clock for the ports, taken among the
  lanes' registers too: at the fast corner the lanes are clocked about 0.1 ns
  after the top's registers (ECO balance: top 1.726 ns, lanes 1.814 to
  1.837 ns), because the lane balance is struck at the slow corner.
- ``cf_done`` and ``cr_valid`` of lanes 1 and 2 into the top's control logic.
- The top region's utilization after routing, 72.9% against 70%.
- The stricter antenna deck's two gates at 282.6 inside lanes 1 and 2.
- The thread count is pinned per level, not once for every level.
