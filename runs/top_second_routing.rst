Top: the stores' Metal5 tracks, clock gates and the second routing
===================================================================

Top-3 left 413 router violations, 21 DRC markers and 19 LVS shorts over the two
replacement stores, setup at -1.347 ns from the collector to the egress
registers, clock pins at up to 410 ps, and the stores' read data at up to 222 fF.
Runs top-5 and top-6 changed the top's floorplan and clock tree steps to remove
the causes. Both ran on the same netlist as top-3.

Metal5 over the stores
----------------------

Over a store, a signal has only Metal5, which runs east to west there and cannot
change track, because Metal4 is blocked and the SRAM uses it inside. The grid's
via stacks from TopMetal1 down to the stores' Metal4 supply pins were as tall as
the pins (2.81 um, six cut rows), and the VDD and VSS rows between them broke
more than half of the Metal5 tracks somewhere across the 383 um of the two
stores. The global router counted the tracks gcell by gcell and sent more wires
across than could stay on one track, and the detailed router left them as shorts
and wrong-way jogs.

Each stack is now one cut row tall, and the floorplan blocks Metal5 across each
store along the 136 rows of stacks (272 blockages in all), so that the global
router counts only whole tracks. The global route of top-5 had no overflow, and
its detailed route fell to 4 violations in 10 passes (top-3: 414). Top-6 routes
until no violation is left and reached none in 23 passes; its antenna round left
none either.

Clock gates
-----------

The tree builder hangs the top's 35 clock gates on the lanes' branch of the tree
and balances each gate's own tree apart. On top-3's extracted wires the egress
gate's registers were clocked 0.45 ns ahead of the ungated registers on average,
and the collector's paths into them missed setup by 0.56 ns after the trial ECO.
A stage hook now puts buffers ahead of each gate whose registers are early, after
the tree, after the global route and in the ECO. In top-6 it added 30 buffers at
the tree, 17 at the global route and 6 in the ECO, and the tree stage's setup before repair went
from -0.924 ns (top-3) to -0.663 ns.

Where the tree builder put a leaf buffer on the far side of the stores from its
registers (up to 460 um away in x and 480 um in y), the registers more than
80 um from it now get a buffer of their own. Top-6 split 25 leaf nets.

Results
-------

========================== ========== ========== ========== ========== =========
figure                     top-3      top-5      top-6
========================== ========== ========== ========== ========== =========
tree, before repair (ns)   -0.924     -0.619     -0.663
global route estimate (ns) -0.657     -0.568     -0.423
global route, repaired     0.000      -0.048     -0.032
router violations          414        4 (+10)    0
extracted, before ECO (ns) -1.347     -1.001     -1.351
hold before ECO (ns)       -0.313     -0.313     -0.329
========================== ========== ========== ========== ========== =========

Top-5 ran with lane-3's views and 4 threads; it was stopped in its ECO to free
the cores for top-6. Top-6 ran with lane-4's views and 8 threads, with setup
repaired at 0.4 ns of margin up to the global route. The extra margin did not
carry to extraction: the worst path before the ECO runs from the read pointer of
lane 2's buffer in the collector through a chain of repair buffers, one of which
(a ``sg13g2_buf_1``) drives 152 fF with 0.97 ns of slew, to ``eg_data[37]``.

Sign-off of top-6
-----------------

Top-6's timing ECO (sizing, 551 hold buffers, 6 gate balance buffers, 1,313 nets
routed again) had 27,487 violations in its first detailed-route pass, 987 after
ten and 782 in its twelfth, which alone took 16 minutes. It was stopped there,
about 80 minutes into the route, to leave time for sign-off. The trial ECO on top-3 had likewise stopped at 537 after its ten passes.
The routed database before the ECO was therefore taken through the final stage
(``build/top6n``, copied to ``build/psr_top``) and signed off with
``signoff run signoff/psr_top.toml --record -j 6`` (19:59 to 20:21).

The verdict is SIGNOFF OPEN with 26 checks passing. Routing, DRC, LVS and
antenna pass, where top-3 had 413 router violations, 21 DRC markers, 19 LVS
shorts and 19 antenna nets, so their rows left ``signoff/pending``. The stores'
read data are within their load limit. Open and listed: setup -1.351 ns and hold
-0.329 ns (slow) and -0.264 ns (fast), all before the ECO; the west store's BIST
inputs at up to 1.29 ns of slew, one buffer with 15 loads and ``scan_in[19]``
unbuffered; two clock pins, the worst at 827 ps on a register 443 um from its
leaf buffer across the stores; and the mutant score (25 of 30). IR drop 0.50% at
325.35 mW.

For comparison, ``make signoff`` in a clean clone of 8489ff2 (top-c1, the flow of
top-3 with its ECO run by make) reached setup -0.429 ns and hold -0.040 ns after
its ECO, but kept 543 router violations, 13 DRC markers and 31 LVS shorts over the
stores, and was SIGNOFF FAIL.

The project's own checks on lane-4 and top-6 (``runs/own_checks_top6.txt``):
flat timing fails with the top's timing (setup -1.351 ns, hold -0.302 ns slow and
-0.264 ns fast), 468 of 508 lane ports are within their budgets, and the top's
region holds 75.0% of its rows against the check's 70%; TopMetal2 spacing, DC
current density and clock-pin slew pass. The scan shift simulation passes on
both final databases.

The stricter antenna deck that ``signoff help closing`` gives (the kit's deck,
with a driver that only a higher metal joins no longer counted as a diode) ran by
hand on top-6's GDS in 16 minutes (21:10). It marks four gates: one at the facing
edge of lane 1 (1430.5, 780) and its mirror in lane 2 (5130.0, 780) at a
cumulative ratio of 282.6, one inside the west store's outline (3133, 658) at
233.7, and one in the region (3020.5, 1097) at 200.8, against 200. The page
allows up to 220 to stand, so three remain misses.

Not done: the ECO of top-6 and its sign-off.
