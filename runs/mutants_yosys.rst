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

Third round: the survivors of the clean-clone run of e214072
-------------------------------------------------------------

The clean-clone run of e214072 left six survivors in the top's draw (21, 23,
26 and 28, control 90 and 102) and seven in the lane's (14, 16, 29 and 30,
control 95, 98 and 108). The bench of ac1288f adds these checks, each written
for one or more of them:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it compares
     - Written for
   * - credit turnaround
     - a credit other than the last at the fourth ``core_clk`` edge after the
       packet's previous word at the earliest
     - top 28 (collector entry gate on the falling edge)
   * - last credit of a packet alone
     - the last credit at the second edge after the end word, in a
       one-at-a-time pass of the errors run (8,024 cycles more)
     - lane 29
   * - release rule at the egress
     - payload byte i leaves only after byte i + ``MAX_PATTERN_BYTES`` + 11
       has been accepted
     - lane 30
   * - tables run
     - two binary patterns renumbered (3 and 4 to 52 and 53), class bits above
       the width set in the second table set
     - lane 14 and 16
   * - control port acknowledge time
     - at most 9 ``mgmt_clk`` edges for a performed access and 8 for a lane
       write (skipped when ``+period_ns`` is more than 1% slower)
     - lane control 98
   * - late-rule case at the end of the backlog run
     - class widths 2, lengths above ``MAX_PATTERN_BYTES``, 8 packets of 120 to
       320 bytes a round, every record word written whole or left unchanged,
       ``eg_csum``, and the kept, overlap and late counters against the replay;
       a third round with both sets matching one byte value at length 4 over 300
       to 400 bytes
     - top control 90 and 102

The third round of the late-rule case found a design fault, the overlap count
lost in long runs of double drops, which efade61 fixes (run record *Lane:
overlap events lost in long runs of double drops*). That change removed the
logic of the top's old survivors 21 and 23 (busy for pending events), and it
changed both draws, so the numbers below are those of the RTL of efade61.

``signoff run --only bench,coverage,mutants`` at efade61 (12-27 08:05 to 08:17
for the lane, 08:19 to 08:41 for the top, 3 jobs each)::

   psr_lane  PASS  mutants  2 of 2 items passed, 691 s
   psr_top   PASS  mutants  2 of 2 items passed, 965 s

=========== ====================== ====================== ============================
level       drawn 30               control 20             survivors
=========== ====================== ====================== ============================
top         28 caught (93.3%)      20 caught, 1 proved    22, 25
                                   equivalent
lane        29 caught, 1 proved    18 caught (90%)        7, control 95 and 108
            equivalent (96.7%)
=========== ====================== ====================== ============================

All of the targeted survivors that are still drawn are caught: top 28 (the
repeat run), top control 90 and 102 (the backlog run), lane 14 and 16 (the
tables run), lane 29 and 30 (the hostnames run) and lane control 98 (the repeat
run).

The survivors, and why no stimulus at the ports tells them apart:

- Top 22 (lane 1's busy ignores its output word register). Busy then falls one
  cycle earlier after a lane's last word. The top's session leaves STOPPING only
  after four idle cycles in a row, and the word reaches the collector, which is
  part of idle, within that window, so the session state does not change.
  ``LANE_STATUS`` busy is read through the control port, whose timing does not
  fix the core cycle that a read samples.
- Top 25 (the next value of a request FIFO's read pointer inverted, in lane
  2's binary set). The pointer then stays on a pop and flips on every other
  cycle. The FIFO is popped and its head is read only in its slot, one cycle in
  four, so over four cycles the pointer flips three times after a pop and four
  times without one, and it is right in every slot cycle. It is the old
  survivor 26.
- Lane 7 (the reset of a packet entry's replaced flag removed). Every entry is
  cleared when it is allocated to a packet, and the flag is read only for words
  of the packet that holds the entry, so its reset value is never read.
- Lane control 95 (the reset of the feedthrough's ``fto_cr_last`` removed). The
  register loads its input on every cycle, and its value is used only with
  ``fto_cr_valid``, which keeps its reset.
- Lane control 108 (a start word also clears a context's outstanding credit).
  A credit other than the last is sent only while the packet is open and
  clears with the packet's next word, and the top assigns a context to a new
  packet only after its previous packet has ended, so the flag is already
  clear at every start word.

With the collector's 8-word buffers (``signoff run signoff/psr_top.toml --only
bench,coverage,mutants`` on 0e4d2f3's RTL), 27 of the top's 30 drawn mutants are
caught and all 20 control mutants. Top 22 and 25 survive as above, and one more:

- Top 7 (bit 3 of a pool count stuck at 0, in lane 3's buffer). A buffer's pool
  holds 7 entries, so the count of one context's entries never reaches 8 and its
  bit 3 is always 0.

These reasons were worked out from the RTL; none of them was proved with a
formal tool in this project.
