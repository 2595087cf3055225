Collector: hold with the egress never stalled
=============================================

The latency budget assumes that ``hold`` stays low while ``eg_ready`` is high.
When every context ends its packets in words of 1 payload byte, the eight
contexts' short words can reach the collector close together, a lane's buffer
passes 4 words, and ``hold`` stops every lane for a few cycles at a time. A byte
whose word waits through two such stops leaves a few cycles past the bound of
160 (*Rasalgethi-PSR design review*, case 3.10). This record covers the test of
that case and the collector's fix.

Test
----

The workload run now ends with ten collector hold rounds on the
``collector_hold`` case (*Test vectors*, section Cases). Each round starts from
an idle block with ``eg_ready`` high and opens a long packet in every context on
consecutive edges. Every context then carries four pairs in turn: a packet of
8m + 1 payload bytes at a whole-word offset, whose end word carries 1 byte, and a
packet of 2 payload bytes at offset 8k + 7, which carries 1 byte in each of its
two words. The source keeps eight packets open.

Pair j has the same m in all eight contexts, and every credit of a round is
answered at the same edge, so the contexts stay in step. Round 0 is the case as
the review gives it, with m = 7 (57-byte packets), answers at once and each start
word 0 or 1 edge after the last credit that frees its context. Each later round
draws its four values of m from 2 to 12 and its pair of start edges (0 and 1, 1
and 2, or 2 and 3) from the seed, and the nine later rounds take the answers 0 to
8 once each, in an order drawn from the seed.

The port takes one word an edge, so the source reserves an edge for every word
it owes. A start word may take the edge of a further word that can still go
within 8 edges of its credit, and the due word whose time runs out first goes
when two meet. A further word never goes later than 8 edges after its credit.

Every egress word, adjustment and counter is checked as in the other phases.
The long packets each hold one text and one binary identifier, so the expected
counts follow from the number of long packets sent. Every byte is held to the
bound with an error that names its lane, context, tag and word and counts the
rises of ``hold`` between its ingress and egress. Each round reports its worst
byte by lane and the ``hold`` it saw. The phase's worst byte counts in
``FIGURE latency_cycles`` like any other. The phase fails when the case was not
built:

- a start word took another context than the source aimed at, or did not
  follow a packet of the other kind in its context,
- a start word went more than 3 edges after its freeing credit without being
  held back by ``hold``, by another word at the port or by the top's pointer,
- fewer than three quarters of the start words went 0 to 3 edges after their
  freeing credit,
- a further word went at another edge than its round's answer without a reason
  of the same kind, or later than 8 edges after its credit,
- a context carried fewer than two pairs in a round, or the phase never
  answered at 0 or at 8 edges or never sent a start word 0 or 1 edge after its
  freeing credit.

``hold`` is not a port, so the bench counts a cycle of it wherever ``ig_ready``
is low in a running session with ``eg_ready`` high.

You run the phase alone from a build of the bench with ``+phase=collector_hold``
added to the workload run's command (the ``.cmd`` file beside the run's log
under ``build/signoff/psr_top/bench``), and ``+seed=N`` for another draw.

Result on the present RTL
-------------------------

``signoff run signoff/psr_top.toml --only bench`` on this bench and the RTL of
7e437b6 fails the workload run and passes the other eleven::

   [110712] workload: collector hold round 0: pairs of 57 57 57 57 payload bytes, answers 0 edges after the credit, start words 0 or 1 edges after the freeing credit, from lane 0 context 1
   ERROR [111099] workload: collector hold: lane 3 context 0 tag b682 word 6 left 162 cycles after its ingress word, over the bound of 160 (hold rose 2 times in between)
   ERROR [111238] workload: collector hold: lane 3 context 0 tag 99f2 word 6 left 163 cycles after its ingress word, over the bound of 160 (hold rose 2 times in between)
   [111385] workload: collector hold round 0: worst byte by lane 160 160 160 163, hold raised 4 times for 32 cycles
   [118527] workload: collector hold: 496 of 560 start words went 0 to 3 edges after their freeing credit
   [118527] workload: collector hold: worst byte 163 cycles, tag 99f2 word 6 in lane 3 context 0, hold raised 2 times between its ingress and egress
   [118527] workload: collector hold: hold raised 24 times for 102 cycles with eg_ready high, 6 words over the bound of 160
   FIGURE latency_cycles 163
   BENCH FAIL (6 errors in workload)

All six errors are bytes over the bound, and every check of the shape passed. The
throughput is unchanged at 469.61 MB/s. Sign-off takes no figure from a failing
run, so its ``bench_latency_cycles`` (149) comes from the other runs.

===== ====== ============== =========== ======================== ==========
round answer m of the pairs start edges worst byte, lanes 0 to 3 hold rises
===== ====== ============== =========== ======================== ==========
0     0      7, 7, 7, 7     0 or 1      160, 160, 160, 163       4
1     1      4, 4, 12, 8    2 or 3      156, 159, 157, 161       4
2     7      5, 4, 7, 5     1 or 2      148, 146, 144, 149       0
3     6      8, 5, 8, 8     1 or 2      149, 149, 147, 148       1
4     2      2, 5, 6, 5     0 or 1      159, 155, 156, 159       5
5     5      7, 12, 7, 7    0 or 1      150, 147, 148, 150       2
6     3      4, 8, 9, 6     1 or 2      152, 154, 154, 152       4
7     8      5, 4, 6, 8     1 or 2      145, 145, 143, 145       0
8     0      6, 6, 12, 3    0 or 1      162, 158, 157, 162       4
9     4      11, 3, 9, 2    1 or 2      150, 150, 149, 149       0
===== ====== ============== =========== ======================== ==========

The phase alone with seeds 1 to 20 (``+phase=collector_hold +seed=N``, the same
bench built locally at -O0) failed every time, on bytes over the bound alone:

========== ===== ============================== =====================
worst byte seeds lane of the worst byte          bytes over the bound
========== ===== ============================== =====================
162        2     1 (2)                           2 and 4
163        6     0 (2), 1 (2), 3 (2)             3 to 6
164        2     3                               5 and 9
165        3     0, 3 (2)                        5 to 10
166        6     3                               5 to 10
167        1     3                               3
========== ===== ============================== =====================

Each lane went over the bound in some seed (lane 2 at 162 at most), and round 0
went over in every seed. Of the 109 bytes over the bound in the twenty runs, 5 saw ``hold``
rise once between their ingress and egress, 86 twice and 18 three times. Rounds
in which ``hold`` never rose reached 145 to 150 cycles at worst. Between 81% and
92% of the start words went 0 to 3 edges after their freeing credit.

The phase adds 8,555 cycles to the workload run (109,972 to 118,527). Its CPU time
went from 3.50 s to 3.81 s, the best of five runs each. The twelve runs took 101 s
together in the sign-off run, against 80 s for the same command before the
change on the same machine, which was busy with other jobs at both times.

Fix
---

A context passes at most four words two cycles apart (a whole word, an end word,
the start word of a packet of one or two words and that packet's end word), so a
lane whose two contexts run together delivers 8 words in 8 cycles, and the
collector's first turn for the lane can come in the fourth of them. The buffer
then holds 7 words (*Rasalgethi-PSR specification*, Bursts into a lane buffer).
Each lane's buffer was deepened so that 7 words raise no ``hold``, and the
headroom above the level was cut to one word:

- ``hold`` is judged on the count with the cycle's push and without its pop, so
  it rises at the edge that takes a buffer past 7 words, and ``eg_ready`` stays
  off its path.
- The collector takes a lane's word only at an edge where the lane's gate is
  open. A word presented while ``hold`` is high waits in the lane's frozen output
  register and is taken at the edge that reopens the gate, so no word reaches a
  buffer after the edge that raises ``hold``.
- ``COLLECTOR_DEPTH`` is 8 and ``HOLD_THRESHOLD`` 1.

Two deeper buffers were tried first, with the old rule that takes the word of
the edge after ``hold`` rises and its headroom of three words. The top's region
did not place with either (``make top-place`` on the lane's placed views, in a
scratch checkout)::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.134884, HPWL increase: 28.848%.
   [WARNING GPL-0999] Revert to iter: 1004 overflow: 0.250 HPWL: 1466342351
   [ERROR DPL-0036] Detailed placement failed.

======================================== ======== ================= ==========================
buffer, rule                             commit   region at the     placement
                                                  floorplan
======================================== ======== ================= ==========================
7 words, level 4 (before)                7e437b6  49.2%             placed
10 words, level 7, headroom 3            0719488  64.7%             diverged, legalization failed
9 words, level 7, headroom 2             trial    58.6%             diverged at densities 0.7 and 0.8, legalization failed
8 words, level 7, headroom 1             6cfd49a  53.7%             placed
======================================== ======== ================= ==========================

Result after the fix
--------------------

The same command on the RTL of 7eed530 passes the workload run, and every byte
of the phase leaves within the bound with no rise of ``hold``::

   [111362] workload: collector hold round 0: worst byte by lane 155 155 153 156, hold raised 0 times for 0 cycles
   [119265] workload: collector hold: worst byte 156 cycles, tag 99f2 word 6 in lane 3 context 0, hold raised 0 times between its ingress and egress
   [119265] workload: collector hold: hold raised 0 times for 0 cycles with eg_ready high, 0 words over the bound of 160
   FIGURE latency_cycles 159
   BENCH PASS

===== ====== ==================== =========== ======================== ==========
round answer payload bytes of the start edges worst byte, lanes 0 to 3 hold rises
             long packets
===== ====== ==================== =========== ======================== ==========
0     0      57, 57, 57, 57       0 or 1      155, 155, 153, 156       0
1     1      57, 89, 41, 49       2 or 3      154, 155, 153, 155       0
2     7      41, 65, 65, 89       1 or 2      148, 144, 144, 149       0
3     6      89, 33, 89, 73       1 or 2      149, 145, 145, 148       0
4     2      17, 57, 65, 81       0 or 1      153, 154, 153, 152       0
5     5      97, 89, 97, 33       1 or 2      150, 150, 147, 151       0
6     3      41, 33, 97, 33       0 or 1      151, 150, 151, 151       0
7     8      33, 73, 49, 17       0 or 1      145, 143, 143, 145       0
8     0      89, 65, 81, 97       2 or 3      155, 153, 154, 155       0
9     4      57, 97, 81, 57       2 or 3      151, 146, 150, 149       0
===== ====== ==================== =========== ======================== ==========

The rounds draw other lengths than on 7e437b6 because the earlier phases of the
run take a different number of draws. The phase alone with seeds 1 to 20, from
sign-off's build of the bench, passed every time with a worst byte of 156
(19 seeds) or 155 (seed 11) and no rise of ``hold``. The backpressure run
failed its hold edge case e) at the deeper buffers, because ``hold`` then rose
in a gap between the credits that the case needs just after the rise. The case
now starts its egress stall one cycle later in each finding run until ``hold``
rises with a credit on its way (ca7358a), the hold cases' stall is 200 cycles,
and the stall sweep runs to 61 cycles, so that 15 of its 36 stalls raise
``hold``. With these changes all twelve runs pass on 9e0387f (``signoff run
signoff/psr_top.toml --only bench``: 16 of 16 items, 99 s of simulation).

Layout run
----------

The layout run of 0e4d2f3 (lane-c20, top-47) placed the region at 53.7% of its
rows at the floorplan, inside the window of the 52% target, routed the top with
no violation and signed off both levels (``runs/make_signoff_0e4d2f3.txt``). The
top's worst setup path now runs from ``eg_ready`` into a buffer's ``direct``
register, through the pop of the grant:

========================== ======================== ========================
figure                     top-46 (7 words, a96f4ec) top-47 (8 words, 0e4d2f3)
========================== ======================== ========================
setup, slow corner         +0.562 ns                +0.274 ns
hold, fast corner          +0.040 ns                +0.056 ns
cell area in sign-off      613,006 um2              662,782 um2
logic cells                16,211                   17,208
region after routing       66.7%                    72.2%
========================== ======================== ========================

The region after routing is over the project's limit of 70%, and the floorplan
check of ``checks/run_all.sh`` fails on that item alone::

   FAIL utilization/region: 72.2% (33475 cells, 650,533 of 901,013 um2 of rows), at most 70%

Not checked
-----------

- The largest fill of a lane's buffer in these runs is not recorded. The bench
  has no view of the counts, and that no run raised ``hold`` shows only that no
  buffer passed 7 words.
- Further short packets that follow at once in both contexts of one lane
  (design review case 3.11) can still pass 7 words in a buffer. No run builds
  that case.
- With the contexts in step the port is full around the packet ends, so not
  every word goes at its drawn edge. In the sign-off run 44 of the 560 start
  words waited for the port past the third edge after their freeing credit and
  20 were held back by ``hold``, and in round 0, 41 further words were answered
  later than at once to make room for a start word.
- The opening start words of each round are not timed against a credit.
- A first version of the source drew m for each packet and the answer for each
  credit. The contexts then drifted apart, and no round after the first raised
  ``hold`` (worst byte 152). Answers that vary within a round are therefore not
  part of the test.
- Coverage, mutants and the gate-level runs were not run on this bench. The
  twelve runs stay over the 40-second aim.
