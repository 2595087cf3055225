Bench: the backlog case and coverage
====================================

No bench run covered the backlog case of *Rasalgethi-PSR specification*, section
Deadlines and fetch order, in which a 40-byte span in each context of a lane is
followed by back-to-back 4-byte spans of the same set. The twelve record words
of the long spans then stay queued while the short spans take the whole slot
rate, and each context holds up to 8 spans in its span queue. The new run
``+test=backlog +seed=21`` sends the ``backlog`` case (*Test vectors*, section
Cases) with all eight contexts busy, a source that answers every credit in 8
cycles and ``eg_ready`` always high. It expects every span to be replaced and
the late counter of every lane to stay at 0.

With 4 span queue entries a context, the RTL of commit 7722b86 fails the run::

   [61535] backlog: lane 0: 49 late record words or full span queues
   [61582] backlog: lane 1: 44 late record words or full span queues
   [61629] backlog: lane 2: 45 late record words or full span queues
   [61680] backlog: lane 3: 51 late record words or full span queues
   [63027] backlog: lane counters: text 576 binary 579 overlap 0 late 189 parity 0 packets 64
   BENCH FAIL (208 errors in backlog)

The failing words carry the original bytes of the dropped 4-byte spans. With
``SPAN_QUEUE_DEPTH`` at 8 and the 3-bit span number, the same run passes::

   [63013] backlog: lane counters: text 672 binary 672 overlap 0 late 0 parity 0 packets 64
   FIGURE latency_cycles 145
   BENCH PASS

Coverage
--------

Two stimulus gaps were left. No payload was ever all zero after its
replacement, so the adjustment's nonzero form of zero (0xFFFF) was never
formed. The ``overlap`` case now ends with four such packets. No core reset
met a feed word on its way through the feedthrough to an outer lane, so the
lanes never took a word in their reset cycle. The ``resets`` run now resets the
core 0 to 7 cycles after the first start word of a session, which goes to lane 0
context 0, and checks the block after each reset as before.

The table gives ``signoff run signoff/psr_top.toml --only coverage`` and the
same for the lane. Both columns are on the same RTL (span queues of 8 entries and
the revised credit rule), the first with the bench, vectors and configuration of
commit 7722b86:

=========== ============================== ==============================
Level       Before                         After
=========== ============================== ==============================
psr_top     lines 99.36% (1241 of 1249),   lines 100% (1243 of 1243),
            branches 98.40% (555 of 564)   branches 99.29% (557 of 561)
psr_lane    lines 99.73% (746 of 748),     lines 100% (748 of 748),
            branches 98.47% (322 of 327)   branches 99.08% (324 of 327)
=========== ============================== ==============================

At the top, three ``default`` arms of state machines whose unused codes no input
reaches are excluded, with their reasons in ``signoff/psr_top.toml``. The branches still open at both levels are the
``else`` arms of the lane register unit's ``advance`` in SETUP, ACCESS and
CAPTURE, and at the top also the ``else`` arm of ``!hold`` in the control unit's
STORE state. These are the table accesses while ``hold`` is asserted. A table
access is performed only while the session is STOPPED, when every collector
buffer is empty and ``hold`` is low, so no input of ``psr_top`` reaches them.
They are not excluded, because the exclusion would also cover the arm that is
taken.

Runs
----

``signoff run signoff/psr_top.toml --only bench`` with the twelve runs passes
on the RTL with 8 span queue entries::

   PASS  bench        16 of 16 items passed, 84 s
   figures: bench_throughput_mbyte_s=469.71 bench_latency_cycles=144 bench_pattern_bytes=40

The runs take 17.6 s of simulation together, of which the backlog run takes
1.3 s and the resets run 2.2 s.

``signoff run signoff/psr_lane.toml --only bench`` passes with the same runs
(15 of 15 items, tested through ``psr_top_tb.dut.u_lane0`` to ``u_lane3``).

``signoff run signoff/psr_top.toml --only mutants`` is unchanged at 25 of 30
(bar 85%) and 18 of 20 in control logic. The survivors are the five listed in
``signoff/pending`` (0, 21, 23, 26 and 28), and in control logic 90 (a lane
counter's hit decode outside DECODE) and 101 (the ring's ``behind`` test of a
record word). The backlog run catches none of them: 21, 23 and 101 act only on
late record words, and with 8 entries a context the backlog case gives none.

Not checked
-----------

The backlog run was not run on a gate-level netlist. The passing results are on
RTL that was still being changed when they were taken, with ``SPAN_QUEUE_DEPTH``
at 8.
