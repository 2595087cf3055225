Bench: start words behind 1-byte words
======================================

The latency budget counts a collector wait of one word of each other context,
which holds for full words. A lane can also pass several words of few bytes in
quick succession, and the budget does not bound that case. When a context ends a
packet with a 1-byte end word and then carries a packet of 1 byte in each of two
words, its lane passes three words two cycles apart. If the other context's start
word has just taken a context freed by a last credit, its first word reaches the
collector right behind those three. With the other lanes doing the same, the
collector serves each lane every fourth cycle and the first word waits about 12
cycles instead of 7.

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

Result on the present RTL
-------------------------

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

Not run
-------

No RTL that bounds this wait has been run with the phase yet, and gate-level
simulation, coverage and mutants were not run with it.
