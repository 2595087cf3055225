========================
Rasalgethi-PSR interface
========================

You reach Rasalgethi-PSR through two streams and a register port. Packets
arrive on the ingress stream (``ig_``) as 64-bit frame words, paced by credits
that the block returns by tag. The rewritten words leave on the egress stream
(``eg_``), with a checksum adjustment on each packet's end word. The control port
(``ctl_``) runs on ``mgmt_clk`` and loads the tables, starts and stops the session
and reads the counters. Everything else runs on ``core_clk``. This document gives
what is seen at the ports of ``psr_top`` and of the lane partition ``psr_lane``,
fully enough to verify from. The design behind it is in
*Rasalgethi-PSR specification*.

Frame word w holds frame bytes 8w to 8w+7, and byte i of a 64-bit data word is
bits [8i+7:8i]. All ``core_clk`` inputs are sampled at the rising edge, and a
transfer takes place at a rising edge where its valid and ready are both high.

Ports of psr_top
----------------

=============================== ==== ===== ==========================================
Port                            Dir  Width Description
=============================== ==== ===== ==========================================
``core_clk``                    in   1     core clock, 8.51 ns
``core_rst_n``                  in   1     core reset, asynchronous, active low
``mgmt_clk``                    in   1     management clock, 20 ns
``mgmt_rst_n``                  in   1     management reset, asynchronous, active low
``ig_valid``                    in   1     ingress word valid
``ig_sop``, ``ig_eop``          in   1     start word, end word of a packet
``ig_tag``                      in   16    packet descriptor tag
``ig_offset``                   in   16    start word: frame byte offset of the
                                           first L4 payload byte
``ig_bytes``                    in   3     end word: valid bytes, 1 to 7, 0 means 8
``ig_data``                     in   64    frame word
``ig_ready``                    out  1     block takes the word
``ig_cr_valid``                 out  1     credit pulse
``ig_cr_last``                  out  1     last credit, retires the packet
``ig_cr_tag``                   out  16    tag of the credit
``eg_valid``                    out  1     egress word valid
``eg_sop``, ``eg_eop``          out  1     first, last word of a packet
``eg_tag``                      out  16    packet descriptor tag
``eg_offset``                   out  16    frame word offset, bits 15:13 zero
``eg_bytes``                    out  3     with ``eg_eop``: valid bytes (0 means 8),
                                           0 on other words
``eg_data``                     out  64    frame word
``eg_csum``                     out  16    with ``eg_eop``: checksum adjustment,
                                           0 on other words
``eg_ready``                    in   1     sink takes the word
``ctl_req``, ``ctl_we``         in   1     access request, write
``ctl_addr``                    in   16    address
``ctl_wdata``                   in   32    write data
``ctl_ack``, ``ctl_err``        out  1     acknowledge, error
``ctl_rdata``                   out  32    read data
``scan_en``, ``test_mode``      in   1     0 in functional mode, 1 in scan shift
``scan_in``                     in   20    lane i on bits 4i+3 to 4i, the top's
                                           ``core_clk`` chains on 16 to 18 and its
                                           ``mgmt_clk`` chain on 19
``scan_out``                    out  20    same split, the top's bits tied low in
                                           the RTL and stitched by the flow
=============================== ==== ===== ==========================================

Ingress stream
--------------

A packet is a start word (``ig_sop``), further words and an end word
(``ig_eop``). A single-word packet has both. The start word is frame word
``ig_offset[15:3]``, and its payload begins at byte ``ig_offset[2:0]``. The bytes
below that (leading bytes) pass through unscanned and unchanged. Each further
word is the next frame word. The end word holds the last L4 payload byte, and
``ig_bytes`` counts the word's bytes up to and including it, so Ethernet padding
is never sent. A single-word packet needs ``ig_bytes`` (0 meaning 8) greater than
``ig_offset[2:0]``. ``ig_offset`` is read only on start words and ``ig_bytes``
only on end words.

``ig_ready`` is low while the core logic is in reset, while the session is
STOPPED and while ``hold`` is asserted. In every other cycle it is high.

A start word goes to the first free context at or after a rotating pointer, in
the order lane 0 context 0, lane 1 context 0, lane 2 context 0, lane 3 context 0,
lane 0 context 1, and so on to lane 3 context 1. The pointer starts at lane 0
context 0 after reset and moves past the chosen context. A context is free from
the edge at which the last credit of its previous packet is sampled on
``ig_cr_valid``, so a start word that transfers at that edge can take it.

The block judges every word by its state at the edge where the word transfers.
That state fixes the word's context, the outcome of the checks below and the
counters, also for a word that transfers at the edge where ``hold`` rises. Only
the word's way to its lane waits until ``hold`` ends.

Stream checks
~~~~~~~~~~~~~

The top drops a word that breaks the stream rules and counts it. Each case below
is counted in the protocol-error counter, except the refused start word.

================================================= ==========================
Word                                              Counter
================================================= ==========================
start word whose tag is already open              protocol errors
non-start word whose tag has no open packet       protocol errors
non-start word of a packet with no credit out     protocol errors
start word when no context is free                protocol errors
single-word packet with no payload byte           protocol errors
start word while the session is STOPPING          refused start words
================================================= ==========================

A start word in STOPPING is counted as refused whatever other rule it breaks,
and a dropped word is counted once. The further words of a refused packet then
count as words with no open packet.
The egress content of a packet that lost a word is not specified. Every other
packet is delivered as specified.

Credits
-------

The start word needs no credit. Every further word needs one, and a packet has
at most one credit outstanding. The block returns credits by tag as one-cycle
pulses on ``ig_cr_valid`` with ``ig_cr_tag``, at most one a cycle. After the end
word it returns one last credit with ``ig_cr_last`` set, which retires the
packet. A packet of n words therefore gets exactly n - 1 credits and then one
last credit, and no credit is ever returned for a tag that is not open. The last
credit can be on ``ig_cr_valid`` as early as the cycle after the end word's
transfer. It comes exactly then, at the second ``core_clk`` edge after the end
word's transfer, when the packet is alone in the block and its end word transfers
at least 40 cycles after its previous word with at most 6 bytes (``ig_bytes`` 1
to 6). An end word of 7 or 8 bytes gets its last credit later. A packet is alone when every other
accepted packet has had its last credit and has left the egress whole, and
``eg_ready`` has stayed high since its start word. This exact timing applies to
packets of two or more words, and whether the packet is alone is judged when its
end word transfers. Any other credit is sampled
on ``ig_cr_valid`` at the fourth ``core_clk`` edge after the transfer of the
packet's previous word at the earliest, because that word must reach its lane
first.

The source keeps at most eight packets between their start word and their last
credit. The throughput and latency figures hold for a source that presents each
further word within 8 cycles of its credit. A source answers within N cycles when
each further word transfers at most N ``core_clk`` edges after the edge that
samples its credit. The credit rules of the lanes and
the top are given in *Rasalgethi-PSR specification*, section Credits and the
context buffer.

Egress stream
-------------

A word transfers when ``eg_valid`` and ``eg_ready`` are both high. ``eg_valid``
never falls without a transfer, except in a core reset, and every ``eg_`` output
is stable while ``eg_valid`` is high and ``eg_ready`` low.

Each packet leaves as exactly the words it entered, in order within the packet.
The words keep their frame word offsets and leading bytes, the payload bytes
carry the replacements, ``eg_sop`` marks the first word and ``eg_eop`` the last,
and ``eg_bytes`` equals the end word's ``ig_bytes``. Bytes of the end word above
``eg_bytes`` are 0.

Until a packet's end word has been accepted, its payload byte i leaves only after
its payload byte i + PATTERN_BYTES + 11 has been accepted, because the lane's delay
line is PATTERN_BYTES + 12 bytes deep.

The packets of one context leave in the order in which their start words were
accepted, and every word of a packet leaves before the first word of the next.
Words of packets in different contexts may interleave in any order. Because a
tag is free from its last credit, the words of the old and the new packet of
one tag can interleave on the egress.

Control port
------------

The control port uses a four-phase handshake on ``mgmt_clk``:

#. The host raises ``ctl_req`` with ``ctl_we``, ``ctl_addr`` and ``ctl_wdata``
   stable.
#. The block raises ``ctl_ack`` with ``ctl_err`` and ``ctl_rdata`` valid.
#. The host lowers ``ctl_req``.
#. The block lowers ``ctl_ack``.

The host raises ``ctl_req`` again only after ``ctl_ack`` is low, and holds its
inputs stable until it sees ``ctl_ack``. ``ctl_err`` and ``ctl_rdata`` stay stable
while ``ctl_ack`` is high. ``ctl_rdata`` is 0 for a write and for an access
answered with ``ctl_err``. The time from ``ctl_req`` to ``ctl_ack`` is not fixed,
because every access crosses into ``core_clk`` and back. At the specified clock
periods and away from resets, ``ctl_ack`` of a performed access rises at most
9 ``mgmt_clk`` edges after the first edge that samples ``ctl_req`` high, and that
of a write to a lane (units 0 to 4) at most 8 edges after it. Both counts run to
the edge at which ``ctl_ack`` rises.

An access is answered with ``ctl_err`` and has no effect when it:

- reads unit 4 (all lanes),
- touches a table (lane addresses 0x0000 to 0x117F, a CONFIG write, units 6 and
  7) while the session is not STOPPED,
- addresses a store half at 1024 or above,
- addresses a top register that is not listed,
- is taken while the core is in reset.

The block takes an access at the first ``mgmt_clk`` edge that samples ``ctl_req``
high once the management side is out of reset and the previous access has
finished in the core. It sees the core's reset through a two-flop synchronizer,
so after ``core_rst_n`` is released an access taken at the first or second
``mgmt_clk`` edge is still refused, one taken at the third edge may be refused or
performed, and one taken at the fourth edge or later is performed.

A write to a read-only top register (ID, STATUS, PATTERN_BYTES) is answered with
``ctl_err``. Writes to read-only lane registers and to unlisted lane addresses
are ignored and answered without error. Reads of unlisted lane addresses return 0.

The host holds ``ctl_req`` low while ``mgmt_rst_n`` is asserted. A ``ctl_req``
raised after the release is served once the management side has left reset and
the last crossed access has finished in the core.

Address map
-----------

``ctl_addr[15:13]`` selects the unit and ``ctl_addr[12:0]`` is the address inside
it.

===== ==================================================================
Unit  Target
===== ==================================================================
0-3   lane n, lane address ``ctl_addr[12:0]``
4     all four lanes (writes only, a read is answered with ``ctl_err``)
5     top registers
6     text replacement store
7     binary replacement store
===== ==================================================================

A write to unit 4 reaches every lane and is acknowledged when all four have
answered.

Lane registers
~~~~~~~~~~~~~~

Lane registers are 16 bits wide, in ``ctl_wdata[15:0]`` and ``ctl_rdata[15:0]``,
and the upper bits of ``ctl_rdata`` are 0.

=============== ============================================= ========================
Address         Register                                      Access
=============== ============================================= ========================
0x0000-0x07FF   text transition entry a                       R/W, STOPPED only
0x0800-0x0FFF   binary transition entry a                     R/W, STOPPED only
0x1000-0x10FF   class map entry v                             R/W, STOPPED only
0x1100-0x113F   text pattern length p, bits 5:0               R/W, STOPPED only
0x1140-0x117F   binary pattern length p, bits 5:0             R/W, STOPPED only
0x1180          CONFIG: [3:0] text class width,               R any time, W STOPPED
                [7:4] binary class width                      only
0x1181          LANE_STATUS: [0] busy, [2:1] ``lane_id``      R
0x1190, 0x1191  text matches kept, low and high half          R, write low clears
0x1192, 0x1193  binary matches kept                           R, write low clears
0x1194, 0x1195  matches dropped by overlap                    R, write low clears
0x1196, 0x1197  late record words and full span queues        R, write low clears
0x1198, 0x1199  parity errors                                 R, write low clears
0x119A, 0x119B  packets completed (end word left the lane)    R, write low clears
=============== ============================================= ========================

The top enforces "STOPPED only", so such an access in another state is answered
with ``ctl_err`` and never reaches the lane. Class widths hold 1 to 8, and other
values are reserved. CONFIG and the pattern lengths have no reset value, so load
them before the first session. LANE_STATUS busy is set while the lane holds a
packet, byte, span, fetch or output word. While ``hold`` is asserted, busy can
stay set for an output word that the collector has already taken.

Top registers
~~~~~~~~~~~~~

Top registers are 32 bits wide.

======= ====================================================== ================
Address Register                                               Access
======= ====================================================== ================
0x000   ID, 0x50535201                                         R
0x001   SESSION: [0] run                                       R/W
0x002   STATUS: [0] running, [1] stopped, [2] ``hold``         R
0x003   PATTERN_BYTES, 40 (``MAX_PATTERN_BYTES``)              R
0x010   start words accepted                                   R, write clears
0x011   start words refused after a stop request               R, write clears
0x012   protocol errors                                        R, write clears
0x013   egress words transferred                               R, write clears
======= ====================================================== ================

Writing 1 to SESSION in STOPPED or STOPPING starts the session (RUNNING).
Writing 0 in RUNNING requests a stop (STOPPING). Other SESSION writes have no
effect. Only bit 0 of the written value counts, so 0x3 starts the session from
STOPPED and 0xFFFFFFFE requests a stop in RUNNING. SESSION reads 1 in RUNNING
and 0 otherwise. STATUS shows neither running nor stopped while the session is
STOPPING.

Replacement stores
~~~~~~~~~~~~~~~~~~

In units 6 and 7 the address is 2 x word + half, with word 0 to 511 and half 0
holding bits 31:0. A half is one masked SRAM write. Both reads and writes are
allowed only while STOPPED.

Counters
~~~~~~~~

Every counter is 32 bits wide, counts each event once and wraps at 2^32. A core
reset clears the counters. An access takes effect in the core cycle in which it
is performed after crossing, and a top counter takes its event at the core edge
after the port transfer that causes it. Reading a lane counter's low half latches
its high half from the same value, and the next read of the high half returns
the latched half (0 after reset). Each lane counter has a latch of its own for
its high half, and a clear (a write of the low half) leaves that latch as it is.
A write to unit 4 clears the counter in all four lanes.

Table formats
-------------

Class map
~~~~~~~~~

The entry for byte value v holds the text class in bits 7:0 and the binary class
in bits 15:8.

Transition entry
~~~~~~~~~~~~~~~~

Each automaton has 2,048 entries of 16 bits, held as 512 x 64. Entry a lies in
row a[10:2], bits [16 x a[1:0] + 15 : 16 x a[1:0]].

===== ===================================================================
Bits  Field
===== ===================================================================
7:0   next state
13:8  pattern number
14    match flag
15    parity, chosen so that the XOR of all 16 bits is 0
===== ===================================================================

The entry for state s and class c is at ``((s << W) | (c & ((1 << W) - 1))) &
0x7FF``, where W is the automaton's class width from CONFIG. A packet starts in
state 0. An entry with odd parity is counted, reports no match, and sends the
context to state 0.

Pattern lengths
~~~~~~~~~~~~~~~

Each set has 64 lengths of 6 bits. With the match flag set, pattern p of that
set ends at the byte, and its span is the L payload bytes ending there, where L
is the length of p. The table generator writes 4 to ``MAX_PATTERN_BYTES``.
The block uses any length as written. A length of 0 gives an empty span that
ends at the byte, so the match is kept and counted under the decision rule and
replaces no byte. A span longer than ``MAX_PATTERN_BYTES``
leaves less time than the fetch allowance of *Rasalgethi-PSR specification*,
section Delay line and release rule, so its first record words can arrive after
their first byte has left. They fall under the late rule of `Matching and
replacement`_.

Replacement records
~~~~~~~~~~~~~~~~~~~

Record r of a set occupies store words 8r to 8r+7. Record byte 8k+j is byte j of
word k. Byte 0 holds the length, for information only, and bytes 1 to L replace
span bytes 0 to L-1.

Matching and replacement
------------------------

The decision rule is given in *Rasalgethi-PSR specification*, section Matching
and decision rules. A dropped match is counted in the overlap counter. A match
that the rule keeps is replaced with its record, unless the span queue of its
set and context is full or a record word arrives after the first byte it
replaces has left. Both are counted in the late
counter, and the bytes concerned leave unchanged. A record word is therefore
written whole or, when it is late, left out whole and counted once. A span that
finds its queue full is counted as late and not as kept, but the decision rule
still treats it as the last kept span. A span whose record
word is late has been counted as kept. The counters take every event of a cycle
at once (up to two overlaps and three late matches).

Checksum adjustment
-------------------

For every replaced payload byte with original value o and new value n at frame
byte offset f, let N be n shifted left by 8 if f is even and n itself if f is
odd, and form O likewise from o. The term is the ones'-complement sum of N and
``~O & 0xFFFF``, where a carry out of bit 15 is added back into bit 0. The
adjustment is the ones'-complement sum of all terms of the packet::

   acc = 0
   for each term:
       acc = acc + term
       if acc > 0xFFFF:
           acc = (acc & 0xFFFF) + 1

A packet with no replaced byte gives 0. A byte replaced by an equal value still
counts (its term is 0xFFFF). The result does not depend on the order of the
terms. For example, 0x31 replaced by 0x32 at an even offset gives
0x3200 + 0xCEFF = 0x100FF, so the term is 0x0100. The transmit path computes the
new L4 checksum as ``~(~HC + adjustment)`` in ones'-complement arithmetic
(RFC 1624).

Resets
------

What a reset of each domain alone does, and each reset's minimum length, are
given in *Rasalgethi-PSR specification*, section Resets. Each reset pin passes a
two-flop synchronizer in its own domain, which fixes when the ports follow it:

- ``ig_ready``, ``ig_cr_valid`` and ``eg_valid`` are low after the second
  ``core_clk`` edge that samples ``core_rst_n`` low. After the release they stay
  low until a session is started and traffic flows again.
- ``ctl_ack`` is low after the third ``mgmt_clk`` edge that samples ``mgmt_rst_n``
  low. After the release the block takes a new access from the third
  ``mgmt_clk`` edge on.

The outcome of a control access that meets a reset is given in
`Where requests meet`_.

Ports of psr_lane
-----------------

All inputs are sampled on ``core_clk``, and every traffic output is registered.

=============================================== ==== ===== ================================
Port                                            Dir  Width Description
=============================================== ==== ===== ================================
``core_clk``                                    in   1     core clock
``rst_n``                                       in   1     synchronous reset, active low
``hold``                                        in   1     freezes the traffic branch
``lane_id``                                     in   2     tied 0 to 3 at the top
``scan_en``, ``test_mode``                      in   1     scan controls
``scan_in``, ``scan_out``                       in,  4     four chains, ``scan_out`` tied
                                                out        low in the RTL
``fd_valid``, ``fd_context``                    in   1     one word for context
                                                           ``fd_context``
``fd_sop``, ``fd_eop``                          in   1     start word, end word
``fd_last_sent``                                in   1     with ``fd_eop``: the top has
                                                           returned the last credit
``fd_tag``                                      in   16    packet tag
``fd_offset``                                   in   16    start word: payload byte offset
``fd_bytes``                                    in   3     end word: valid bytes
``fd_data``                                     in   64    frame word
``cr_valid``, ``cr_context``, ``cr_last``       out  1     credit pulse
``cr_room``                                     out  2     level, bit c: context c has
                                                           room for an early last credit
``rq_valid``, ``rq_set``, ``rq_context``        out  1     fetch request pulse, set 0 text,
                                                           1 binary
``rq_record``                                   out  6     record number
``rq_word``                                     out  3     record word
``rq_span``                                     out  3     span entry, echoed back
``rp_valid``, ``rp_set``, ``rp_context``        in   1     record word response
``rp_word``                                     in   3     record word
``rp_span``                                     in   3     span entry of the request
``rp_data``                                     in   64    record word data
``ot_valid``, ``ot_sop``, ``ot_eop``            out  1     output word pulse
``ot_tag``                                      out  16    packet tag
``ot_offset``                                   out  16    frame word offset in bits
                                                           12:0, context in bit 13
``ot_bytes``                                    out  3     with ``ot_eop``: valid bytes
``ot_data``                                     out  64    frame word
``ot_csum``                                     out  16    with ``ot_eop``: adjustment
``cf_valid``, ``cf_write``                      in   1     register access pulse
``cf_addr``                                     in   13    lane address
``cf_wdata``                                    in   16    write data
``cf_rdata``                                    out  16    read data, valid with
                                                           ``cf_done``
``cf_done``                                     out  1     pulse, answers every
                                                           ``cf_valid``
``ev_busy``                                     out  1     level, the lane is busy
=============================================== ==== ===== ================================

The feedthrough repeats the lane interface for the lane beyond, with one register
stage. For every signal X in the groups below there is an input ``fti_X`` and an
output ``fto_X`` of the same width.

================================================ =========== =========== ==========
Signals X                                        ``fti_X``   ``fto_X``   Branch
================================================ =========== =========== ==========
every ``fd_`` and ``rp_`` signal                 inner edge  outer edge  traffic
``cf_valid``, ``cf_write``, ``cf_addr``,         inner edge  outer edge  ungated
``cf_wdata``
every ``cr_``, ``rq_`` and ``ot_`` signal        outer edge  inner edge  traffic
``cf_rdata``, ``cf_done``, ``ev_busy``           outer edge  inner edge  ungated
================================================ =========== =========== ==========

The traffic branch is the one that ``hold`` freezes.

A lane issues at most one request per set in any 4 cycles and never a text and
a binary request in the same cycle. It answers every ``cf_valid`` with one
``cf_done``, also for unlisted addresses, and sends at most one ``ot_`` word a
cycle. While ``hold`` is asserted no ``fd_``, ``rp_``, ``cr_``, ``rq_`` or ``ot_``
transfer takes place, and the register bus keeps working.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, and the bench run that checks it.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Requests
     - Outcome
     - Checked by
   * - two control accesses
     - The port carries one access at a time. The block takes an access only
       once the previous one has finished in the core, so accesses never
       overlap, and each sees the effect of every earlier one.
     - ``+test=tables``
   * - a broadcast write (unit 4) and a lane write to the same entry
     - They never overlap, so the later one wins in every lane it reaches. A
       broadcast reaches lanes 1 and 2 one core cycle before lanes 0 and 3, and
       ``ctl_ack`` follows once all four have written.
     - ``+test=tables``
   * - a table access and a change of the session state
     - The access is judged against the session state of the core cycle in
       which it is decoded. In any state but STOPPED it is answered with
       ``ctl_err`` and changes nothing.
     - ``+test=tables``, ``+test=stop``
   * - a table write and a lane reading that table
     - Cannot meet. Tables are written only while STOPPED, which the session
       reaches only after every lane has been idle for 4 cycles, and no word is
       taken while STOPPED.
     - ``+test=tables``, ``+test=stop``
   * - a store access and a lane fetch
     - Cannot meet. Store accesses are taken only while STOPPED, when no fetch
       is queued.
     - ``+test=tables``, ``+test=stop``
   * - two lanes' fetches in one slot
     - Cannot happen. In each cycle the text store serves lane (slot mod 4) and
       the binary store lane ((slot + 2) mod 4), and each request waits in its
       own lane's queue for its slot. The two responses of a cycle go to lanes
       on opposite sides, so a lane receives at most one response a cycle, and
       its text and binary responses are 2 cycles apart.
     - ``+test=overlap``, ``+test=backlog``
   * - a SESSION write of 1 and the end of STOPPING in the same cycle
     - The write wins, and the session goes to RUNNING.
     -
   * - a stop request and a start word
     - The SESSION write of 0 takes effect at one core edge. A start word that
       transfers before that edge is accepted, and one that transfers at it or
       later is refused and counted. That edge lies between the rise of
       ``ctl_req`` and the rise of ``ctl_ack``, and no start word is accepted
       after one has been refused.
     - ``+test=stop``, ``+test=backpressure``
   * - a further word and its credit
     - The word may transfer at the edge that samples its credit on
       ``ig_cr_valid``, and not before.
     - ``+test=errors``, ``+test=backpressure``
   * - a start word and the last credit that frees a context
     - The context and the retired packet's tag are free from the edge that
       samples the last credit on ``ig_cr_valid``. A start word that transfers
       at that edge can take the context, and one that transfers earlier cannot.
     - ``+test=errors``, ``+test=backpressure``
   * - two credits due in one cycle
     - One leaves per cycle, the order is free, and none is lost or repeated. A
       due credit waits for at most one credit of each other context.
     - every run
   * - words of different packets on the egress
     - As given in `Egress stream`_: in order within a packet and within a
       context, in any order between contexts.
     - every run
   * - two contexts' output words in one lane
     - The lane sends one word a cycle, and the order between the contexts is
       free.
     - every run
   * - a counter read and a counter event
     - The event counts and the read returns the value before it.
     -
   * - a counter clear and a counter event
     - The clear wins and the counter holds 0.
     -
   * - a write to a counter's high half and a counter event
     - The write is ignored and the event counts.
     - ``+test=stop``
   * - ``hold`` and the ingress stream
     - ``ig_ready`` is low, so no word transfers. A word that transferred at
       the edge where ``hold`` rises is judged and counted by the state of that
       edge, and only its way to the lane waits.
     - ``+test=backpressure``
   * - ``hold`` and credits
     - Credits already taken into the top are still sent, each once. The last
       credit that the top returns with an end word goes out with that word's
       way to its lane, so for an end word that transfers at the edge where
       ``hold`` rises it is sampled on ``ig_cr_valid`` at the second
       ``core_clk`` edge after ``ig_ready`` rises again at the earliest.
     - ``+test=backpressure``
   * - ``hold`` and the egress stream
     - Words in the collector keep leaving, which is how ``hold`` ends.
     - ``+test=backpressure``
   * - ``hold`` and the control port
     - Unaffected. Counter reads and refused table writes are answered.
     - ``+test=backpressure``
   * - ``hold`` and the lane traffic ports
     - No transfer. A word, credit or event produced at the edge where ``hold``
       takes effect is taken once.
     - ``+test=backpressure``
   * - a control access and a core reset
     - Answered with ``ctl_err`` if the core is in reset, as the management side
       sees it, when the access is taken or while it waits for its acknowledge
       (see `Control port`_ for the edges after the release). An access that had
       crossed is performed whole or not at all, and no other table entry
       changes.
     - ``+test=resets``
   * - a control access and a management reset
     - The host drops ``ctl_req``. An access that the block had taken before the
       reset is performed whole or not at all, and one that had crossed
       completes whole in the core without an acknowledge. An access requested in the first cycle
       after the release is taken once the management side has left reset and
       the core has finished, and is performed.
     - ``+test=resets``
   * - a text and a binary match on overlapping bytes
     - The match with the earlier last byte is kept, the text match on the same
       last byte. The other is dropped and counted as an overlap.
     - ``+test=overlap``
   * - a match overlapping a kept span of either set
     - Dropped and counted as an overlap.
     - ``+test=overlap``

Rules for verification
----------------------

These rules hold for any vectors, and a testbench checks them on every run:

- Every accepted packet leaves exactly once, as specified in `Egress stream`_,
  with nothing lost, repeated or added.
- Every packet of n words gets n - 1 credits and one last credit, one credit a
  cycle at most, and only while its tag is open.
- ``ig_ready`` follows `Ingress stream`_ exactly.
- ``eg_valid`` never falls without a transfer outside a core reset, and the
  ``eg_`` outputs are stable while they wait.
- ``eg_offset[15:13]``, and ``eg_bytes`` and ``eg_csum`` on words other than the
  end word, are 0.
- Every ``ctl_req`` outside a management reset gets exactly one ``ctl_ack``, with
  ``ctl_err`` exactly in the cases of `Control port`_.
- Table read-back returns what was written, with unused bits 0.
- After a core reset the session is STOPPED, every counter is 0 and every table
  holds what it held before.
- The late counter stays 0 unless a span queue fills, which the case in
  *Rasalgethi-PSR specification*, section Span queues, describes, or a length
  above ``MAX_PATTERN_BYTES`` is loaded.
- In a run where the source answers within 8 cycles and ``eg_ready`` stays high,
  every payload byte meets the bound of *Rasalgethi-PSR specification*, section
  Latency budget.
- In the workload, with all eight contexts busy, the block takes 4 payload bytes
  a cycle and meets the throughput goal of *Rasalgethi-PSR specification*,
  section Verification plan.
