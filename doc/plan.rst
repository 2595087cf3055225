============================
Rasalgethi-PSR specification
============================

Rasalgethi-PSR rewrites the L4 payloads of replayed frames in a 2.5 Gb/s traffic
replay instrument. It finds recorded IPv4, IPv6 and MAC addresses and host names,
in text and in binary encodings, and overwrites each with a replacement of the
same length, so frame sizes and recorded timing are kept. For every packet it
gives a 16-bit ones'-complement adjustment with which the transmit path patches
the L4 checksum.

The block sits in a 5:1 strip between the replay store (north) and the transmit
scheduler (south), in IHP SG13G2 at 117.5 MHz. Four instances of one hardened
lane partition, ``psr_lane``, scan and rewrite the payloads. The top level,
``psr_top``, distributes packets to the lanes, holds the two replacement stores,
merges the lane output into the egress stream and owns the control port. Each
lane scans one payload byte a cycle, so the four lanes give 470 MB/s against the
port's 312.5 MB/s.

This document is written for you whether you use the block, implement it or
verify it. The ports, registers, table formats and the rules that a testbench
checks are specified in *Rasalgethi-PSR interface*.

Levels, clocks and modes
------------------------

==================== ================================ ==========================================
Item                 Name                             Value
==================== ================================ ==========================================
Lane partition       ``psr_lane``, ``u_lane0`` to     about 16,000 cells and 3 SRAMs
                     ``u_lane3``
Top level            ``psr_top``                      about 12,000 cells of its own and 2 SRAMs,
                                                      76,000 cells in all
Core clock           ``core_clk``                     8.51 ns (117.5 MHz), lanes and top
Management clock     ``mgmt_clk``                     20 ns (50 MHz), top only, asynchronous to
                                                      ``core_clk``
Functional mode      ``func``                         both clocks at speed, ``scan_en`` and
                                                      ``test_mode`` at 0
Scan shift mode      ``shift``                        every clock at 40 ns (25 MHz), ``scan_en``
                                                      and ``test_mode`` at 1
Resets               ``core_rst_n``, ``mgmt_rst_n``   active low, asynchronous at the pins,
                                                      synchronized in their own domain
Pattern length       ``MAX_PATTERN_BYTES`` (P)        40
==================== ================================ ==========================================

P is the sizing parameter, accepted from 32 to 48. It is 40. The first synthesis
at 32, 40 and 48 moved the lane by 24 cells in 42,000, because the delay line is
a 64-byte ring for every value in the range, so no value comes nearer the
planned 16,000 cells than another, and 40 keeps a full-length IPv6 address in
text (run record *First synthesis and MAX_PATTERN_BYTES*). Every size below that
depends on P is given at 40 together with its formula.

.. list-table:: Timing targets
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Setup
     - slow corner (1.08 V, 125 C), 250 ps uncertainty, 5% OCV
   * - Hold
     - slow and fast corners, 50 ps uncertainty
   * - Ingress and egress ports
     - 3.8 ns input delay, 3.4 ns output delay on ``core_clk``
   * - Control port
     - 9 ns input and output delay on ``mgmt_clk``
   * - Scan shift ports
     - 16 ns input and output delay (40% of the shift period)
   * - Flat timing
     - clean setup and hold with extracted parasitics of the top and all four lanes

Data flow and units
-------------------

A packet enters as 64-bit frame words on the ingress stream, starting with the
word that holds its first L4 payload byte. The top assigns it to one of eight
lane contexts (two in each lane) and forwards its words to that lane. The lane
maps each payload byte to a text class and a binary class, runs both automata
on it, and holds the byte in the context's delay line. When an automaton reports
a match, the lane decides at once whether to keep it, because it holds every
pattern length, and fetches the replacement record from the top's store for
that set. The record words are written over the span in the delay line before
its bytes leave. The lane packs the released bytes into frame words again, and
the top's collector merges the words of the four lanes into the egress stream.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Job
   * - top
     - ingress and distributor
     - registers the ingress word, maps the tag to a context, checks the stream,
       returns credits by tag
   * - top
     - replacement stores
     - two 512x64 SRAMs (text set, binary set), each serving one lane a cycle in
       fixed slots
   * - top
     - collector
     - four lane buffers, round-robin merge into the egress register, ``hold``
   * - top
     - control
     - ``mgmt_clk`` register port, crossing into ``core_clk``, address decode,
       session, top counters, lane register bus
   * - lane
     - feed
     - two contexts of 4 words each, one payload byte a cycle, credit rule
   * - lane
     - class map
     - 256x16 SRAM, one read a cycle for both automata
   * - lane
     - text and binary automata
     - one 512x64 transition SRAM each, the two contexts interleaved
   * - lane
     - match decision and fetch
     - overlap rule, span queues, earliest-deadline-first requests
   * - lane
     - delay lines
     - one 64-byte ring per context, release rule, record writes
   * - lane
     - packet queue and output
     - per-packet state, checksum adjustment, output word packing
   * - lane
     - registers
     - table access, pattern lengths, class widths, lane counters
   * - lane
     - feedthrough
     - one register stage of the whole lane interface for the lane beyond

Lane 0 reaches the top through the feedthrough of lane 1, and lane 3 through that
of lane 2. The feedthrough inputs of lanes 0 and 3 are tied to 0 at the top.

Scanning
--------

Feed and contexts
~~~~~~~~~~~~~~~~~

Each context holds up to 4 words (``CONTEXT_WORDS``) and presents one payload
byte in each of its slots. Context 0 and context 1 take alternate cycles, so a
lane scans one byte a cycle and each context one byte every 2 cycles. Leading
bytes of the start word (those below the payload offset) take no slot and pass
to the output unchanged. A packet that follows another in the same context
starts in the next slot of that context, without a gap.

Class map and automata
~~~~~~~~~~~~~~~~~~~~~~

The class map gives a text class and a binary class for each byte value. One
read a cycle serves both automata, since the two contexts share it in alternate
cycles.

A transition is one read of the transition SRAM and one cycle back to its
address. The SRAM takes its address at an edge and the entry lands in a 64-bit
read register at the next edge. At the slow corner the SRAM's clock-to-output is
6.42 to 6.56 ns, or 6.89 ns with the 5% derate, against 8.26 ns (8.51 ns less
the 0.25 ns uncertainty). The second cycle runs from the read register through
the entry select (address bits 1:0), the start-state mux and the class-width mux
straight to the SRAM's address pins. Nothing else may sit in either cycle, and
the read register is placed at the SRAM's output pins. The parity check and the
match decode work on the read register off this loop. Because a transition
takes two cycles, each automaton interleaves the two contexts.

Matching and decision rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pattern is 4 to P bytes long, and a set holds at most 64 patterns. The
table generator builds each set as an Aho-Corasick automaton over the class
alphabet, so a completing transition goes to the state of the longest suffix and
overlapping or nested matches of one set are all reported. Where several
patterns of a set end on the same byte, the entry reports the longest. Every
packet is scanned from state 0, so no match crosses a packet boundary.

The lane holds the 64 pattern lengths of each set, so a match's span is known in
the cycle it is decoded. A context decides its matches in the order of their
last byte, text before binary on the same byte. A match is kept when its span
starts after the last kept span of the packet (of either set) and its length
does not exceed the bytes scanned so far in the packet. Otherwise it is dropped
and counted as an overlap.

For example, with the text pattern ``abcd`` and the binary patterns ``cdef`` and
``efgh``, the payload ``abcdefgh`` keeps ``abcd``, drops ``cdef`` and keeps
``efgh``. Note that a pattern which is a prefix of a longer one ends first and is
kept, so with ``10.0.0.1`` and ``10.0.0.12`` in one set the payload
``10.0.0.12`` has its first 8 bytes replaced and the longer match dropped. If
you need the longer one, build the pattern set with delimiters.

The handling of an entry with a parity error is given in
*Rasalgethi-PSR interface*, section Transition entry.

Replacement
-----------

Replacement stores and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each set has a store of 64 records, one 512x64 SRAM. Record r occupies words 8r
to 8r+7. Its byte 0 holds the length, and bytes 1 to L replace the span. A span
of length L therefore needs record words 0 to floor(L/8), which is 6 words at 40
bytes and 7 at 48, so 8 words a record cover the accepted range of P.

The text store serves lane (slot mod 4) and the binary store lane ((slot + 2)
mod 4), where slot is a 2-bit counter in the top. Each lane therefore has one
text slot and one binary slot every 4 cycles, 2 cycles apart, and the responses
to a lane never meet on its single ``rp_`` bus. A lane issues at most one request
per set in any 4 cycles. Each lane has a request FIFO of depth 2 per set in the
top, which holds a request that arrives while its predecessor still waits for
the slot. Responses return in request order per set.

Slot bandwidth
~~~~~~~~~~~~~~

A kept span of length L needs floor(L/8) + 1 record words. For every L from 4
up this is at most L/4, with equality at 4 and 8 bytes. Kept spans of a context
never overlap, so a set needs at most one record word for every 4 bytes that the
context replaces. The two contexts of a lane together scan one byte a cycle, so
each set of a lane needs at most one word every 4 cycles, which is exactly its
slot rate.

Deadlines and fetch order
~~~~~~~~~~~~~~~~~~~~~~~~~

Each record word has a deadline, the release of the first byte that it replaces
(see `Delay line and release rule`_). A span decoded at its last byte has
D - L slots before its first byte leaves, which is at least 12 slots or 24
cycles. Word k of the record (k of 1 or more) replaces from span byte 8k - 1 on,
so it falls due 16k - 2 cycles after word 0. Since the lengths are in the lane,
every deadline is exact in the cycle the match is decoded.

Each set serves the lane's two contexts in earliest-deadline-first order, with a
set's words of one context in span order. Urgency is the delay-line position of
the first byte that the word replaces less the context's release position, and
the smaller goes first. With one request served per slot, this order meets every
deadline that any order can meet. The tightest case is two spans of P bytes
decoded in consecutive cycles, one in each context. Their first words fall due
24 and 25 cycles after the first decode, and the second is served one slot
(4 cycles) after the first. Let R be the time from a match's decode to its first
record word written in the ring when nothing is queued, in the worst slot
phase. R includes the wait of the request in the top's FIFO for its slot. The second first word is then written at R + 4, so the lane and the top
must keep R within 21 cycles, in the outer lanes too.

The backlog case follows those two 40-byte spans with back-to-back 4-byte spans
in both contexts of the same set. These need one word every 4 cycles, the whole
slot rate, so the 12 words of the two long spans stay queued as long as the short
spans continue. Every deadline is still met, because each 4-byte word has
2 x (D - 4) = 96 cycles of slack while the backlog delays it by at most
12 x 4 = 48 cycles plus R. The schedule at R = 21, with context 0 decoding at
cycle 0 and context 1 at cycle 1, is:

=================================== ========== ============ ==========
Context, span, record word          Due        Written      Margin
=================================== ========== ============ ==========
0, 40-byte, word 0                  24         21           3
1, 40-byte, word 0                  25         25           0
0, 40-byte, word 1                  38         29           9
1, 40-byte, word 1                  39         33           6
0 and 1, 40-byte, words 2 to 5      54 to 103  37 to 65     14 to 41
0, first 4-byte span (decoded 8)    104        69           35
1, first 4-byte span (decoded 9)    105        73           32
each later 4-byte span              +8         +8           35 and 32
=================================== ========== ============ ==========

A record word that still arrives after the first byte it replaces has left is
discarded and counted as late, and its bytes leave unchanged. In correct
operation this does not happen.

Span queues
~~~~~~~~~~~

A kept span waits in its set's span queue of its context, 8 entries
(``SPAN_QUEUE_DEPTH``), from its decision until its last record word has been
written. The 3-bit span number travels with the request, through the top's
request FIFO, and returns with the response. Back-to-back 4-byte spans in both
contexts keep at most 3 entries of a context busy, since each stays R = 21 cycles
and one arrives every 8 cycles.

In the backlog case above, up to 8 spans of one context wait at once, so at
P = 40 the queues hold the case whole and every span meets its deadline. At
P = 48 the case needs 9 entries. A span that finds its queue full is dropped and
counted as late, and its bytes leave unchanged.

Delay line and release rule
---------------------------

Each context has one delay line. Every payload byte gets a position, a running
count of the context's bytes. W is the number of bytes written into the line
(scanned and decoded). The head packet H is the oldest packet of the context
with bytes still in the line, and the next byte to leave is at position q. Each
context has one release opportunity in each of its slots, and q leaves when::

   V(H) - q >= D

While H is open (its last byte not yet scanned), V(H) = W, so the line advances
one byte for each byte scanned and a feed gap inside an open packet stops it.
Once H has ended, V(H) is the position after H's last byte plus the slots since
that byte was written. A closed packet therefore drains one byte a slot, whatever
the next packet of the context does.

The depth is D = P + 12 = 52 bytes. A match is decoded as its last byte is
written, and its first byte, L - 1 positions earlier, leaves D - L slots later.
The fetch allowance is therefore D - P = 12 slots, 24 cycles, for the longest
pattern. It covers R with the margin derived above.

The ring of each context holds 64 bytes (``RING_BYTES``). It must keep the 52
bytes of the line and up to 7 released bytes of a word that is still being
packed, 59 bytes in all, and 64 is the next power of two, so the low 6 bits of a
position address the ring. Positions are 8 bits wide. The differences that the
lane compares (release, deadlines, span starts) stay below 128, so they are
unambiguous modulo 256.

Output, checksum and packet queue
---------------------------------

Released bytes are packed by frame word. A word leaves when its byte 7 or the
packet's last byte has been released. The start word takes its leading bytes
from the packet queue, and bytes of the end word above the last payload byte are
0. A lane sends at most one output word a cycle.

The lane accumulates the checksum adjustment of each packet from the original
and the new value of every replaced byte. The rule is given in
*Rasalgethi-PSR interface*, section Checksum adjustment. The end word carries the
result.

Each context has a packet queue of 4 entries (``PACKET_QUEUE_DEPTH``). An entry
holds a packet's tag, frame word offset, leading byte count and bytes, checksum
accumulator and end state, from its first scanned byte until its end word has
left. The last credit of a packet is withheld while the queue, counting every
packet of the context that has been received, has no entry left for the next
packet. The context then stays busy, and no start word can be given to it.

A closed packet stays in the line for D slots, about 104 cycles, after its last
byte. At the port's highest packet rate, 64-byte frames with 20 bytes of preamble
and gap at 2.5 Gb/s, packets arrive at 3.72 million a second, one every 31.6
cycles. Spread over eight contexts, a context receives one every 253 cycles on
average, so 4 entries leave room for bursts. Only a burst of short packets into
one context, one per credit loop of 12 to 14 cycles, can fill the queue, and then
only its last credit waits.

Credits and the context buffer
------------------------------

The start word of a packet needs no credit. Every further word needs one, and a
packet has at most one credit outstanding. U(c) is the number of payload bytes
of context c that are buffered and not yet scanned, whichever packet they belong
to. The lane judges its credits on the state after each edge, with the word
written and the byte taken at that edge, and sends:

- a credit for the open packet when it has no credit outstanding, its end word
  has not arrived, and U(c) is 10 bytes or fewer (``CREDIT_THRESHOLD_BYTES``),
- the last credit once the end word has arrived, U(c) is 12 bytes or fewer
  (``LAST_CREDIT_THRESHOLD_BYTES``), the packet queue has room (see above), and
  no packet of the context is still waiting for its first payload byte to reach
  the delay line. Without the last condition a run of single-word packets behind
  a short tail could overfill the 4-word buffer.

The top can return the last credit earlier, as it accepts the end word. Each lane
reports a room level for each context on ``cr_room``, which is set while U(c) is
6 bytes or fewer (``ROOM_THRESHOLD_BYTES``), the packet queue has room and no
packet of the context is waiting for its first payload byte. When the top
accepts the end word of an open packet, the room level of its context is set
and the end word has at most 6 bytes (the last-credit threshold less the room
threshold), it forwards the end word with ``fd_last_sent`` set and returns the
last credit in the cycle of that forward. The lane then sends no last credit for that
packet. A start word never takes the early last credit, so a single-word packet
always gets its last credit from its lane. In every other case the lane sends
the last credit by the rule above.

The top returns each credit by tag, one a cycle. The last credit retires the
packet and frees its context. The source keeps at most eight packets between
their start word and their last credit, so a context holds at most the tail of
one retired packet and the words of one open packet. The thresholds are the same
in every lane, so that one lane abstract serves all four slots.

Credit loop
~~~~~~~~~~~

The loop runs from the edge at which the lane decides a credit to the edge at
which the word it asks for is written into the context buffer. The top reads an
inner lane (``u_lane1``, ``u_lane2``) directly and an outer lane through the
feedthrough of its neighbour, in both directions. For a source that presents the
word at the edge that samples its credit, the steps fall on these edges after the
decision:

============================================ ===== =====
Step                                         Inner Outer
============================================ ===== =====
lane credit register (``cr_``)               0     0
feedthrough register                         \-    1
top credit register (``ig_cr_valid``)        1     2
word transfers into the ingress register     2     3
feed register (``fd_``)                      3     4
feedthrough register                         \-    5
context buffer write                         4     6
bytes scanned after the decision             2     3
============================================ ===== =====

A context takes a byte every second edge, so the bytes scanned are exactly half
the loop. A source that answers in 8 cycles adds 8 edges and 4 bytes, giving
loops of 12 and 14 edges that scan 6 and 7 bytes. A credit that waits in the top
behind the credits of other contexts makes the loop longer, never shorter.

The early last credit has its own loop. It starts at the edge whose state the
room level shows when the top accepts the end word at edge X. That is edge X in
an inner lane and X - 1 in an outer one, because the level passes one
feedthrough register. The credit is on ``ig_cr_valid`` from X + 1 at the
earliest, so with a source that answers at once the next start word transfers
at X + 2 and is written at X + 4 in an inner lane and X + 5 in an outer one. The
end word itself is written at X + 2 or X + 3. The loop therefore also scans
2 bytes in an inner lane and 3 in an outer one, and 6 and 7 with a source that
answers in 8 cycles.

Thresholds
~~~~~~~~~~

The credit threshold keeps the context fed. A source that answers in 8 cycles
gives a loop that scans 6 or 7 bytes, so with a threshold of 10 at least 3 bytes
(6 cycles) are still unscanned when the word arrives and no slot is lost. The
same cycles absorb a credit that waits in the top behind the credits of other
contexts.

The last-credit threshold is an upper limit, because every byte ahead of the
next start word adds 2 cycles to its wait. The end word's own credit was sent
with U(c) at most 10, and the end word adds at most 8 bytes one loop later, so
U(c) is at most 18 - 2 = 16 after its write in an inner lane and 18 - 3 = 15 in
an outer one with a source that answers at once (12 and 11 with one that answers
in 8 cycles). The start word that takes the freed context is written one loop
after the last credit. The bytes ahead of it are therefore at most the smaller of
the threshold and that count, less the bytes that the loop scans. The early last
credit leaves at most 6 bytes, to which the end word adds at most 6, since an
end word of more bytes waits for the lane's own last credit.

================================== ===== ====================== ======================
Path                               Lane  Source at once         Source in 8 cycles
================================== ===== ====================== ======================
lane's last credit                 inner min(12, 16) - 2 = 10   min(12, 12) - 6 = 6
lane's last credit                 outer min(12, 15) - 3 = 9    min(12, 11) - 7 = 4
top's early last credit            inner 6 + 6 - 2 = 10         6 + 6 - 6 = 6
top's early last credit            outer 6 + 6 - 3 = 9          6 + 6 - 7 = 5
================================== ===== ====================== ======================

An outer lane scans one byte more in each loop, but its start word also takes one
cycle more to reach the buffer and its output word one cycle more to reach the
collector, so its bytes see the same latency as those of an inner lane. With
10 bytes ahead in an inner lane the wait is 20 cycles, which is what the latency
budget below allows with the collector wait of seven words. Each byte of
threshold above 12 adds 2 cycles, so 12 is the largest threshold that keeps the
bound in every slot. The early last credit reaches the same 10 and 9 bytes
because the room threshold and the end word's bytes together stay within the
last-credit threshold, so neither path is worse than the other.

The last-credit threshold costs no throughput, because with a source that answers
in 8 cycles U(c) is at most 12 after the end word's write, and the last credit
still leaves at that edge. The next start word then finds at most 6 bytes ahead
(table above). A start word at payload offset 46, 54 or 62 adds only 2 payload
bytes, which makes U(c) at most 10, so its own credit goes out at once and its
second word arrives one loop later. In an inner lane bytes are still to spare
then. The workload's end words carry 6 bytes, so after an early last credit an
outer lane's start word can find only 4 bytes ahead, and its 14-edge loop then
leaves the context without a byte for one slot. That costs at most one slot in
about 1,026 cycles of a 512-byte packet, and the measured figure includes it.

At a credit, the unscanned bytes (at most 12, or 10) occupy at most three words:
a partly scanned word, one full word and an end or start word. The word in
flight is the fourth, so 4 words a context suffice. The shortest loop, 4 edges in
an inner lane, scans 2 bytes before the word arrives, enough to retire a
partly scanned word with 1 or 2 bytes left ahead of it, and the last credit
waits for every packet of the context to reach the delay line, so short packets
cannot stack a fifth.

While the room level is set no other packet has bytes in the context and a full
word would exceed 6 bytes, so the context holds at most one partly scanned word.
The end word adds at most 8 bytes, so the context holds at most 14 when it
arrives. With the end word, the next start word
and the word it asks for, that makes at most the 4 words of the buffer.

At every packet boundary three loops follow each other: the credit for the end
word, the last credit and the credit for the next packet's second word. The end
word of a 512-byte payload at offset 46, 54 or 62 carries 6 bytes and arrives with
about 2 bytes ahead of it, not 8, so with the lane's last credit alone the three
loops left the context dry for about 6 cycles and the sustained workload
measured 468.31 MB/s. The early last credit takes the end word's way through the
lane and the lane's credit back to the top out of the middle loop, 4 cycles in an
outer lane and 2 in an inner one. The workload then measures 469.61 MB/s against
the goal of 469.5 (top sign-off, run record *Bench: throughput of the sustained
workload*).

Latency budget
--------------

Every payload byte must leave at most 80 + 2P cycles (160 at P = 40) after its
ingress word was accepted, for a source that answers within 8 cycles and an
egress that is never stalled. The worst byte is one of the start word that takes
a context freed by a last credit, with the bytes ahead of it from the table in
`Thresholds`_, whose output word then waits behind one word of each of the other
seven contexts in the collector. The columns for a source in 8 cycles hold when
the source also sends each start word 8 cycles after the last credit that frees
its context, as the workload does. A start word needs no credit, so a source
that answers its credits within 8 cycles may still send it at once, and the
columns for a source at once then apply.

=========================================== ======== ======== ======== ========
Stage                                       Inner,   Outer,   Inner,   Outer,
                                            at once  at once  8 cycles 8 cycles
=========================================== ======== ======== ======== ========
ingress register to context buffer write    2        3        2        3
wait behind the bytes ahead in the context  20       18       12       10
first slot of the context after the wait    2        2        2        2
byte position in the word and output        14       14       14       14
packing, together
class map read, transition, match decode    5        5        5        5
delay line, 52 bytes at 2 cycles            104      104      104      104
output register, feedthrough, egress        6        7        6        7
register
collector wait, one word of each other      7        7        7        7
context
total (bound 160)                           160      160      152      152
=========================================== ======== ======== ======== ========

The position in the word and the output packing share 14 cycles because a late
byte of a word waits for the earlier ones to be scanned and an early byte waits
for the later ones to be released. Either way every byte sees 7 slots. The delay
line takes 2(P + 12) = 2P + 24 cycles and the other stages 56 (or 48) cycles, so
the total is 2P + 80 (or 2P + 72) against the bound of 2P + 80. Both grow two
cycles per byte of P. A feed gap inside an open packet and an egress stall both
stop the line, and the bound does not count them.

Collector wait
~~~~~~~~~~~~~~

The collector serves one word a cycle. A lane whose buffer holds a word gets a
turn at least every 4 cycles, and inside the lane the two contexts take turns
(`Collector and hold`_). For a word W of context c this gives two rules, counted
in words that leave ahead of W:

- If the buffer holds no earlier word of c when W arrives, at most 7 words leave
  ahead of W: three of the other lanes, the one word of the other context that
  the lane may send first, and three of the other lanes again. W waits at most
  7 cycles.
- Otherwise W leaves at most 8 cycles after the previous word of c, for the same
  reason.

The first rule is the budget's row. Eight contexts whose words are all full can
complete them within two or three cycles, and the workload run lines them up so
in its lined-up rounds (`Verification plan`_). Words with few payload bytes can
reach the collector every 2 cycles from each context, and the other context's
short words then wait while W leaves.

The second rule applies behind earlier words of c. Let W\ :sub:`0` be the
latest word of c up to W that found no earlier word of c in the buffer, and
W\ :sub:`1` to W\ :sub:`k` = W the words of c after it. W then leaves at most
a\ :sub:`i` + 7 + 8(k - i) cycles after the time a\ :sub:`i` at which
W\ :sub:`i` reached the collector, for the worst i. A word reaches the
collector a fixed 115 cycles (116 in an outer lane) after the scan of its last
payload byte at s\ :sub:`i`, so if W's ingress word was accepted at edge t, its
latency is at most 122 + s\ :sub:`i` + 8(k - i) - t, and the bound holds when
s\ :sub:`i` + 8(k - i) - t is at most 38 for every i. The term for i = k is the
budget above: W's last byte is scanned at most 2 + 2(U + n) = 38 cycles after t,
with U bytes ahead of W (at most 10) and n payload bytes in W (at most 8).

Four facts bound the other terms. The bytes of each word of c are scanned after
the last byte of the word before it, one a slot. A context buffer holds 4 words,
so at W's write at most three earlier words of c have bytes that are not yet
scanned. A further word finds at most 8 bytes ahead (the credit threshold less
the 2 bytes that its loop scans) and a start word at most 10. A start word takes
its context only after the last credit of the packet before it, which waits for
that packet's first byte to be scanned, so the bytes ahead of a start word belong
to the one retired packet and do not include its first byte.

=========== ================================================= ======= =========================================
k - i       last byte of W\ :sub:`i` scanned, cycles after t  term    reason
=========== ================================================= ======= =========================================
0           at most 2 + 2(U + n)                              38      the budget
1           at most 2 + 2U                                    30      the last byte ahead of W
2           at most 2 + 2(U - n\ :sub:`k-1`)                  36      at least 1 byte in W\ :sub:`k-1`
3           at most 2 + 2(U - n\ :sub:`k-1` - n\ :sub:`k-2`)  38      at most 6 bytes of W\ :sub:`k-3` and
                                                                          earlier lie ahead of W, because
                                                                          W\ :sub:`k-2` is a full word or the
                                                                          first of the retired packet
4           at most 1                                         33      W\ :sub:`k-4` is scanned before W's
                                                                          write, since the buffer holds 4 words
5           at most -3                                        37      W\ :sub:`k-4` is not scanned in the
                                                                          last slot before W's write, or
                                                                          W\ :sub:`k-3` to W\ :sub:`k-1` would
                                                                          lie wholly unscanned beside W, which
                                                                          the last rule excludes
=========== ================================================= ======= =========================================

So every word whose run of earlier words of its context in the collector is at
most five words long leaves within the bound, and the budget's worst byte waits
7 cycles in the collector. A run of six or more words of one context, each
arriving while the one before it waits, takes packets of one or two payload
bytes in that context and the other context's words at every turn of the lane.
This argument does not bound it: with one-byte words scanned back to back, each
further word adds 6 cycles to the term. No derivation is given here, and no run
of the bench builds such a run of words.

Bursts into a lane buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

The budget also assumes that ``hold`` stays low, because ``hold`` stops every
lane and the budget has no cycle to spare. With the egress never stalled,
``hold`` rises only when a lane delivers words faster than its turns take them
for long enough to fill its buffer past 7 words (`Collector and hold`_). Four
facts limit how fast a lane delivers:

- A context scans one payload byte every second cycle, so it completes at most
  one word in 2 cycles, and the lane's two contexts complete at most one a cycle
  between them. Each word reaches the collector a fixed time after its last byte
  is scanned.
- A word of 4 or more payload bytes takes its context at least 8 cycles. Only a
  start word and an end word can carry fewer.
- A context buffer holds 4 words.
- A start word is written only after the last credit of the packet before it,
  which waits for that packet's first byte to be scanned, and the credit loop
  takes at least 4 edges. With the first slot 2 cycles after the write, a
  context scans two start words at least 6 cycles apart.

Words 2 cycles apart therefore come from words that a context holds when its
scan reaches them, and every one of them but the first carries one byte. Those
can only be an end word, the start word of a packet of one or two words and that
packet's end word, because the next start word is scanned at least 6 cycles after
that start word, 4 cycles after the third. So a context delivers at most 4 words
2 cycles apart, and a lane whose two contexts do so at once delivers 8 words in
8 cycles.

Design review case 3.10 and its relatives have such runs and otherwise only
words of 8 payload bytes: every context carries packets of whole words at
whole-word offsets whose end word has 1 byte, each followed by one packet of 1 or
2 payload bytes at offset 8k + 7. Their whole words arrive one per context every
16 cycles, and each leaves within 7 cycles by the first rule above, so the buffer
holds none of them when both contexts' runs start together. The collector takes
a word of the lane in each round of the four lanes, and the first round may
reach the lane only 4 cycles after the first word arrived, so after 8 words in
8 cycles the buffer holds at most 7. Runs that do not start together let a round
take a word in between. The buffer therefore never holds more than 7 words with
the word of the cycle counted, and ``hold`` stays low. A run of words of one
context in the buffer is at most five words long (the whole word, the three
1-byte words and the next start word), so the table above bounds every word, and
the budget's worst byte still waits 7 cycles. A source that answers later or
sends start words some edges after their last credit only spreads the words out.

The burst is longer when further packets of one or two short words follow at
once in both contexts of one lane. Each context can then add two more packets
before its packet queue is full, about 16 words from the lane in 22 cycles, and
while the other lanes also hold words the collector takes only 5 of them. The
lane's buffer can then pass 7 words and raise ``hold`` with the egress never
stalled (*Rasalgethi-PSR design review*, case 3.11). No derivation bounds that
case, and no run of the bench builds it.

Collector and hold
------------------

The collector has one buffer of 8 words (``COLLECTOR_DEPTH``) for each lane and
merges them round-robin into the egress register, one word a cycle. With full
words the lanes produce about 0.5 words a cycle together (4 bytes a cycle), so
with an egress that is always ready the buffers stay nearly empty. Words with few
payload bytes, as in short packets, can raise that rate for a while.

Inside a buffer the lane's two contexts take turns. Each output word carries its
context in ``ot_offset[13]``. After a word of one context leaves, the buffer's
next word is the oldest word of the other context if one waits, and otherwise
the oldest word of the same context. The words of one context therefore leave in
order, and a word whose context has no earlier word in the buffer waits behind at
most one word of the other context (`Latency budget`_).

The lane choice is a register. Each cycle the arbiter decides the next cycle's
lane from the buffers' next fill state and the next pointer, once for the case
that the egress register takes a word and once for the case that it does not,
and ``eg_ready`` picks one of the two at the end of the cycle. The registered
choice is therefore exactly the one that the buffers' present state calls for,
and the egress stream is the same cycle for cycle as with a choice made from the
buffer counts in the same cycle. The top's design asserts this equality in
simulation. The change moved 3.6 ns of logic (buffer count, lane choice) out of
the paths into the egress registers, which had missed setup by 0.875 ns at the
slow corner in top-8 with the egress registers clocked 0.7 ns late.

The word that leaves a buffer next is held in a head register, so that the
egress register is fed from registers through the 4-lane multiplexer alone, and
the other words in a pool of 7 entries. Each entry keeps its context and its rank
among the entries of that context, 0 for the oldest. A word is written into the
lowest free entry whenever the buffer is not empty, and it stays there unless the
only word leaves in the same cycle. When a word leaves, its entry is freed and
the ranks of its context's entries drop by one. The head register takes the word
being written when the buffer is empty or holds one word, and otherwise the
entry that the turn rule selects. Its clock passes a gate whose enable is the
buffer's pop or a write into an empty buffer, because ``pop`` follows
``eg_ready``, which arrives 3.8 ns into the cycle, and a gate takes it on one pin
instead of 114 multiplexers. The top's design keeps a reference copy of each
context's words for its checks alone and asserts that the head register holds
the oldest word of its context and that the head comes from the other context
whenever one of its words waited. With buffers of 8 words the region starts at
53.7% of its rows (``make top-floorplan`` at 6cfd49a), inside the window of the
52% target.

The head's multiplexer takes its selects from registers: the entry to load is
kept one-hot (``load_select``), worked out each cycle from the pool's next state,
and a register ``direct`` holds whether the buffer will hold at most one word in
the next cycle, so that the head takes the word being written. Each select drives
the 114 bits' AND-OR through a buffer tree alone, with no decoder ahead of the
fan-out. Top-18, which decoded a binary pointer there, missed setup into the head
registers by 0.439 ns on its extracted wires before the ECO (0.679 ns after it),
on paths of 15 buffers and gates from the pointer to ``head``. The top's design
asserts that ``load_select`` is one-hot and names a used entry of rank 0 and that
``direct`` is set exactly when the buffer is empty or holds one word.

``hold`` is a register in the top on an ungated branch. It is set at every edge
after which a buffer would hold more than COLLECTOR_DEPTH - HOLD_THRESHOLD =
7 words if no word left it, with ``HOLD_THRESHOLD`` = 1, and stays set until no
buffer holds more than 7. Leaving the departing word out of the count keeps the
late ``eg_ready`` off the path into ``hold``. ``hold`` drives the enable of a clock
gate on the traffic branch of every lane and of the top's lane-side logic (feed
registers, slot counter, request FIFOs, store read pipeline, ``rp_`` registers),
so all of it freezes at the next edge. The SRAM reads in flight freeze with their
read registers.

The collector takes a lane's output word at an edge only while ``hold`` is low,
that is at an edge at which the lane's gate is open and the lane replaces the
word. A word that the lane presents while ``hold`` is high waits in the lane's
frozen output register (the feedthrough register for an outer lane) and is taken
at the edge that opens the gate again. So no word reaches a buffer after the edge
that sets ``hold``, and a buffer holds at most 8 words against its depth of 8.
The top's design asserts that no buffer holds more than 8 words and that none
overflows.

The register bus and counters of the lanes, and the top's credit output,
collector buffers, egress register, counters and control stay on ungated
branches. A credit or an event that leaves frozen logic for ungated logic is
taken only in a cycle when its producing register was clocked at the edge before,
and an output word at the edge that replaces it, so none is taken twice. While
``hold`` is asserted no lane traffic port transfers anything and ``ig_ready`` is
low, while the register bus keeps working.

The ingress judges a word in the cycle after its transfer whether or not ``hold``
rose at that edge. The context choice, the stream checks, the context map, the
free pointer and the counters all act in that cycle, because the session, the
control port and the credit return keep running during ``hold`` and would
otherwise change the outcome. Only the forward waits. When ``hold`` blocks the
feed registers, the decision (lane, context and ``fd_last_sent``) is kept in
registers beside the word, which stays in the ingress register because
``ig_ready`` is low, and both go to the feed in the first cycle without ``hold``.
At most one word waits this way, and the session does not count the ingress as
idle until it has left.

An early last credit leaves in the cycle of its end word's forward, so it waits
with a held end word, and its context stays busy until the edge that samples
it on ``ig_cr_valid``, one edge after the end word entered the feed register. No word transfers before the held forward leaves, because
``ig_ready`` is low until that cycle, so a start word that takes the freed
context reaches the feed at least one cycle after the end word, on the same
path to the same lane. The credit is sent once, from the decision that the end
word carries as ``fd_last_sent``, and the lane sends none for that packet. The
lane is frozen while the word waits, so it runs at least as many cycles from the
room level to the next start word's write as it does without ``hold``.

Session
-------

Tables are loaded only while the session is stopped, so a packet never meets a
change of its tables.

========== ====================== ============ ===================================
State      Start words            Table access Next state
========== ====================== ============ ===================================
STOPPED    none (``ig_ready``     allowed      RUNNING on a SESSION write of 1
           low)
RUNNING    accepted               ``ctl_err``  STOPPING on a SESSION write of 0
STOPPING   refused and counted    ``ctl_err``  STOPPED when idle, RUNNING on a
                                               SESSION write of 1
========== ====================== ============ ===================================

The session is STOPPED after a core reset. STOPPING becomes STOPPED when no
context holds a packet, no lane is busy, every request FIFO and collector buffer
is empty and no egress word is pending. How soon STOPPED follows is not
specified, so read STATUS. To load new tables you:

#. stop the source at packet boundaries, so that every open packet has sent its
   end word,
#. write 0 to SESSION,
#. read STATUS until it reports stopped,
#. write the tables, broadcast to all lanes or to one lane,
#. write 1 to SESSION.

A full load with broadcast lane writes takes 6,529 accesses: 2,048 text and
2,048 binary transition entries, 256 class map entries, 128 pattern lengths,
CONFIG, and 1,024 halves in each store.

Resets
------

Each reset passes a two-flop synchronizer (``psr_sync2``) in its own domain, on
assertion as well as on release. Every flop therefore sees its reset
synchronously, and no SRAM pin, no register that drives one and ``hold`` change
except at a clock edge. Lanes 1 and 2 receive the core reset registered once
more as ``rst_n``, and lanes 0 and 3 registered twice. Everything an outer lane
receives from the top, the register bus included, passes the inner lane's
feedthrough register and arrives one cycle later, and so does its reset. A core
reset therefore meets every lane at the same step of a broadcast access, which is
performed in all four lanes or in none. Tables (SRAM contents, pattern lengths,
class widths) keep their contents through either reset.

A core reset alone aborts every packet and empties every context, buffer and
FIFO. It returns the session to STOPPED, clears the counters, lowers ``hold``,
``ig_ready``, ``ig_cr_valid`` and ``eg_valid``, and loses any credit not yet
sent. The management side keeps running. It watches a synchronized copy of the
core reset and answers an access that is pending or starts while the core is in
reset with ``ctl_err``. An access that had already crossed is performed whole or
not at all.

A management reset alone leaves the core and its traffic running. Only the
crossing's request and acknowledge and the management-side state are reset,
never the crossing's address and data registers, so an access that has crossed
completes whole in the core. After the reset the management side waits until the
acknowledge is low before it starts a new access.

No port accepts a transfer while the logic behind it is in reset. ``ig_ready``,
``ig_cr_valid`` and ``eg_valid`` are low from the first edge of a core reset in
the core logic. ``ctl_ack`` stays low during a management reset, and an access
during a core reset is answered with ``ctl_err`` and has no effect. Lanes 1 and 2
leave reset one cycle after the top's core logic, and lanes 0 and 3 one cycle
after them. The top sends the lanes nothing in those cycles, since the session
is STOPPED and a control access needs more than two cycles to cross. While an
outer lane is still in reset and its inner lane is not, the outer lane's valids
and busy level hold their reset values, so the inner lane's feedthrough passes
nothing on. At the start of a reset an outer lane runs one cycle longer than its
inner lane, and what it sends in that cycle meets the inner lane's feedthrough
in reset.

=============== ================================ ==================================================
Reset           Minimum length                   What it must cover
=============== ================================ ==================================================
``core_rst_n``  16 ``core_clk`` cycles (136 ns)  1 cycle of pin phase, 2 synchronizer stages, the
                                                 outer lanes' two extra registers and 1 edge to
                                                 act (6 cycles), and being seen by the management
                                                 side, 3 ``mgmt_clk`` cycles (60 ns, 7.1 core
                                                 cycles), with a margin of 2 on the longer
``mgmt_rst_n``  8 ``mgmt_clk`` cycles (160 ns)   1 cycle of pin phase, 2 synchronizer stages and
                                                 1 edge to act (4 cycles), with a margin of 4
=============== ================================ ==================================================

The testbench applies each reset at this length alone and both together, in
mid-traffic and in every cycle of a transfer between the clocks. Its resets run
starts from random register values with a fixed seed, and resets the core alone
and then the management side alone from them. The core's reset is held from the
start, because the RTL's assertions would judge a core that runs from random
values. The four-state simulation starts both domains from unknown values.

Memories
--------

=================================== ===================================== ============ =====================
Instance                            Macro                                 Count        Use
=================================== ===================================== ============ =====================
class map                           ``RM_IHPSG13_1P_256x16_c2_bm_bist``   1 a lane     byte classes
text and binary transition tables   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   2 a lane     automata, 2,048
                                                                                       entries each
text and binary replacement stores  ``RM_IHPSG13_1P_512x64_c2_bm_bist``   2 in the top 64 records of
                                                                                       8 words each
=================================== ===================================== ============ =====================

There are 14 SRAMs in all. Each sits behind a wrapper (``psr_sram_256x16``,
``psr_sram_512x64``) with ``A_DLY`` tied to 1. Tables are written with the SRAM's
bit mask, so a 16-bit entry or a 32-bit store half is one write. The macros
measure 784.48 x 191.34 um (512x64) and 236.8 x 118.78 um (256x16), with all
pins on one long edge.

Floorplan
---------

The lane and the top's region are sized from the first synthesis (run record
*First synthesis and MAX_PATTERN_BYTES*), so that the synthesized cells fill 52%
of the rows when the floorplan is made. The remaining 48% takes the buffers,
sizing and scan stitching that placement adds, and leaves routing room in a lane
whose signals stop at Metal5. Every figure in this section names the run that
made it (make target and date).

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area over the area of the rows. The rows cover the
core less the SRAMs, the lanes and their halos. The top's figure at the floorplan
counts only the rows of its region, and the tie columns and the service channel
are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and run
     - Cells
     - Cell area
     - Row area
     - Utilization
   * - lane at the floorplan (``make lane-floorplan``, 2026-12-25, commit 621dc95)
     - 42,142
     - 720,050 um2
     - 1,386,354 um2
     - 51.9%
   * - lane placed (``make lane-place``, 2026-12-25, commit 621dc95)
     - 49,991
     - 799,690 um2
     - 1,386,354 um2
     - 57.7%
   * - lane with its clock tree (``make lane-cts``, 2026-12-25, commit 621dc95)
     - 53,215
     - 904,587 um2
     - 1,386,354 um2
     - 65.2%
   * - top's region at the floorplan (``make top-floorplan``, 2026-12-25, commit f631659)
     - 21,876
     - 461,772 um2
     - 908,263 um2
     - 50.8%
   * - top placed, all rows (``make top-place``, 2026-12-25, commit f631659)
     - 28,095
     - 534,923 um2
     - 1,065,996 um2
     - 50.2%
   * - top with its clock tree, all rows (``make top-cts``, 2026-12-25, commit f631659)
     - 32,035
     - 661,991 um2
     - 1,065,996 um2
     - 62.1%

After routing the lane holds 65.8% of its rows (lane-c5) and the top's region
69.1% (top-26, 627,262 um2). The region grows by about 19 points from the
floorplan: the clock trees, the wire repeaters and fan-out buffers of repair, the
hold buffers (most of them on the paths into the collector's head registers,
which are clocked late on purpose) and the antenna diodes. In top-24 these were
47,516 um2, 81,143 um2 and 35,343 um2, and the region stood at 70.2%. The region routes
with no overflow and no router violation at that density, and it did so at
72.9% in top-21, so a final density of about 70% is acceptable here. The
project's floorplan check holds the final figure to 70%, to keep room in the rows
for the ECO's buffers and the router's pin access. Top-24 was 0.2 points over it;
with the head registers 0.5 ns late instead of 0.7, top-26 is 0.9 points under.

The edge rows (Outline and channels) take two rows, 7,250 um2, from the region's
908,263 um2 of rows, which at top-34's 629,677 um2 of cells in the region would
have put it at 69.9%. The rows are paid for by tie cells. Every register without
a reset has its reset pin tied high, and the floorplan's tie repair gives every
tied pin a cell of its own, so top-34's region held 5,036 ``sg13g2_tiehi``
(36,549 um2, 4.0 points of its rows) that serve no timing. Before the tree the top
joins up to seven single-load ties within a 30 um square to one tie cell, seven
so that an antenna diode still fits under the kit's fanout limit of 8. This
removed 3,953 tie cells (28,700 um2) in the trials of release 1.1. Ties on the
lanes' and the stores' pins keep their own cells beside the pins. In top-37, the
release run of release 1.1 (11fbc7b), the region holds 69.0% of its rows after
routing (621,710 of 901,013 um2). The collector's 8-word buffers add about 42,000 um2 of cells to the
region, which starts at 53.7% of its rows and holds 72.2% after routing in top-47
(650,533 um2), over the check's 70%. That run routed with no violation and met
setup and hold.

The lane's outline follows from its cell area at the floorplan. The frozen RTL,
with 8-entry span queues, gives 720,050 um2 of cells there, which need 1,384,712 um2
of rows at 52%. A lane of 1373.76 x 1285.20 um has 1,386,354 um2 once its three
SRAMs and their 10 um halos are cut out, so its aspect stays that of the first
outline (1337.76 x 1251.18 um, 55.6% for this RTL). The top's region stays
959.04 um wide, which gives its own cells of the frozen RTL 50.8% of its rows.
The locked size check allows 1.5 times each level's cell figure (32,000 and 24,000)
without buffers.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

From west to east the strip holds lane 0 (R0), lane 1 (R0), the top's region,
lane 2 (MY) and lane 3 (MY), every lane on the core's south edge at y = 3.78 um.
The east lanes use the same abstract mirrored, so every lane's inner edge faces
the top's region.

.. list-table:: Strip outline (``make top-floorplan``, top-36, daf9364)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Size or place
   * - die
     - 6560.64 x 1307.88 um (5.02:1)
   * - core rows
     - from y = 3.78 to 1304.10 um, one row inside the north and south edges
   * - lane
     - 1373.76 x 1285.20 um, lower-left corners at x = 23.04, 1427.04, 3759.84
       and 5163.84 um, y = 3.78 um
   * - top's region
     - 959.04 um wide, between lane 1 and lane 2
   * - gaps between neighbouring lanes
     - 30.24 um (at most 40)
   * - service channel
     - 18.90 um along the north edge of the lanes, with rows from 1292.76 to
       1304.10 um above the lanes' 3.78 um halo
   * - tie columns
     - 10.08 um of rows at each end of the strip and in the middle of each gap
   * - end margin
     - 2.88 um of core margin and a tie column with its 10 um halo at each end
   * - replacement stores
     - back to back at x = 3088.98 to 3471.66 um, y = 249.48 to 1033.96 um,
       R270 and R90

The replay store abuts the strip's north edge and the transmit scheduler its
south edge, so no shape of the strip may lie beyond either edge, and every shape
must stand far enough inside for a neighbour's shape at that neighbour's own
edge. A row's outer rail reaches 0.22 um past its row, the via stack from that
rail to TopMetal1 0.63 um, and the cells' Activ, pSD and Metal1 0.15 to 0.22 um.
With the 1.64 um that TopMetal1 needs to another shape, the top's shapes must
stand 2.27 um inside, which the row grid rounds up to one row (3.78 um). The
TopMetal1 and Metal2 straps end with the rows. In release 1.0 and in top-34
the rows ran to both edges, and the strip's shapes reached 0.63 um beyond
them. A lane needs no such margin of its own at the strip's south
edge, because its core starts one row inside its outline too (its shapes lie
3.15 um or more inside), but the lanes must stand inside the top's core, so
they moved up by one row. The frozen die height is kept, so the service channel
is one row narrower than before and the north edge row is kept empty. What the
region lost is in Area and utilization.

The service channel carries the clock, ``rst_n``, ``hold``, ``scan_en``,
``test_mode`` and the scan chains to the lanes' north-inner corners. Beside the
lanes it is covered by soft placement blockages, so global placement keeps the
region's logic in the region, while repair buffers can still be placed there.
Without the blockages 411 of the region's cells were placed in the channel beside
the lanes, and the trial global route still overflowed (table below).
The traffic of lanes 0 and 3 crosses the gaps from one lane's inner edge to the
next lane's outer edge in straight lines.

The outer lanes' feedthrough inputs that face no further lane (in each of
``u_lane0`` and ``u_lane3``, 366 with the frozen RTL) are tied off in the top, one tie cell to a pin. The
tie columns hold these cells next to their pins: the end columns take the pins on
the outer edges, the gap columns those on the inner edges. Without the columns
the tie cells were placed in the service channel, their wires ran down the
lanes' sides and across the lanes, and the top's trial global route overflowed.

.. list-table:: Top trial global route (``make top-route-trial``, Metal2 to Metal5 at 30% adjustment, 2026-12-25)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - No tie rows
     - Tie rows only
     - Tie rows and blockages
   * - overflow
     - 100,300
     - 10,005
     - 0
   * - wire length
     - 5,268,643 um
     - 3,695,176 um
     - 3,328,992 um
   * - run time
     - 16 min 47 s
     - 6 min 6 s
     - 61 s

In a lane the text table lies along the north edge and the binary table along
the south edge, each flush with the west core edge and with its pins facing the
middle band. The class map sits 80 um from the inner edge, centred in the middle
band. The feedthrough crosses the middle band straight, and its outputs on the
outer edge lie at the same heights as the matching inputs on the inner edge.

In the top's region the two stores stand upright back to back on the centre
line, pins facing the lanes. The ingress and control units lie under the north
pins, the collector above the south pins, and the lane links on the east and
west sides next to the lanes' inner edges.

Pins
~~~~

The top's pins are spread over the width of its region, so their wires need no
room in the service channel, and the ends of the strip carry no pins.

.. list-table:: Pin placement (``make top-floorplan`` and ``make lane-floorplan``, 2026-12-25)
   :header-rows: 1
   :widths: 30 10 60

   * - Edge
     - Pins
     - Pitch, layer and content
   * - top, north, 772.8 um centred on the region
     - 231
     - 3.36 um on Metal4: ingress, control, clocks, resets, ``scan_in``,
       ``scan_en``, ``test_mode``
   * - top, south, 794.9 um centred on the region
     - 139
     - 5.76 um on Metal4: egress, ``scan_out``
   * - lane, inner edge, 661.9 um centred on the middle band
     - 728
     - 1.68 um on Metal3 in seven groups 8.4 um apart: own interface 364, each
       with its feedthrough twin 0.84 um below
   * - lane, outer edge
     - 364
     - Metal3, each twin at the height of its own pin
   * - lane, north-inner corner
     - 15
     - 4.8 um on Metal4: clock, reset, ``hold``, ``lane_id``, scan, test

The top's signal pins are placed in groups, and each edge takes its groups from
west to east in the order of the table below. Every signal pin belongs to
exactly one group. Inside a group the pins follow the dictionary order of their
names, in which a run of digits counts as a number, so ``ctl_ack`` comes before
``ctl_addr[0]`` and ``ctl_addr[9]`` before ``ctl_addr[10]``.

.. list-table:: Top pin groups, west to east
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Groups
   * - north
     - ``ctl_*``, ``mgmt_clk``, ``mgmt_rst_n``, ``core_clk``, ``core_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in*``, ``ig_*``
   * - south
     - ``eg_*``, ``scan_out*``

The pitch of an edge with N pins is the largest multiple of the 0.48 um site
width that does not exceed 0.9 x 959.04 um / N, the region's width, and it is
never less than 2.4 um. This gives the 3.36 um and 5.76 um of the table above.
Each row of
pins is centred on the region's centre line at x = 3280.32 um, midway between
lane 1 and lane 2. The first pin's centre lies at 3280.32 - (N - 1) x pitch / 2
um, rounded to the nearest multiple of 0.48 um, and every further pin one pitch
to the east, so the north row starts at 2893.92 um and the south row at
2882.88 um. Every pin is a Metal4 rectangle 0.2 um wide and 1.0 um deep that
touches the die edge from inside (y = 1306.88 to 1307.88 um on the north edge, 0
to 1.0 um on the south edge). The top's abstract carries the same pins as its
final DEF. The supply pins ``VDD`` and ``VSS`` are the grid's TopMetal2 straps
and lie inside the die.

Port budgets count from the mean clock arrival at the lane's registers. Most of
a lane's inputs feed logic ahead of their first register (the feed into the
credit and buffer logic takes about 4.3 ns), while every output leaves a
register, so the budgets are split unevenly. The replacement data and the
register bus are the exception. The lane takes each of them into a register at
the pin, while the top drives them from the store's read registers and from its
control registers across its region, which took up to 6.02 ns (``rp_data`` of
lane 1's feedthrough) and 4.56 ns (``cf_wdata``) in top-8. A register between
the store and the lanes would instead add a cycle to the fetch round trip R,
which must stay within 21 cycles (see `Deadlines and fetch order`_), so these
ports get the time outside:

.. list-table:: Lane port budgets in ``func``
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Outside
     - Inside
   * - every other input, ``rst_n`` and the feedthrough included
     - 2.76 ns
     - 5.5 ns
   * - ``rp_`` data (``rp_set``, ``rp_context``, ``rp_word``, ``rp_span``,
       ``rp_data``), their feedthrough twins, and the feedthrough twins of
       ``cf_write``, ``cf_addr`` and ``cf_wdata``
     - 6.26 ns
     - 2.0 ns
   * - ``rp_valid``, ``fti_rp_valid``, ``fti_cf_valid``, ``cf_write``,
       ``cf_addr`` and ``cf_wdata`` (a reset gate, the busy flag, the counter
       decode or an enable multiplexer ahead of the register)
     - 5.26 ns
     - 3.0 ns
   * - every output, the feedthrough included
     - 5.5 ns
     - 2.76 ns

A link between neighbouring lanes then takes at most 2.76 + 5.5 = 8.26 ns, the
period less the setup uncertainty, and the links of the ports above take less,
since an outer lane's ``rp_`` and ``cf_`` inputs are driven from its neighbour's
feedthrough registers. The top must drive a lane input from a register within
2.76 ns (6.26 or 5.26 ns for the ports above), and it has 5.5 ns after a lane
output. The lane's flow closes the lane with the functional constraints alone,
which give every input 5.5 ns inside, and the lane's sign-off adds the split of
the table above (the lane's budget constraints). Lane-4 uses 1.7 ns inside for
``rp_data``, 3.0 ns for ``rp_valid`` (into the busy flag) and 2.4 ns for
``cf_addr``. A lane closed by the flow with the split in its constraints (lane-5)
ended 0.014 ns short of setup on a delay-line path of its own after the ECO, so
the flow keeps the functional constraints up to the ECO. The ECO on the routed
lane reads the split as well, because in lane-c7 a hold delay cell that the
global route's repair put on ``rp_valid`` took 0.89 ns of its 3.0 ns inside.

Sign-off times the top against the lanes' views, in which an output leaves when
the lane drives it, mostly well inside its 2.76 ns, so the top's own paths from
a lane output can take more than 5.5 ns and still meet setup. In top-21 the
paths from ``cf_done`` and ``cr_valid`` of lanes 1 and 2 into the register read
data and the credit return took up to 6.27 ns. The top's flow therefore holds
every path from a lane output into its logic to the output's time in the view
plus 4.9 ns, the budget less the 0.5 ns that sign-off allows between the mean
arrivals of port registers and 0.1 ns more, since at 5.0 ns the ECO, which only
resizes, left lane 2's ``fto_cf_done`` at 5.503 ns outside in top-24. This limit
is the flow's own and is not part of the
constraints.

A lane input is timed the same way, against the view's setup arc at the pin,
which gives the time that the lane keeps inside, so a path into a lane can spend
more than its budget outside while it still meets the view's check. In top-33
lane 1's ``fti_rp_data[54]`` took 6.360 ns outside against 6.26, where the view
had 0.9 ns to spare. The top's flow therefore holds every lane input to its
budget (the lane sign-off's port entries) less 0.1 ns, taking the lane's mean register arrival as its clock pin's
arrival plus the midpoint of the view's clock tree paths. Every repair after the
tree (at the tree, at the global route and in the ECO) sets this limit on every
lane input, on that stage's own estimate or extraction, because with the limit
in the ECO alone the global route had placed its repeaters on the view's check.
This limit, too, is the flow's own.

Scan port budgets
~~~~~~~~~~~~~~~~~

A lane's scan ports are budgeted in the mode in which the chains carry data. The
top has no register between its own scan pins and a lane's. Each lane's
``scan_in`` is driven from the top's ``scan_in`` pin through buffers along the
service channel, and each lane's ``scan_out`` drives the top's ``scan_out`` pin
in the same way.

.. list-table:: Lane scan port budgets
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - ``func``
     - ``shift``
   * - ``scan_in[3:0]``
     - none, the chains carry no data
     - 20 ns outside, 19.75 ns inside
   * - ``scan_out[3:0]``
     - none, the chains carry no data
     - 20 ns outside, 19.75 ns inside
   * - ``scan_en``, ``test_mode``
     - held at 0, no timed path
     - held at 1, no timed path

In ``func``, ``scan_en`` is 0 and every scan flop captures from its functional
input. The timer still times ``scan_in`` into the scan input of the first flop of
each chain, because the flop's setup check there does not depend on ``scan_en``,
and it times ``scan_out`` from the last flop. No flop captures the one and
nothing takes the other, so no result depends on their time outside the lane
and the functional budget does not apply to it. The lane's functional
constraints give these ports 2.76 and 5.5 ns only so that every port is
constrained. Note that the top gives its own scan pins 3.8 ns in and 3.4 ns out
in ``func``, like the ingress and egress pins, so a lane's ``scan_in`` sees more
than 2.76 ns outside by construction.

In ``shift``, ``scan_en`` and ``test_mode`` are 1 and the shift clock has a
40 ns period. The lane's shift constraints give every port 16 ns outside, 40% of
the period, as the top gives its own pins. The time outside a lane's scan port
contains the top's 16 ns outside its pin and the top's buffers and wire between
the two pins, which took 0.30 to 1.27 ns in top-8. The lane's scan ports
therefore get 20 ns outside, which leaves 40 - 0.25 - 20 = 19.75 ns inside. The
lane's chains use about 1.8 ns of it from ``scan_in`` and 1.4 ns to ``scan_out``
at the slow corner (lane-4).

``scan_en`` and ``test_mode`` are constant in both modes, so the delays that the
constraints set on them time nothing. The design has no capture mode, so the
change of ``scan_en`` between shifting and capture is not timed.

Clocking
--------

``core_clk`` enters at the middle of the north edge. Two trunks of
``sg13g2_buf_16`` repeaters, one every 200 um, run west and east from the port
along the service channel, and each lane's clock pin at its north-inner corner
is fed from a tap of its own. The tree builder builds the top's tree from the
same port for the top's registers, clock gates and both stores, with the lanes
left out.

A lane's registers are clocked later than its clock pin by the lane's own tree,
which its timing view gives as a clock tree path (2.14 ns early and 2.49 ns late
at the slow corner, 0.97 and 1.19 ns at the fast corner). The lane's registers
are taken to be clocked at the pin's arrival plus the midpoint of the two. After
the tree is built, the taps of the nearer lanes are delayed to the latest lane,
and the root of the top's tree is delayed until the mean clock arrival at the
top's registers equals that of the lanes' registers. The balance is made again
on the global route's wires and on the extracted wires in the ECO, always by
adding ``sg13g2_buf_8`` stages at a lane's pin or at the root.

The balance is struck at the slow corner. At the fast corner the lanes' registers
are then clocked about 0.09 ns after the top's (top-21), and a port's reference
register, taken near the mean arrival of every register, lies among the lanes'
in a flat analysis of the strip, so every output's hold reads 0.09 ns worse there
than in the top's own sign-off. The flow therefore repairs the interface outputs
on ``core_clk`` to 0.2 ns more hold than the constraints ask. With 0.1 ns they
still missed by 0.013 ns in the flat run of top-24, because the flow's reference
register, picked near the mean of every corner at once, read them about 0.02 ns
better than sign-off does.

The tree builder cannot be left to do this. With the lanes' pins among its
sinks, it clocked the lanes' pins 0.74 ns apart and the top's registers 1.1 ns
after the lanes' registers (run record *Top timing closure: the clock between
the levels*).

``mgmt_clk`` has its own small tree in the control unit.

``hold`` is a single-cycle path from the top's ``hold`` register to the enable of
every traffic clock gate, across up to half the strip. It is buffered along the
service channel and timed like any other core path.

The only crossings are the control handshake (request and acknowledge levels
through ``psr_sync2``, with address and data held stable by the handshake) and
the two resets. Their paths are bounded at one core period (8.51 ns).

Power plan
----------

The static IR drop limit of 3% per rail is shared out between the levels,
because their drops add: 1.5% inside a lane and 1.5% in the top. Both grids must
meet the technology LEF's DC current limits.

.. list-table:: Supply grids (``make lane-floorplan`` and ``make top-floorplan``, 2026-12-25)
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - lane
     - Metal1 rails 0.44 um wide on every row, TopMetal1 straps 2.2 um wide at a
       75.6 um pitch joined to the rails by stacked vias, Metal5 straps 2.0 um
       wide at a 37.8 um pitch over the SRAMs only, supply pins on TopMetal1
   * - top
     - Metal1 rails, TopMetal1 straps 2.2 um wide at a 75.6 um pitch in the region
       and the service channel, TopMetal1 straps across the stores, a Metal2 pair
       in each tie column, TopMetal2 pairs 4 um wide and 3 um apart at a 50.4 um
       pitch across the whole strip, joined to each lane's TopMetal1 pins

Metal5 runs parallel to the Metal1 rails, so a Metal5 strap over the cells would
cross no rail and only take routing tracks. It is used only over the SRAMs,
where it crosses their upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and is joined to TopMetal1. In the top the stores lie upright, so their
Metal4 pins lie across and TopMetal1 straps cross them directly.

The top's TopMetal1 straps start 30.24 um from the core edge, which keeps them off
the four tie columns. Each column instead has a Metal2 pair (1.0 um wide, 3.0 um
apart) that joins its rails to the service channel's rails. Only TopMetal2
crosses a lane, and one TopMetal2 pair is centred on the service channel. TopMetal2
lines wider than 5 um keep 5 um apart where they run side by side for more than
50 um, so the straps stay at 4 um.

Scan and clock gating
---------------------

The design has full scan with muxed scan flops, and chains are separated by
clock domain. Each lane has four chains on ``core_clk`` (``scan_in[3:0]``,
``scan_out[3:0]``), balanced, at least 1,100 flops each by the storage estimate
above. The top has three chains on ``core_clk`` and one on ``mgmt_clk``, on
bits 16 to 19 of ``scan_in`` and ``scan_out``. No chain ends on the first stage
of a synchronizer. The flow stitches the chains, and in the RTL the top's own
``scan_out`` bits are tied low.

Clock gates are integrated gates with a test enable (``sg13g2_slgcp_1``) behind
the ``psr_clock_gate`` wrapper. They gate the traffic branches for ``hold``, the
delay lines' alternate cycles, the counters and the configuration registers.
``test_mode`` opens every gate in ``shift``.

RTL freeze
----------

The RTL is frozen at commit 78cb19a (room-based last credit, 8-entry span queues,
assertions judged after reset). A later RTL change needs a reason from a report,
a review or a failing test, and is recorded with it in the run records. Two
such changes followed. The collector's lane choice, each lane buffer's head and
the head's selects became registers on the timing reports of top-8 and top-18
(run record *Top closure: the collector's grant and head registers*). The lane's
event unit passes each cycle's overlap and late counts to the counters at once
since efade61, after the bench's late-rule case failed on a 6-bit pending count
that wrapped (run record *Lane: overlap events lost in long runs of double
drops*).

The outline that 52% utilization at the floorplan gives for the frozen RTL is:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Die width
     - Die height
     - Die area
   * - lane
     - 1373.76 um
     - 1285.20 um
     - 1,765,556 um2
   * - top (strip)
     - 6560.64 um
     - 1307.88 um
     - 8,580,530 um2

Both configurations hold these areas as goals on ``die_area_um2``.

Implementation flow
-------------------

Both levels go through the same stages, each of which saves its database under
``build/<level>/`` and runs again only when the content of its inputs or the
thread count changes. Every tool of every level runs with 8 threads, because the
placer's and the router's results depend on the thread count.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Stage
     - Database
     - What it does
   * - synthesis
     - ``1_synth.v``
     - Yosys with read_slang, the lane as a black box at the top
   * - floorplan
     - ``2_floorplan.odb``
     - outline, macros, pins, power grid, scan flops swapped in
   * - placement
     - ``3_place.odb``
     - global placement, scan chains stitched by location, slew, fanout and
       setup repair, legalization
   * - clock tree
     - ``4_cts.odb``
     - tree built, constraints read again so that port budgets follow it, setup
       and hold repair
   * - global route
     - ``5_1_global.odb``
     - diodes at the partition edges, global route, repair on the routed
       estimate, the edge diodes again and, at the top, a diode beside each
       store input; antenna repair, fill
   * - detailed route
     - ``5_route.odb``
     - detailed route, then antenna rounds until none is left
   * - timing ECO
     - ``5_3_eco.odb``
     - repair on the extracted wires, with only the touched nets routed again;
       then antenna rounds, each checked again after its route, up to four
   * - final
     - ``6_final.odb``, ``.v``, ``.spef``
     - checks, netlist, parasitics of each corner, GDS, and for the lane its
       LEF and Liberty at three corners

Repair holds every slew to 0.5 ns, against the kit's limit of 2.5 ns, because
the weak buffers that fanout repair adds gave slews of 0.5 to 0.8 ns whose delay
grew by up to 1 ns once the wires were extracted. Setup is repaired with 0.2 ns of
margin up to the global route and 0.05 ns in the ECO. The lane's ECO adds how much
earlier than the mean of the lane's registers the input budgets' reference
register is clocked at the slow corner (0.083 ns in lane-c14, where sign-off read
every input path about 0.08 ns worse than the ECO). The lane repairs hold with
0.08 ns up to the global route, and in the ECO below 0.03 ns plus the lead of the
input budgets' reference register at the fast corner. The flow picks that register
near the mean clock arrival of both corners at once, while sign-off times the fast
corner alone, and in lane-3 the difference cost 16 ps of input hold. The top
repairs hold with 0.05 ns. The clock tree stage repairs hold on placement
estimates, which can ask for more delay than the routed lane needs (0.3 ns more
on the ``rp_data`` inputs of lane-c13), so the ECO makes a hold delay cell a plain
buffer where its path's setup slack is below its margin (0.2 ns in the lane) and
the hold slack through it stays 0.10 ns above the hold floor with the buffer in
place. The ECO also sizes up the driver of a macro input whose slew is above
0.5 ns on the extracted wires. Hold
repair runs with ``scan_en`` and ``test_mode`` free, so the shift paths get their
hold buffers in the same pass. Repair can string long chains of buffers on a side
path and then fail on it, so each setup repair removes such chains and repairs again
without buffering.

The clock tree uses leaf clusters of at most 8 sinks, because the kit's fanout
limit of 8 binds clock nets too. The global router takes 65% of Metal2, 50% of
Metal3 and 15% of Metal4 and Metal5 off its capacity, which leaves the detailed
router room on the lower layers. Only plain filler cells are used, because the
kit's decap cells break M1.b.

Parasitics are extracted with the kit's nominal rules, in a session of their own
because extraction drops the router's patches. The slow corner scales the
capacitance by 1.12 and the fast corner by 0.88, which is the spread of the kit's
other rule sets. The lane's timing views are written one corner a session, from
an SDC without the clock port's driving cell, because with several corners
loaded the fast view gets the slow clock-to-output and hides hold misses at the
top.

At the top, the global router took the stores' Metal4 obstruction as blocking
Metal5 over them as well, and routed the region's east-west nets round the stores'
ends. The top therefore reads a run-time copy of the store abstract without that
obstruction, and its floorplan puts a Metal4 routing obstruction over each store
(run record *Top placement: routed-wire timing across the replacement stores*).

Over a store a signal has only Metal5, which cannot change track there, and the
grid's via stacks down to the stores' Metal4 supply pins break many of its tracks.
Each stack is therefore one cut row tall, and the floorplan blocks Metal5 across
the store along every row of stacks, so that the global router counts only the
tracks that cross the store whole.

The SRAMs' read data drove up to 3.5 times their 64 fF limit once extracted, where
repair had met the limit on estimated wires. The flow therefore reads run-time
copies of the SRAM views with half the capacitance limit, and sign-off reads the
kit's own.

In the lane, a register clock pin more than 150 um from its tree driver gets a
buffer at the pin, because the tree builder hung one register 627 um from its
branch and its clock pin slewed at 187 ps.

The top's clock gates are balanced apart by the tree builder, each with its own
tree. Before repair, a stage hook after the tree, after the global route and in
the ECO on the extracted wires puts buffers ahead of each gate whose registers
are clocked earlier than the ungated ones, to within 60 ps of their mean. Up to
top-8 the egress gate was held 0.7 ns later than that mean, because the
collector's paths from the lanes' buffer counts through the lane choice and the
multiplexers to the egress registers took about 9 ns at the slow corner. That
broke sign-off's rule that port registers stay within 0.5 ns of their mean. With
the lane choice registered (see Collector and hold), the egress gate is balanced
like the others. The four head gates of the collector are held late
instead, because their enables follow ``eg_ready`` and missed setup at the gates
by 0.348 ns after the tree in top-14; the head registers feed only the 4-lane
multiplexer. They were held 0.7 ns late up to top-24, where the gates' enables met
setup with 0.486 ns to spare and 567 chains of hold buffers held the paths into
the head registers; from top-25 on they are held 0.5 ns late.
Where the tree builder leaves a leaf buffer far from its registers (across a
store, for example), the registers more than 80 um away get a buffer of their
own, because their clock pins slewed at up to 410 ps at the typical corner
against 150. The far registers of a leaf are grouped by place, each group of
registers within 80 um of the group's first (the farthest from the leaf) with a
buffer at its centre, because one buffer for all the far registers of a leaf
left one register 775 um from it in top-31, at 152.87 ps. The stores' clock pins are left out, because a buffer there
delays the store's read data into ``u_store.read_data``.

The stores' clock pins hang on a branch of their own under the lanes' gate, which
the tree builder delays with buffers to balance it against the registers behind
that gate on the placement's wire estimate. A store's read path binds (the access
takes 6.84 ns of the 8.51 ns period at the slow corner, and the west store's read
data crosses both stores to its registers), while its inputs have slack to spare,
so once the tree is built those delay buffers come off again, nearest the stores
first, while the inputs' worst setup slack exceeds the read paths' by more than
0.25 ns. Top-42 kept all ten (1.13 ns at the slow corner): the west store was
clocked 0.65 ns after the register of its read data bit 19, and that path missed
setup by 0.056 ns. The step runs once, before the tree stage's repair, where the
read paths read worse than after it, and in top-43 all ten came off (run record
*Top: the replacement stores' clock*).

The tree builder gives the collector's 33 gated trees no leaf clusters: each
114-register net gets five levels of H-tree down to four sinks a leaf, with
``sg13g2_buf_16`` at every leaf (832 of them, 37,800 um2, in top-21). After the
tree the flow sizes each leaf that drives only registers to its load, with
``sg13g2_buf_4`` for up to four and ``sg13g2_buf_8`` for up to eight, and the
gated trees' roots, which drive two branches, to ``sg13g2_buf_8``.

The top estimates its wires with its own layer figures, fitted by least squares
over 31,200 signal nets of the routed top-34 against extraction at the slow
corner (flow/psr_top/layer_rc_fit.py).

.. list-table:: Top wire model, slow corner (top-34, fitted; the platform's figures for comparison)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Resistance, ohm/um
     - Platform
     - Capacitance, fF/um
     - Platform
   * - Metal2
     - 0.441
     - 2.535
     - 0.203
     - 0.169
   * - Metal3
     - 0.440
     - 1.543
     - 0.189
     - 0.183
   * - Metal4
     - 0.435
     - 0.631
     - 0.187
     - 0.166
   * - Metal5
     - 0.439
     - 0.684
     - 0.203
     - 0.086
   * - Via1 to Via4
     - 20 a cut
     - 2 a cut
     -
     -

Extraction scales only capacitance between corners, so the fast corner takes
0.88/1.12 of these capacitances and the same resistances. The global route puts
wires on the same layers as the detailed route (guide length against routed
length 1.07, 1.01, 0.99 and 0.98 on Metal2 to Metal5). On the worst 100 setup
endpoints of top-34 the global route's estimate with the platform's figures was
0.091 ns optimistic on average and 0.597 ns at worst against extraction; with the
fitted figures, 0.040 ns pessimistic on average and 0.133 ns optimistic at worst,
with a spread of 0.137 ns (0.012 ns pessimistic on average, 0.173 ns optimistic at
worst and a spread of 0.034 ns in the trial top-35b, built on the fitted
figures). A margin of 0.27 ns up to the global route, the worst error plus one
spread, left top-35b 0.035 ns short before its ECO and 0.086 ns short after it,
on the path from ``eg_ready`` into the collector's direct register, because the
ECO balances the clock gates and the lanes again, which moves the ports'
reference register, and the ECO only resizes. The top therefore keeps its
0.4 ns of setup margin up to the global route. The script
flow/psr_top/wire_correlation.tcl makes this comparison on any top build (run
record *Top: the strip inside its outline*). The lane keeps the platform's
figures.

Until release 1.1 both levels estimated their wires with the platform's layer
figures. For Metal5 these give 0.086 fF/um, where the kit's extraction gives the top's routed wires
0.181 fF/um (a fit over top-7's 13,432 nets longer than 50 um: Metal2 0.159,
Metal3 0.166 and Metal4 0.184 fF/um at the nominal rules). Long nets run 40% on
Metal5, so the top's long paths read up to 1.4 ns better at the global route than
once extracted. A run with the fitted figures and the egress registers 1.3 ns
late (top-9) agreed with extraction within 0.15 ns at the global route. Its hold
work grew (1,284 buffers at the tree and 479 in the ECO, against 934 and 139 in
top-7), two of its nets were routed 6.9 and 3.2 mm long between pins less than
500 um apart, and its ECO's detailed route was stopped at 220 violations, so
release 1.0 kept the platform's figures (run record *Top timing closure: the
clock between the levels*).

The top keeps ``sg13g2_buf_1`` out of repair and swaps the placement's copies for
``sg13g2_buf_2`` before the tree, because two such buffers drove 96 and 152 fF
once extracted and cost the worst path 1.3 ns. Repair leaves one load of fanout
room on each net for an antenna diode. Each tie cell that holds a store input is
put beside its pin, because global placement left the west store's BIST ties on
the far side of the east store. After repair at the global route, the diodes
beside the gates that the lanes drive are placed again, so that a repair buffer
between a lane and its gates does not collect them.

The top differs from the lane in two settings. Its hold is repaired in the ECO
and not at the global route, because there each hold buffer waits for an
incremental global route of its nets, and the top's 1,365 hold endpoints were not
repaired after 35 minutes. The ECO repairs hold to 0.07 ns, because its new
buffers are timed on estimated wires, and top-8's repair to 0.05 ns left
-0.035 ns on 29 scan data inputs once routed and extracted, while at 0.15 ns
top-12's ECO found 2,972 endpoints to repair and could not place all its buffers. Its setup is
repaired with 0.4 ns of margin up to the global route, on its own wire model
(above). In the ECO the top
also repairs slew and fanout on the extracted wires, with buffering, because the
router can take a net far round the west store's pins.

A lane's abstract carries no antenna figures, so a net that crosses its edge can
break the rule in the GDS while each level's own check passes. The lane puts a
diode beside the first gate of each input, and the top beside each gate that a
lane drives. The lane's diode is placed before its ECO, whose hold buffers can
come between it and the pin, and its wire may then join the gate only on
Metal5. The top therefore also puts a diode on every net between neighbouring
lanes, in the gap's tie column, joined to the net below Metal4. A lane's wiring
behind an output pin may join its driver only through Metal4 or Metal5, and the
diode beside a top gate protects that gate only where the router joins the two
below the layer counted, so the top also puts a diode at each lane output whose
net reaches its own cells or ports, on the first free site outside the lane's
halo facing the pin, and joins it to the pin's net again after the global route
stage's repairs (628 diodes in top-45; run record *Top: antennas behind the
lanes' outputs*). The lanes' inputs that the top drives have no diode of the
top's.

The stores' input gates are small, and the router reaches their pins on Metal2
and Metal3 and crosses the stores' Metal4 supply pins by short Metal5 bridges, so
the pin's side of a net can gather Metal3 and Metal4 before its driver joins it
through Metal5. The kit's deck and sign-off's antenna check count that driver's
diffusion; the stricter deck does not, and marked such a gate in top-26. At the
end of the global route stage, after its repairs, the top puts a diode beside
each store input that a tie cell does not hold (280 diodes), with every other
cell locked, so that the one detailed route takes their nets. The rows beside
the stores' pin edges are 85 to 91% full, so the diodes land up to about 107 um
from their places (106.9 um in top-45), and the router joins each where it
meets its net (run records *Top: the project's own checks after sign-off* and
*Top: the replacement stores' clock*).

Verification plan
-----------------

A Python reference model and a table generator come before the RTL. The
generator builds the class map, both automata, the pattern lengths and the
records, and refuses patterns shorter than 4 or longer than P bytes, more than 64
patterns a set, more than 256 states, and tables over 2,048 entries. The model
works from the table contents, not the pattern strings, so a generator fault
shows. It writes the test vectors into ``tests/cases/`` with a command that
regenerates them.

The top-level testbench is self-checking and is written from this specification
by someone other than the RTL's author. It tests the lanes where they stand. Its
runs, all together within 40 seconds, are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``+test=workload``
     - all eight contexts busy with back-to-back 512-byte payloads at offsets 46,
       54 and 62, throughput, activity for power; the source transfers each
       further word at the eighth edge after the edge that samples its credit,
       and each start word at the eighth edge after the last credit that frees a
       context; then whole-word packets of 8 to 400 bytes from a source that
       answers every credit at the edge that samples it and sends each start
       word at the edge of a last credit, every lane's worst byte held to the
       latency bound; then the same packets again in four rounds from an idle
       block, each opened by eight packets of 320 to 400 bytes whose start
       edges, derived from a calibration pass, make all eight contexts finish
       their output words within two cycles, so that a word waits behind up to
       seven others in the collector, every lane's worst byte held to the bound
       and the round failed if no lead word waited 5 cycles or more; then eight
       rounds from an idle block in which every lane takes a 64-byte whole-word
       packet and, in its other context, a packet whose end word carries 1 byte,
       followed at their last credits by a 168-byte whole-word packet and a
       packet of 1 byte in each of two words, the second packet's length chosen
       so that its last byte is scanned 9 to 11 cycles after the first packet's,
       which brings three 1-byte words to the collector just ahead of the long
       packet's first word, every lane's worst byte held to the bound and the
       round failed if in no lane those four words left within 16 cycles; then
       the collector hold rounds (next row)
   * - ``+test=workload``, collector hold rounds (``+phase=collector_hold``
       runs them alone)
     - ten rounds from an idle block with ``eg_ready`` high and eight packets
       open, in which every context carries four pairs of a packet of 8m + 1
       payload bytes at a whole-word offset and a packet of 1 byte in each of
       two words (*Rasalgethi-PSR design review*, case 3.10). Pair j has the
       same m in every context, 7 in round 0 and drawn from 2 to 12 after it.
       Every credit of a round is answered at the same edge, at once in round 0
       and at each of 0 to 8 edges once in the others, and each start word goes
       0 to 3 edges after the last credit that frees its context unless the
       port is full, as at least three quarters of them must. Every byte is
       held to the latency bound, and the phase
       fails if the pairs, the answers or the start edges were not built as
       drawn.
   * - ``+test=random``
     - interleaved packets of random length and offset, random credit delays;
       every lane idle once all packets have left
   * - ``+test=backpressure``
     - random ``eg_ready``, a long egress stall with a counter read and a refused
       table write, stalls starting in each cycle around a credit, an event and
       a word; every lane with an open packet busy during the stall; a word at
       the edge where ``hold`` rises, judged by the state of that edge (a start
       word before a stop request and one in STOPPING before a start request,
       the context choice, a counter read during the hold, a further word whose
       credit comes during the hold)
   * - ``+test=tables``
     - broadcast and per-lane loads, read-back of every table, a broadcast write
       over a lane write, ``ctl_err`` cases, counter clears in a rotating lane
       order
   * - ``+test=overlap``
     - overlapping text and binary matches in every slot phase of every lane
   * - ``+test=repeat``
     - runs of 64 bytes that match at every byte from the fourth, then a MAC in
       the other context
   * - ``+test=hostnames``
     - 40-byte host names with a slow source leaving gaps inside them
   * - ``+test=short``
     - single-word packets behind long ones in every context, latency in bound;
       then single-word packets until every lane's packet counter passes 65,536,
       read under traffic (never decreasing, latched high half, totals), and a
       table change that needs other tables reported as an error
   * - ``+test=errors``
     - each stream check and the parity case, with counters, and a start word
       at the edge of the last credit that frees the only context for it; then
       one packet at a time, whose end word takes the top's early last credit
       2 edges after its transfer with at most 6 bytes and waits for the lane's
       last credit with more
   * - ``+test=stop``
     - stop with packets in flight, table writes before and after stopped, a
       start word after the stop request; counter writes (high half ignored, low
       half clears one lane, unit 4 clears all four)
   * - ``+test=resets``
     - these tests, each reported by name with PASS or FAIL:

       - core reset alone at minimum length from a random start state
       - management reset alone at minimum length from a random start state
       - core reset alone in mid-traffic
       - core reset alone at minimum length
       - access in the first cycle after a core reset
       - core reset 0 to 7 cycles after the first start word of a session
       - management reset alone in mid-traffic
       - management reset alone at minimum length
       - access in the first cycle after a management reset
       - both resets together at minimum length
       - core reset at minimum length in each cycle of a table write
       - core reset at minimum length in each cycle of a store write
       - core reset at minimum length in each cycle of a table read
       - core reset at minimum length in each cycle of a broadcast write of a
         transition entry, a class map entry, a pattern length and CONFIG
       - management reset at minimum length in each cycle of a table write
       - management reset at minimum length in each cycle of a store write
       - management reset at minimum length in each cycle of a table read
       - both resets at minimum length in each cycle of a table write
       - both resets at minimum length in each cycle of a store write
       - both resets at minimum length in each cycle of a table read
   * - ``+test=backlog``
     - in both contexts of every lane, a 40-byte span followed by twenty 4-byte
       spans of the same set, so each span queue needs all 8 entries; no span
       may be dropped or late

Every run in which ``eg_ready`` stays high and the source presents each further
word within 8 cycles of its credit prints ``FIGURE latency_cycles`` (its worst
byte, from the cycle its ingress word was accepted to the cycle its egress word
transferred) and ``FIGURE pattern_bytes``. A run with a slower source, such as
``hostnames``, stalls the delay line by design and prints neither. The workload prints
``FIGURE throughput_mbyte_s``, which must reach 469.5 against 470 MB/s, a loss of
at most one slot in 940. The latency goal is met when the worst byte minus
2 x ``pattern_bytes`` minus 80 is at most 0.

Further checks are a four-state Icarus simulation in which no control output is
unknown after reset, a scan shift simulation through every chain, flat timing of
the top with all four lanes, and a script that holds the placed design to the
floorplan and scan targets. The installed ``signoff`` command checks the rest
for each lane and for the top.
