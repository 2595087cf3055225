Lane: first routing and the repair settings
===========================================

The first lane run through the clock tree, routing and extraction (flow of
a1464a1 before its repair settings, RTL of 2dcdd4d, build folder
``build/psr_lane``, 8 threads) reached a clean detailed route but missed setup by
1.05 ns once the wires were extracted. A ``signoff run`` of that layout on the
same RTL (``--only gatesim,logic,layout,decks,timing,project``) gave the same
figure.

================================= ========== ========== =========
stage                             WNS (ns)   TNS (ns)   hold (ns)
================================= ========== ========== =========
placement                         -0.098     -1.127     --
clock tree, repaired              -0.028     -0.123     0.000
global route estimate             -0.688     -54.226    -0.278
global route, repaired            -0.309     -1.566     0.000
extracted, slow corner            -1.047     -114.645   0.000
sign-off, func, slow corner       -1.0467    (464 endpoints)
================================= ========== ========== =========

Cause
-----

The worst path runs from a delay line's ``release_position`` through its fanout
tree to the assembly register::

   0.767    0.847    3.646 ^ u_back.g_line[1].u_line.release_position[0]$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.441    0.647    4.323 ^ fanout10380/X (sg13g2_buf_2)
   0.445    0.539    4.876 ^ fanout10376/X (sg13g2_buf_1)
   0.530    0.617    5.508 v _57573_/Y (sg13g2_inv_2)
   0.471    0.526    6.518 v fanout9886/X (sg13g2_buf_1)

Fanout repair had built the tree from 1x and 2x buffers with slews of 0.4 to
0.8 ns, which the kit's 2.5 ns limit allows. Such stages gain most delay when
the wire capacitance grows from the estimate to extraction.

Fix
---

Repair now holds slews to 0.5 ns at every stage. Setup is repaired with 0.2 ns of
margin up to the global route, and a timing ECO on the extracted wires follows
the detailed route. On the placement of the same RTL, the tighter slew alone
changed the figures as follows:

================================= =============== ===============
placement                         slew 2.5 ns     slew 0.5 ns
================================= =============== ===============
WNS after slew repair (ns)        -5.851          -1.299
WNS at the end (ns)               -0.098          -0.004
cell area (um2)                   734,362         752,969
================================= =============== ===============

Other faults of the first run
-----------------------------

- Detailed routing left 26 antenna violations. The diodes that repair then added
  found no room, because the rows were already filled (DPL-0036). The antenna
  rounds now take the fillers out, repair, legalize and fill again. Two rounds
  left none.
- The 577 diodes beside the inputs' first gates were set dont_touch, which kept
  global_connect from joining their supply pins (1,154 open). They are no longer
  set dont_touch.
- The ECO stage extracted in its own session, which drops the router's patches,
  so the following detailed route stopped with DRT-1010 (non-orthogonal wires).
  Extraction now runs in a session of its own.
- With the 8-entry span queues, placement strung chains of up to 40 ``rebuffer``
  cells on side paths of the span logic (-0.645 ns, one chain of 3.5 ns). Each
  setup repair now removes chained buffers and repairs again without buffering,
  and the placement of that RTL ends at 0.000 ns.

The dev sign-off run of the first layout passed drc, lvs, routing, antenna, grid,
ir, power, equiv, rtl, clocks, sdc, constrained and exceptions. It failed slack
(above), electrical (five SRAM pins over their slew and capacitance limits) and
structure (``ot_offset[15:13]``, now listed as constant), and gatesim on the
collector's assertion from random starts, which the frozen RTL fixes.

The frozen RTL's lane
---------------------

The lane of the frozen RTL (``make lane`` at f631659, 8 threads, build folder
``build/psr_lane``) went through every stage with the settings above. The first
ECO of this layout, with placement estimates read under the extracted
parasitics, stopped with EST-0104; an earlier ECO without any estimate had timed
the nets it added as wireless (+0.064 ns reported, -1.005 ns measured after
routing). The ECO now sizes cells and swaps pins only.

================================= ========== ========== ========= ==========
stage                             WNS (ns)   TNS (ns)   hold (ns) area (um2)
================================= ========== ========== ========= ==========
floorplan (51.9% of the rows)     --         --         --        720,050
placement                         0.000      0.000      --        799,690
clock tree, repaired              0.000      0.000      0.000     904,587
global route estimate             -0.243     -11.967    -0.122    907,766
global route, repaired            0.000      0.000      0.000     910,473
extracted, after detailed route   -0.377     -4.666     0.000     910,473
extracted, after the ECO          0.000      0.000      0.000     910,767
================================= ========== ========== ========= ==========

Detailed routing ended with no violation in 946 s; one antenna round took the
11 violations it left to none in 323 s. The ECO upsized 8 cells on the release
path of delay line 1 and rerouted 22 nets in 296 s. The final lane has 53,982
cells (fillers aside), 2,698 clock buffers and 584 edge diodes, and its timing
views give a clock insertion of 2.52 ns at the slow corner and 1.20 ns at the
fast one.
