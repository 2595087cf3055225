Collector: short words ahead of a start word
============================================

The latency budget counted a collector wait of one word of each other context,
which holds for full words. A lane can also pass several words of few bytes in
quick succession, and the budget did not bound that case. When a context ends a
packet with a 1-byte end word and then carries a packet of 1 byte in each of two
words, its lane passes three words two cycles apart. If the other context's start
word has just taken a context freed by a last credit, its first word reaches the
collector right behind those three. With the other lanes doing the same, the
first-in, first-out lane buffer served each lane every fourth cycle, and the
first word waited about 12 cycles instead of 7.

Test
----

The workload run now ends with eight short-word rounds on the ``short_words``
case (*Test vectors*, section Cases). Each round starts from an idle block with a
credit-paced source and ``eg_ready`` high. Every lane takes a 64-byte whole-word
packet, then in its other context a packet whose end word carries 1 byte. At
their last credits the source starts a 168-byte whole-word packet and a packet of
1 byte in each of two words, at the edge that samples the credit. The second
packet is picked by length, as its start word goes out, so that its last byte is
scanned a target number of cycles (9 to 11) after the first packet's. The first
lane's target steps through the range and the other lanes' targets are drawn from
the seed. Each round checks that the long and the 2-byte packets took their
predecessors' contexts at the edges of their last credits, and that in some lane
the three 1-byte words and the long packet's first word left within 16 cycles.
Every byte is held to the bound of 160 cycles, and the egress words, checksums
and counters are checked as in the other phases.

Result before the fix
---------------------

``signoff run signoff/psr_top.toml --only bench`` on the RTL of 08f0d6f fails the
workload run and passes the other eleven::

   [104427] workload: short-word latency round 0: worst byte by lane 162 159 159 162, long packet's first word 162 159 159 162, cycles from the first to the last of it and the three 1-byte words 11 12 12 11
   [109972] workload: short-word latency: worst byte 162 cycles, tag f400 word 0 in lane 3 context 1
   FIGURE latency_cycles 162
   BENCH FAIL (11 errors in workload)

======= ============================ ====================
round   worst byte by lane 0 to 3    over 160
======= ============================ ====================
0       162, 159, 159, 162           lanes 0 and 3
1       161, 158, 162, 161           lanes 0, 2 and 3
2       161, 160, 160, 159           lane 0
3       157, 156, 156, 158           none
4       159, 161, 157, 158           lane 1
5       159, 159, 159, 157           none
6       159, 158, 158, 159           none
7       159, 158, 157, 159           none
======= ============================ ====================

In every case the worst byte is the long packet's first word. ``hold`` was never
asserted in the phase. The same run with seeds 1 to 60 failed every time, with a
worst byte of 161 (7 runs), 162 (23) and 163 (30). Sign-off takes no figure from
a failing run, so its ``bench_latency_cycles`` (149) comes from the other runs
until the workload run passes.

The phase adds about 6,900 cycles to the workload run (103,100 to 109,972). Its
CPU time went from 1.70 s to 1.86 s, the best of six runs each. The twelve runs
together took 55 s before and 50 s after, both over the 40-second budget because
of the ``short`` run (about 30 s), and the difference is noise.

Fix
---

Each lane marks its output word's context in ``ot_offset[13]``, and inside each
lane's buffer of the collector the two contexts take turns: after a word of one
context leaves, the oldest word of the other context goes next if one waits. The
words of one context still leave in order. A word whose context has no earlier
word in the buffer then waits behind at most one word of the other context and
one word of each other lane, 7 cycles in all, which is the budget's row
(*Rasalgethi-PSR specification*, Collector wait). The three 1-byte words of the
other context no longer cost the start word a round of the lanes each.

The buffer keeps the words other than the head in a pool of entries with each
entry's context and its rank within the context. To pay for the ranks, the buffer
holds 7 words instead of 8 and the hold threshold is 3 instead of 4, so ``hold``
still rises above 4 words, and the 4 words plus the 3 that can still arrive fit.
A synthesis of the collector alone (Yosys, typical corner, no scan) gives
223,241 um2 against 229,434 for the first-in, first-out buffer of 8 words.

The first top placement with the turn rule missed setup by 0.254 ns from
``eg_ready`` through ``pop`` and the ranks into the head's entry select
(``load_select``). The select is now worked out for both outcomes of ``pop`` and
``pop`` picks one at the end, as the lane choice is, and the next placement met
setup.

Result on the mended RTL
------------------------

``signoff run signoff/psr_top.toml --only design,bench`` on acd887b (the RTL of
5608d86 with this bench) passes all 12 runs, with 469.61 MB/s and a latency
figure of 159::

   [104427] workload: short-word latency round 0: worst byte by lane 159 159 159 159, long packet's first word 159 159 159 159, cycles from the first to the last of it and the three 1-byte words 11 12 12 11
   [109972] workload: short-word latency: worst byte 159 cycles, tag 55c9 word 0 in lane 2 context 1

======= ============================ ============================
round   before (08f0d6f)             after (5608d86)
======= ============================ ============================
0       162, 159, 159, 162           159, 159, 159, 159
1       161, 158, 162, 161           157, 158, 158, 157
2       161, 160, 160, 159           159, 156, 156, 159
3       157, 156, 156, 158           155, 156, 156, 156
4       159, 161, 157, 158           158, 157, 157, 158
5       159, 159, 159, 157           157, 159, 155, 157
6       159, 158, 158, 159           157, 158, 158, 157
7       159, 158, 157, 159           157, 158, 157, 157
======= ============================ ============================

The workload run with seeds 1 to 60, from the same build, passes every time, with
a worst byte of 159 (22 runs) and 160 (38 runs), where the RTL before failed
every seed at 161 to 163. The lined-up rounds give 159 as before. Coverage and
mutants (``--only coverage,mutants`` on d14e10e, before this bench) passed: the
top's two surviving mutants (22 and 25) are the ones listed in the run record
*Mutants: the RTL as Yosys reads it*.

Review of the rule
------------------

A reader who had no part in the change checked the derivation of the collector
wait against the RTL and found its two rules and its table right while ``hold``
stays low, and no fault in the order of a context's words or in the depth of 7.
Rows 4 and 5 of the table come to 34 and 38 instead of 33 and 37 if a byte can be
scanned at the edge that writes the word, and both stay within 38. The reader
also found that short packets in every context can raise ``hold`` with
``eg_ready`` high, with bytes up to 165 cycles after their word on the RTL before
and after this change alike (*Rasalgethi-PSR design review*, case 3.10). That
case had no test and no fix here; both came later (run record *Collector: hold
with the egress never stalled*).

Not derived and not run
-----------------------

- The specification derives the collector wait for runs of up to five words of
  one context behind each other. Longer runs, which only packets of one or two
  bytes give, are not derived, and no run of the bench builds them.
- The twelve runs take 41 to 58 s together on this machine, over the 40-second
  aim, mostly in the ``short`` run.
