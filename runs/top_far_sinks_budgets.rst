Top: far clock sinks in groups and the lanes' input budgets in the ECO
======================================================================

Top-31 (the run of 4768230) failed its sign-off on one item, the clock-pin slew
at the typical corner: 152.87 ps against 150 at
``u_collector.g_lane[2].u_buffer.head[12]``. This record follows the two
fixes that came after it and the run that they gave.

Far clock sinks in groups
-------------------------

After the tree is built, ``split_far_clock_loads`` (flow/psr_top/backend.tcl)
gives the sinks of a leaf net that lie over 80 um from their driver a buffer of
their own, because the tree builder leaves some leaf buffers on the far side of
the stores from their registers. Up to 4768230 it put one ``sg13g2_buf_8`` for
all the far sinks of a leaf at the far sink nearest their centre. On the leaf of
the failing register the far sinks lay on both sides of that point, and the
register stood 775 um from the buffer.

At e2184e9 the far sinks of a leaf are grouped by place: the sink farthest from
the driver that is not yet grouped starts a group, which takes every ungrouped
far sink within 80 um of it (Manhattan), and each group gets its own buffer at
its sink nearest the group's centre. In top-33 (below) the split found 43 leaf
nets with a sink over 120 ps at placement, as before, and gave them 82 buffers
in place of 43.

The ECO's antenna repair in rounds
----------------------------------

In top-32 (c32ee6e, reverted) the ECO's one round of antenna repair put four
diodes on three nets, routed again and wrote the database without checking
again; one net that the round routed again then broke the antenna rule (ratio
230.51 against 200). At e2184e9 the ECO checks again after each round's route,
and repeats the round up to four times while a net is over the rule, then
reports what is left (sign-off's antenna check judges it). In top-33 the first
check found 2 nets, one round mended both, and the check after its route found
none. In lane-c9 the first check found none, so no round ran.

Top-33: the run of e2184e9
--------------------------

``make signoff RECORD=--record`` in a fresh clone of e2184e9 with an empty build
folder (12-27 13:13 UTC). The lane (lane-c9) came out with the figures of lane-c8
and SIGNOFF PASS (28 checks); ``signoff run -j 4 --release`` on it passed too
(29 checks, 14:53 to 15:41). The top's sign-off failed on one item only::

   FAIL  clocks       16 of 17 items passed
     fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row psr_top:clocks:slew/*/typ_1p20V_25C: remove the row

The clock-pin slew at the typical corner was 109.56 ps at its worst (the
collector's ``g_lane[0].u_buffer.g_entry[0].stored[93]``). Setup was +0.053 ns
(func, slow), hold +0.055 ns (fast), port skew 0.323 ns, cell area 642,060 um2.

Of the project's own checks, flat timing passed (20 of 20: setup +0.053 ns
inside lane 3, hold +0.013 ns at ``ig_cr_tag[6]``), and so did the floorplan
figures after routing (21 of 21, the region at 69.3% of its rows), DC current
density and the flat clock-pin slew. The port-budget check failed on one of 508
items::

   FAIL budget/u_lane1/fti_rp_data: input fti_rp_data[54] uses 6.360 ns outside, budget 6.26 ns (64 bits timed)

make was stopped at 15:48 UTC in the stricter antenna deck on the top's GDS,
which had passed on the lane's (one gate at 212.7 inside the class map SRAM, as
in lane-c8); the scan shift simulation and the four-state check were not run on
top-33.

The lane input over its budget
------------------------------

The flat path to lane 1's ``fti_rp_data[54]`` at the slow corner (read with
``report_checks -through`` on the flat netlists of the top's own check, in the
clone) starts at the west store's read-valid register
``u_store.read_valid[1]``, clocked at 4.353 ns (the lane's registers at 4.063 ns
on average). Its ``sg13g2_nor2b_1`` drives a fan-out tree of ``sg13g2_buf_2``
cells eleven levels deep to the bit's ``sg13g2_nand2_1`` (2.64 ns from the gate's
output), and nine wire repeaters take the bit to the lane (2.05 ns). The lane's
own check of the same path had 0.898 ns to spare, since the lane's view keeps
0.45 ns inside where the budget split leaves 2.0 ns. In top-31 the same port had
met its budget by 10 ps.

The top's flow times a lane input only against the lane's view, whose setup arc
gives the time that the lane keeps inside, so nothing in the flow held these
paths to the budget. At 8a49cc0 the ECO (flow/psr_top/eco.tcl, read by
flow/eco.tcl on the extracted wires ahead of its first report) reads the
budgets from the lane sign-off's port entries, takes each lane input's time
outside as its arrival at the slow corner less the lane's mean register arrival
(the lane's clock pin plus the midpoint of its view's clock tree paths), and
sets a ``set_max_delay`` on each input that keeps less than 0.1 ns below its
budget, so that the ECO's setup repair sees the budget's slack less 0.1 ns. The
limit's value is calibrated on the timer (a trial limit, the slack read, the
limit moved by the difference).

On top-33's routed database the ECO read six lane 1 inputs within 0.1 ns of
their budgets (``fti_rp_data[54]`` at 6.456 ns by its own estimate, against the
flat check's 6.360), and a trial of its sizing repair in a scratch session (3
threads) resized three cells and left the closest input 0.245 ns below its
budget by the same estimate. The ECO of 8a49cc0 was then run in full on a copy
of top-33's routed database, at 4 threads (the flow's are 8, so this is a trial
and not the layout of a run), with the final stage after it, in the clone of
e2184e9 (12-27 15:50 to 16:12 UTC). It routed 342 nets again (top-33's ECO: 334),
mended two antenna nets in one round, and ended with WNS 0.000 ns under the
limits. The port-budget check (``checks/port_budgets.py``) was run on it with the
flow's own slow-corner parasitics in place of sign-off's, and on top-33 the same
way for reference:

================================== ===================== =====================
lane 1 input, outside the lane     top-33                ECO of 8a49cc0, trial
================================== ===================== =====================
``fti_rp_data`` (worst bit 54)     6.360 ns (FAIL)       6.083 ns
``rp_data`` (worst bit 54)         6.089 ns              5.811 ns
port-budget check                  507 of 508 items      508 of 508 items
================================== ===================== =====================

The reference column equals the figure of the check on sign-off's parasitics
(6.360 ns), so the flow's extraction reads this path as sign-off's does.

Top-34: the clean-clone run of 8a49cc0
--------------------------------------

``make signoff RECORD=--record`` in a fresh clone of 8a49cc0 with an empty build
folder (12-27 15:49 to 18:09 UTC) ended with 6 steps passed and 0 failed. The
lane (lane-c10) wrote the final DEF of lane-c8 and lane-c9 byte for byte, and the
top's clock tree and global route databases were byte for byte top-33's. The
top's ECO set the same six limits as in the trial, routed 342 nets again, mended
two antenna nets in one round, and wrote the layout that the trial had shown:

=================================== =============== ===============
figure                              top-33          top-34
=================================== =============== ===============
top sign-off                        FAIL (pending   SIGNOFF PASS,
                                    row only)       29 checks
setup, func, slow corner            +0.053 ns       +0.055 ns
hold, fast corner                   +0.055 ns       +0.055 ns
clock-pin slew, typical corner      109.56 ps       109.56 ps
port-register skew, slow corner     0.323 ns        0.322 ns
lane 1 ``fti_rp_data``, outside     6.360 ns        6.083 ns
closest lane port budget            -0.100 ns       0.136 ns
                                    (``fti_rp_      (lane 1
                                    data``)         ``fti_ev_busy``)
flat timing, setup and hold         +0.053, +0.013  +0.053, +0.013
region utilization after routing    69.3%           69.3%
cell area                           642,060 um2     642,065 um2
=================================== =============== ===============

The stricter antenna deck marked no gate over 220 in either level; besides the
lane's gate at 212.7 inside the class map SRAM it found one at 200.7 in the top,
6.81 um inside the west store's west edge. ``signoff run --release`` gave
SIGNOFF PASS on top-34 (30 checks, 17:34 to 17:46) and on lane-c10 (29 checks,
17:47 to 18:11), each run by hand in the clone.
