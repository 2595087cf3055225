Bench: throughput of the sustained workload
===========================================

The workload run keeps all eight contexts busy with 512-byte payloads at payload
offsets 46, 54 and 62, the source answering each credit in 8 cycles. On commit
01284bf it prints::

   FIGURE throughput_mbyte_s 468.31
   FIGURE latency_cycles 145

against the goal of at least 469.5 MB/s, so 0.25% of the scan slots are lost.
The early last credit described under Fix brings it to 469.71 MB/s.

Cause
-----

Inside a packet no slot is lost. The slots go at packet boundaries, where three
credit loops follow each other: the credit for the end word (sent at 10
unscanned bytes), the last credit once the end word has arrived, and the credit
for the second word once the next start word has arrived. The loop is 14 cycles
for an inner lane and 16 for an outer one with an 8-cycle source, so the three
take about 48 cycles, while the bytes that cover them are the 10 of the
threshold, the end word's 6 bytes and the start word's 2, 36 cycles of scanning.
The plan's threshold derivation assumed 16 bytes left at the last credit, but
the end word of a 512-byte payload arrives with about 2 bytes ahead of it.

A trace of one boundary: the end word was accepted at cycle 59799, the last
credit left at 59805, the next start word came at 59809 and its second word at
59823, while the context ran dry behind the start word's 2 bytes.

Measured with the same bench and RTL, by the source's answer time:

================= =================
answer (cycles)   throughput (MB/s)
================= =================
6                 470.00
7                 469.41
8                 468.31
10                464.52
================= =================

A credit threshold of 12 bytes on an earlier build gave 469.21 MB/s, and one
cycle less in the top's ingress decision gave one more cycle. Neither is in the
design: a higher threshold adds up to 4 cycles of wait to every word against a
worst measured latency of 156 cycles, and the shorter ingress decision leaves no
slack behind the 3.8 ns input delay.

Fix
---

The three loops have to overlap, by about 12 cycles at each boundary. Three
candidates were weighed:

- the top returns the last credit as soon as it accepts an end word, from a
  per-context room level that the lane reports,
- the word after a start word travels without a credit, which removes one loop
  but changes the credit rule at the ingress port, needs a fifth buffer word and
  adds wait behind short tails,
- a credit threshold of 12 to 14 bytes, which adds up to 4 cycles of wait to
  every word against the worst measured latency of 156 cycles.

The first is in the design. It leaves the ingress port's rule and the latency
bound as they are, and the second loop no longer waits for the end word to pass
through the lane and for the lane's credit to come back. Each lane reports
``cr_room``, one bit a context, set while the context holds 6 unscanned bytes or
fewer, its packet queue has room and no packet waits for its first byte. The
threshold is the lane's last-credit threshold of 16 less the 8 bytes an end word
can add and the 2 bytes that are scanned before the next start word can arrive,
so the next start word finds no more bytes ahead than before (12 with a source
that answers at once, 8 with one that answers in 8 cycles). When the top accepts
an end word and the room bit of its context is set, it returns the last credit in
the next cycle and forwards the word with ``fd_last_sent`` set, and the lane then
sends no last credit of its own. Otherwise the lane's rule applies unchanged. The
second loop becomes 4 cycles shorter for an outer lane and 2 for an inner one.

The rule is given in *Rasalgethi-PSR specification*, section Credits and the
context buffer.

Runs
----

The bench was run with
``signoff run signoff/psr_top.toml --only bench --out build/signoff/rtl_bench -j 4``
on the committed RTL and on this commit, with the same testbench of 12 runs.
All 12 pass on this commit. On the committed RTL the ``backlog`` run fails, as
expected with 4 span entries, and the other 11 pass.

================= ================= ================= ===============
run               committed RTL     this commit       bound or goal
================= ================= ================= ===============
workload, MB/s    468.31            469.71            at least 469.5
workload, cycles  145               144               160
worst run, cycles 156 (overlap)     156 (overlap)     160
short, cycles     143               148               160
backlog, cycles   fails             145               160
================= ================= ================= ===============

The shorter loop lets the next start word arrive earlier, so the ``short`` run's
worst byte waits 5 cycles longer, still 12 cycles inside the bound.

The same commit takes the span queues from 4 to 8 entries and lets the top's
assertions judge only after reset has acted. From three random starts and from
all ones, every run now passes on the RTL, where each stopped at an assertion
within 13 ns before.

The mutant scores are unchanged: 25 of 30 and 18 of 20 control mutants for
``psr_top``, with the same five survivors, and 26 of 30 and 17 of 20 for
``psr_lane``. One new survivor in the lane holds the room bit of context 1 at 0,
which only lowers the throughput, and no run fails on the throughput figure.
Coverage stays at 99.5% of lines and 98.6% of branches. The lane's synthesis
(``flow/synth.tcl``) grows from 43,503 cells and 946,727 um2 to 46,046 cells and
984,735 um2 (5.8% and 4.0%). Synthesized with 4 span entries, the credit change
alone gives 43,435 cells, so the growth is the span queues' second four entries.
