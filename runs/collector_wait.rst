==========================
Collector wait of 7 words
==========================

The latency budget allowed 3 cycles of collector wait, one word of each other
lane ahead of the worst byte's word. Each lane has two contexts, and a context
completes a full word every 16 cycles, so when the eight contexts line up their
completions within two or three cycles the last of the eight words waits behind
seven others. With the last-credit threshold at 14 bytes the budget had no cycle
to spare, and bytes left up to 163 cycles after their ingress word.

Test
----

The workload run now ends with four lined-up rounds. A calibration pass starts
eight long packets 2 edges apart and keeps, for each context, the fewest cycles
from its start word to the egress of word k, less 16k. Each round then starts
eight packets of 320 to 400 bytes from an idle block at even edges that put all
eight contexts' words on the same phase of 16, and the rest of the latency case
follows from a source that answers every credit at the edge that samples it and
starts each packet at the edge of a last credit. A round fails unless a lead word
waited at least 5 cycles past its calibrated edge and a run of back-to-back
egress words held a word of every context. With the start edges set wrong on
purpose every round failed that test (wait 0, longest run 2, worst byte 157).

Fix
---

The lane's last-credit threshold is now 12 bytes, and the top returns its early
last credit only for an end word of at most 6 bytes, the last-credit threshold
less the room threshold. On either path a start word then finds at most 10 bytes
ahead in an inner lane and 9 in an outer one, 4 cycles less than before, and the
budget totals 160 with a collector wait of 7 (*Rasalgethi-PSR specification*,
Thresholds and Latency budget). The workload's end words carry 6 bytes and keep
the early last credit, so its throughput does not change.

The errors run's pass of one packet at a time now checks both sides of the new
rule: an end word of at most 6 bytes takes the early last credit 2 edges after
its transfer, and a longer one waits for its lane's last credit. On the RTL of
e74a8a1 it fails with six end words of 7 or 8 bytes that took the early last
credit.

Bench figures
-------------

Each row is ``signoff run signoff/psr_top.toml --only bench`` on the RTL given,
with the lined-up rounds in the bench.

=============================== ==================== =========== ============== =======
thresholds (last credit, room), worst byte by lane   latency     throughput     bench
end words with early credit     (lined-up rounds)    figure      (MB/s)
=============================== ==================== =========== ============== =======
14, 6, every one (e74a8a1)      162, 163, 162, 163   163         not printed    FAIL
12, 4, every one                158, 158, 159, 157   159         468.50         PASS
12, 6, every one                158, 160, 159, 160   160         469.61         PASS
12, 6, at most 6 bytes          158, 158, 159, 157   159         469.61         PASS
(f3363a2)
=============================== ==================== =========== ============== =======

The credit-paced phase of the same run measures 154 cycles at a threshold of 12
(158 at 14). A room threshold of 4 also wins the cycles, but costs throughput
(468.50 against the goal of 469.5). In a first trial of that setting the short
run stalled after 215,036 packets and was stopped after about 40 minutes; a second
run of the same setting passed every run, so the stall was not traced and is not
taken as a fault of that setting. With a threshold of 12 and the early last
credit for every end word the lined-up rounds reach the bound exactly, because an
8-byte end word after an early last credit still leaves 12 bytes ahead.

Layout run
----------

The mended design was laid out by ``make signoff RECORD=--record`` in a fresh
clone with an empty build folder (16:12 UTC, started at 6193775 and pulled to
f3363a2 during the lane's detailed route, which changes no stage input).

============================ ================== ==================
item                         lane-c16           top-42
============================ ================== ==================
sign-off                     PASS, 29 checks    FAIL, slack alone
setup, slow corner (ns)      +0.030             -0.056
hold, fast corner (ns)       +0.031             +0.067
bench latency (cycles)       159                159
throughput (MB/s)            469.61             469.61
release run                  PASS, 30 checks    running at landing
============================ ================== ==================

Top-42's miss is the west store's read path into ``u_store.read_data[19]``::

    fail setup/func/slow_1p08V_125C: -0.056325 ns (at least 0),
      u_store.g_store[0].u_sram.u_macro/A_DOUT[19] to u_store.read_data[19]$_DFF_P_/D;
      2 of 11979 endpoints miss, by 0.102 ns in all

The SRAM's clock arrives at 4.51 ns and the register's at 3.86 ns, its access
takes 6.84 ns, and six repeaters carry the data across both stores in 0.80 ns.
The global route stage's repair ended at -0.072 ns, and the ECO, which repairs
setup by sizing only, found nothing to size. Release 1.1 met the same kind of
path by 0.015 ns (top-37). No fix was tried in this work.

Not derived
-----------

The budget counts one word of each other context. Words with few payload bytes,
at packet ends and in short packets, can come sooner than every 16 cycles, so
the collector wait can be longer for a while. Only the short-packet runs measure
that case, and no derivation bounds it.
