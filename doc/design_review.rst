============================
Rasalgethi-PSR design review
============================

Before any design work the plan was reviewed against the requirements by
working concrete cases through it. Cases 1.1 to 1.11 come from that review.
Cases 2.1 to 2.6 were found in a second reading of the refined plan. Cases 3.1
to 3.3 were found after release 1.1 by working cases through the design, and
cases 3.4 to 3.8 in a reading of the changed credit, reset and ingress rules
against the requirements, by a reader who had no part in them. Case 3.9 was
found by working short words through the collector, and case 3.10 in a reading
of its changed turn rule by a reader who had no part in it. Case 3.11 was found
by working the derivation of the fix of case 3.10 further. Every fix is part
of *Rasalgethi-PSR specification* and *Rasalgethi-PSR interface*. Cases 3.5 and
3.11 have no fix yet. The last column
names the testbench run or the check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 12 30 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1.1
     - Seven contexts hold long packets. A packet ends in lane 0 context 0, and
       the source sends three single-word packets. Each closes with its only
       word, so the source never has more than eight open, and all three queue
       in that context. The third waits 41 to 55 cycles instead of 16, so its
       bytes leave 167 to 185 cycles after ingress, and the context buffer
       overflows.
     - exceeds the latency bound, loses data
     - A packet counts against the source's eight until its last credit, which
       the lane sends only when its context has at most 16 unscanned bytes and
       room in its packet queue. A context then holds the tail of one retired
       packet and one open packet.
     - ``+test=short``
   * - 1.2
     - A TCP/IPv4 start word at offset 54 carries 2 payload bytes. With a credit
       returned as each word entered scanning, the next word came 6 to 8 cycles
       late and 1 to 3 slots were lost per packet. Payloads of 512 to 1,000
       bytes gave 467.8 to 469.3 MB/s against the goal of 469.5.
     - misses the throughput goal
     - Credits follow the unscanned bytes of the context (10 for a further word,
       16 for the last credit), so a source that answers within 8 cycles loses
       no slot. Leading bytes take no slot.
     - ``+test=workload`` (offsets 46, 54 and 62)
   * - 1.3
     - The delay line advanced every slot. At the port's 312.5 MB/s a context
       idles about 8 cycles at each word boundary, and a 40-byte host name spans
       five boundaries, so its first byte left about 14 cycles before the match
       on its last byte was decoded. The name left unreplaced.
     - breaks the function
     - The line of an open packet advances one byte for each byte scanned, and a
       closed packet drains one byte a slot. A gap inside an open packet is a
       stall for the latency bound.
     - ``+test=hostnames``
   * - 1.4
     - The binary set holds 10.10.10.10 and a payload carries 64 line feeds, so
       every byte from the fourth matches. Each match needed its record's first
       word for its length before the overlap rule could drop it, and one slot
       in 4 cycles could not keep up. A MAC after the run got its first word 151
       cycles after its match against an allowance of 94, and left unreplaced
       and uncounted.
     - breaks the function
     - The lane holds every pattern length, so overlapping matches are dropped
       at decode without a fetch. Kept spans are disjoint and at least 4 bytes
       long, so they need at most one word per 4 bytes, the slot rate. A word
       that is still late is discarded and counted.
     - ``+test=repeat``
   * - 1.5
     - A text and a binary match end on the same byte and overlap. Neither length
       was known until its record's first word returned, and the two stores'
       slots have different phases, so the match kept depended on the arrival
       cycle modulo 4. The same packet gave different egress by lane and cycle.
     - outcome cannot be specified or tested
     - A context decides its matches in the order of their last byte, text
       before binary on the same byte, with the lengths held in the lane.
     - ``+test=overlap``
   * - 1.6
     - The transmit scheduler holds ``eg_ready`` low for 1 ms, so ``hold`` stays
       asserted. ``hold`` stopped each lane's whole clock, so a counter read or a
       refused table write got no ``ctl_ack`` for 50,000 management cycles.
     - degrades the control port
     - ``hold`` gates only the traffic branch. The register bus and the counters
       run on an ungated branch.
     - ``+test=backpressure``
   * - 1.7
     - A credit leaves on ``ig_cr_valid`` at the edge where ``hold`` rises. The
       credit register sat behind the gate, so ``ig_cr_valid`` stayed high for
       the whole stall and the source counted 21 credits instead of one. Event
       pulses and egress words repeated in the same way.
     - corrupts the credit protocol and packets
     - The credit output, the collector buffers, the egress register and the
       counters are ungated. A valid from frozen logic is taken only in a cycle
       when its producing register was clocked at the edge before.
     - ``+test=backpressure``
   * - 1.8
     - The session is stopped just after a word was accepted. Its matches are
       decoded for another 40 cycles while the host rewrites record 9, so a
       26-byte match takes the new length of 12 and 14 bytes leave unreplaced.
       An open packet that spans a table load continues from a state of the old
       table.
     - breaks the function
     - The stop is cooperative. The source stops at packet boundaries, a start
       word after the stop request is refused and counted, the session reports
       STOPPED only when nothing is open or busy, and a table access before that
       is answered with ``ctl_err``.
     - ``+test=stop``
   * - 1.9
     - ``core_rst_n`` reaches the SRAM wrapper's address flops 0.2 ns before a
       write edge. They change 0.3 ns after it, inside the 0.85 to 1.05 ns hold
       time of ``A_ADDR`` and ``A_BM`` while ``A_WEN`` still writes, so an
       undefined table entry changes. A management reset in mid-handshake
       cleared the address and data while the core still saw the request, and
       the core performed a half-reset access.
     - leaves a reset's outcome undefined
     - The flops that drive SRAM pins have a synchronous reset or none, and the
       tables keep their contents through either reset. The crossing's address
       and data registers are never reset, and an access that has crossed
       completes whole or not at all.
     - ``+test=resets``
   * - 1.10
     - The locked cell figures are twice the plan and the size check allows 1.5
       times them, so a lane three times its plan passes.
     - minor
     - No change. Synthesis settings alone move the count by half, so the
       ceiling stays at twice the plan, and the floorplan check holds each level
       to its utilization at placement.
     - sign-off size check, first synthesis run record
   * - 1.11
     - Setting ``MAX_PATTERN_BYTES`` to come nearest the planned cell count could
       read as adding logic to reach a size.
     - minor
     - No change. Every value from 32 to 48 serves the function with longer
       patterns, and the requirements ask for the parameter to be set so.
     - first synthesis run record
   * - 2.1
     - Several short packets retire in one context while their bytes are still
       in its delay line. The lane kept the state of one packet per context, so
       a short packet left with another packet's tag, offset and leading bytes.
     - corrupts packets
     - Each context has a packet queue of 4 entries holding tag, word offset,
       leading bytes, checksum and end state. The last credit is withheld while
       the queue is full.
     - ``+test=short``
   * - 2.2
     - An automaton that returned to its start state after a match missed the
       later matches that begin inside it, such as binary ``efgh`` in
       ``abcdefgh`` after ``cdef``, and nested patterns.
     - breaks the function
     - The table generator builds Aho-Corasick automata with failure
       transitions, and the lane holds every pattern length.
     - ``+test=overlap``
   * - 2.3
     - A context holds the tail of a closed packet while the next packet of the
       context waits for its next word. The line advanced only as bytes were
       scanned, so the closed packet's tail stopped with it and left beyond the
       latency bound.
     - exceeds the latency bound
     - The release rule works per packet, so a closed packet drains one byte a
       slot whatever the next packet does. The credit thresholds of 10 and 14
       bytes keep the next word in time inside a packet. At packet boundaries
       the top returns the last credit as it accepts the end word, when the
       lane reports room for it (6 unscanned bytes or fewer), which overlaps
       the loops there. The workload measures 469.61 MB/s against 469.5, and
       the worst latency is 158 cycles (top sign-off).
     - ``+test=hostnames``, ``+test=random``, ``+test=workload``
   * - 2.4
     - At the worst load, with long and short spans in both contexts, record
       words arrived after the first byte they replace had left, because the
       fetch order did not follow the words' deadlines.
     - breaks the function
     - The lengths are known at decode, so every word has an exact deadline,
       and each set serves the two contexts earliest deadline first. The span
       queues hold 8 entries with a 3-bit span number, which is what the
       backlog case needs at P = 40, so none of its spans is dropped.
     - ``+test=backlog``, ``+test=repeat``, ``+test=hostnames``
   * - 2.5
     - An asynchronous core reset during a table load changes the registers that
       drive the SRAM between clock edges, so a write goes to a wrong address.
     - corrupts a table
     - Both resets are synchronized on assertion as well as on release, so every
       SRAM pin, every register feeding one and ``hold`` change only at clock
       edges. The added cycles are part of the minimum reset lengths.
     - ``+test=resets``
   * - 2.6
     - The end word was the frame's last word, so the Ethernet padding of a short
       frame was scanned as payload, and a match in it changed bytes outside the
       L4 payload and the checksum adjustment.
     - breaks the function
     - The end word is the one that holds the last L4 payload byte, and
       ``ig_bytes`` ends there.
     - ``+test=short``, ``+test=random``
   * - 3.1
     - A word transfers at the edge where ``hold`` rises and was judged only when
       ``hold`` ended, against a later state: a start word before a stop request
       was refused and lost, one in STOPPING was accepted, a context freed during
       the hold was chosen, a further word without credit was taken, and the
       counters lagged.
     - loses data, breaks the credit rules
     - Every ingress word is judged and counted in the cycle after its
       transfer. Only the forward to the lane waits for ``hold`` to end, from
       registers that keep the decision.
     - ``+test=backpressure``
   * - 3.2
     - A core reset during a broadcast table write acted on lanes 1 and 2 one
       step of the access later than on lanes 0 and 3, whose register bus passes
       a feedthrough register, so the entry was written in two lanes only.
     - corrupts a table
     - Lanes 0 and 3 get the lane reset one cycle after lanes 1 and 2, so a
       reset meets all four at the same step of the access.
     - ``+test=resets``
   * - 3.3
     - With a source that answers at once, an inner lane's loop from its last
       credit to the next start word's write is 4 edges, not the 8 cycles that
       the thresholds assumed, and bytes left up to 164 cycles after their word.
     - exceeds the latency bound
     - The loops are derived per lane position, and the last-credit threshold
       is set from them (*Rasalgethi-PSR specification*, Thresholds).
     - ``+test=workload``
   * - 3.4
     - Eight contexts finish output words within two or three cycles, so the
       worst byte's word waits up to 7 cycles in the collector against the 3
       of the latency budget, and bytes left up to 162 cycles after their
       word.
     - exceeds the latency bound
     - The last-credit threshold is 12 bytes, and the top's early last credit
       is taken only by end words of at most 6 bytes, so a start word finds
       at most 10 bytes ahead in an inner lane and 9 in an outer one, and the
       budget allows the collector wait of 7 cycles.
     - ``+test=workload``, lined-up rounds
   * - 3.5
     - A lane credit decided at the edge where ``hold`` rises is sampled during
       the hold, and the start word that it lets in is written 3 lane edges
       later instead of 4, so 13 bytes lie ahead instead of 12.
     - exceeds the latency bound if ``hold`` can rise with the egress never
       stalled
     - None yet. The lane would have to hold back a credit taken at that
       edge, or ``hold`` be shown not to rise without an egress stall.
     - not covered
   * - 3.6
     - The early last credit, as worded, would also apply to a single-word
       packet, and in an outer lane the next start word would then find
       18 bytes ahead.
     - exceeds the latency bound
     - The specification states that a start word never takes the early last
       credit, which is what the design does.
     - ``+test=short`` has single-word packets, but not this alignment
   * - 3.7
     - The latency budget's columns for a source in 8 cycles (152) are no bound
       for such a source, because a start word needs no credit and may come at
       once.
     - misleads
     - The columns are labelled with the start-word timing they assume.
     - a correction of the text, no test
   * - 3.8
     - In an outer lane the workload's start word can find 4 bytes ahead after
       an early last credit, and the 14-edge loop for its second word leaves
       one slot empty, which the throughput text denied.
     - misleads
     - The text gives the slot and its cost. The measured figure includes it.
     - ``+test=workload``
   * - 3.9
     - In every lane one context ends a packet with a 1-byte end word and then
       carries a packet of 1 byte in each of two words, while the other context's
       start word has just taken a context freed by a last credit. The lane
       passes the three short words two cycles apart just before the start word's
       first word, and the first-in, first-out buffer served them first, each at
       a round of the four lanes. The first word waited 12 cycles, and bytes left
       up to 163 cycles after their word.
     - exceeds the latency bound
     - Inside a lane's buffer the two contexts take turns, so a word whose
       context has no earlier word in the buffer waits behind at most one word
       of the other context, 7 cycles in all (*Rasalgethi-PSR specification*,
       Collector wait). The specification derives the bound for runs of up to
       five words of one context behind each other, not for longer runs.
     - ``+test=workload``, short-word rounds
   * - 3.10
     - Rounds of eight packets of 57 payload bytes at offset 0 (seven full words
       and a 1-byte end word), each followed in its context by a packet of 2
       payload bytes at offset 7, from a source that answers at once and sends
       each start word one edge after the last credit that frees its context.
       The 1-byte words of all eight contexts reach the collector together, a
       lane's buffer passes 4 words with ``eg_ready`` high, and ``hold`` stops
       every lane for about 6 cycles at a time. Bytes left up to 165 cycles after
       their word, with the first-in, first-out buffer and with the turn rule
       alike. In 100 such runs with other lengths and answer times, 44 raised
       ``hold`` and every byte over 160 came from them; the worst without
       ``hold`` was 155.
     - exceeds the latency bound with the egress never stalled
     - Each lane's buffer holds 8 words. ``hold`` rises only when a buffer would
       pass 7, and the collector takes a lane's word only at an edge at which
       the lane's gate is open, so no word arrives after ``hold`` rises. A
       context passes at most four words two cycles apart, so in these runs a
       lane's buffer holds at most 7 words with the egress never stalled, and
       ``hold`` stays low (*Rasalgethi-PSR specification*, Bursts into a lane
       buffer).
     - ``+test=workload``, collector hold rounds
   * - 3.11
     - As in case 3.10, but both contexts of one lane follow the 2-byte packet at
       once with two more packets of 1 or 2 payload bytes each while the other
       lanes still hold the words of their own runs. The lane passes about 16
       words in 22 cycles, the collector takes about 5 of them, and the lane's
       buffer can pass 7 words and raise ``hold`` with ``eg_ready`` high. Found
       by counting, not built in a simulation.
     - can exceed the latency bound with the egress never stalled
     - None yet. A bound would take about 13 words in each lane's buffer, or a
       collector that knows how long each word has waited since its ingress.
     - not covered
