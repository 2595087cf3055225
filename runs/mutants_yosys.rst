Mutants: the RTL as Yosys reads it
==================================

The first ``signoff run signoff/psr_top.toml --only mutants`` (RTL of commit
01284bf) stopped before drawing a mutant::

   ERROR mutants      0 of 1 items passed, 62 s
     error run: with no mutant on, run test=workload of psr_top_tb does not pass on
     the RTL as Yosys reads it: BENCH FAIL (400 errors in workload)

Every egress word had its first released byte right and the other payload bytes
0, for example ``0000c46a3ed7fbb6`` for ``6573c46a3ed7fbb6``.

Cause
-----

The output packer wrote the released byte with a variable-base part-select
(``place_word[8*place_index +: 8] = release_byte``). Yosys turns that into a mask
and a shift, and writes the shift as a part-select wider than its 8-bit source
with a negative base (``_41_[$signed(_06_) +: 64]``). The standard reads the bits
outside the source as x and puts the 8 real bits at ``8*place_index``; Verilator
evaluates such a select as if the base were 0, so the byte always landed in lane
0. Icarus ran the same Yosys output correctly, and a three-line test reproduced
the Verilator behaviour. Synthesis reads the RTL as the standard does, so the
netlist was not affected. No other variable-base part-select write is in the RTL.

Fix and result
--------------

The write is a decoded loop with constant selects (commit 95ffd00). Then::

   PASS  bench        15 of 15 items passed, 51 s
   FAIL  mutants      1 of 2 items passed, 370 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The survivors of the 30 are a counter's high-half latch (only visible above
65,535 counts), two on the lane's busy level while an event pulse is pending, a
store request FIFO's read pointer, and an inverted clock pin of one collector
entry gate.

Top bench, second round
-----------------------

With the bench of 0b272ab the top's draw catches 26 of 30 (86.7%, bar 85%) and
18 of 20 in control; the lane's stays at 26 of 30 and 17 of 20 (sign-off of
top-8 at 781e2fc and of lane-4 at ff619ff). The short run now sends single-word
packets until every lane has completed more than 65,536 of them (66,558 to
66,588), while the bench reads each lane's packet counter, low half first, and
checks that it never goes down, that the latched high half reads back, that no
lane counts more packets than start words were accepted and that the totals
match at the end. That catches mutant 0. Other new checks: high-half counter
writes are ignored and low-half writes clear one lane (unit 4 clears all four),
counter clears run in a rotating order, every lane with an open packet reports
busy during the long stall, every lane reports idle once all packets have left,
and a table change that needs different tables is reported as an error. Each was
seen to fail on a broken copy of the RTL outside the repository.

The survivors and why no port-level check in the specification sees them:

- 21 and 23 (a lane's busy ignoring pending counter events): the interface lists
  busy for packet, byte, span, fetch or output words only. Late events do not
  occur at 40 pattern bytes, and a double overlap leaves one event pending for a
  cycle while the lane is busy anyway.
- 26 (a binary request FIFO's read pointer in lane 2): the stuck pointer flips on
  every cycle without a pop, and this FIFO is served when the slot counter is 0,
  so it holds the right value at every service cycle.
- 28 (the inverted clock into the lane-side clock gate): the top's feed and store
  registers move to the falling edge, and in zero-delay simulation lane and
  record words arrive a cycle earlier with the same values; the specification
  bounds latency but fixes no cycle count on these paths.
- Control 90 and 101 need late record words or full span queues, which the
  specification says do not occur with patterns of 4 to 40 bytes.

The short run grew from about 0.8 s to 15 s of simulation, and the bench takes
26.8 s of its 40 s allowance.
