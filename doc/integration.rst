================================
Rasalgethi-PSR integration notes
================================

Rasalgethi-PSR is a 5:1 strip that you place between the replay store on its
north side and the transmit scheduler on its south side. Packets arrive from the
replay store on the ingress stream, their L4 payloads are rewritten, and the
words leave for the transmit scheduler on the egress stream. The strip contains
four placements of the hardened lane partition ``psr_lane`` and the top level
``psr_top`` with its two replacement stores. You see only the pins of
``psr_top``. What the ports carry and the registers behind them are given in
*Rasalgethi-PSR interface*, and the design in *Rasalgethi-PSR specification*.

Both levels are signed off. ``make signoff RECORD=--record`` built the lane and
the top from the RTL in a fresh clone of 8a49cc0 with an empty build folder
(12-27 15:49 UTC to 18:09 UTC), and gave SIGNOFF PASS for the lane (lane-c10,
28 checks) and for the top (top-34, 29 checks). All seven of the project's own
checks of the pair passed in the same run: flat timing of the top with four
lanes (hold met by 0.013 ns at the fast corner), all 508 lane port budgets (the
closest 0.136 ns inside its budget), the floorplan figures (the top's region at
69.3% of its rows against 70%), TopMetal2 spacing, DC current density, the flat
clock-pin slew and the stricter antenna deck (no gate over 220; one at 212.7
inside the lane's class map SRAM and one at 200.7 inside the west store). The
scan shift simulation through every chain, its run on a broken chain (which
fails as it must) and the four-state check passed too. ``signoff run
--release``, run by hand in the clone, gave SIGNOFF PASS on top-34 (30 checks)
and on lane-c10 (29 checks). These notes call this the clean-clone run of 8a49cc0.
Every figure below names the run that gave it, and the tables name where it was
read. The runs are listed in the table of runs (*Runs*).

Against release 1.0 (lane-c6 and top-30), the lane's event unit passes each
event count to the counters in one cycle (efade61), and the ECO of both levels
buffers hold delay cells that miss setup or drive an SRAM pin and times setup
against the lane's budget split (4768230). At the top, the tree's far-sink split
gives each group of far clock sinks its own buffer, the ECO repeats its antenna
repair until no net is over the rule (e2184e9), and the ECO holds each lane input
within 0.1 ns of its port budget (8a49cc0). The run records *Lane: overlap
events lost in long runs of double drops* and *Top: far clock sinks in groups
and the lanes' input budgets in the ECO* give the reports behind them.

.. list-table:: Runs and folders that the figures come from
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Content
     - Folder
   * - lane-c10
     - the clean-clone run of 8a49cc0, lane; its final DEF is byte for byte
       lane-c8's
     - sign-off folder ``build/signoff/psr_lane`` and layout in
       ``build/psr_lane`` of the clone
   * - top-34
     - the clean-clone run of 8a49cc0, top, on lane-c10's views
     - sign-off folder ``build/signoff/psr_top``, layout and logs in
       ``build/psr_top``, hand-off kit in ``build/handoff`` of the clone
   * - own checks
     - ``checks/run_all.sh`` on lane-c10 and top-34
     - ``build/checks`` of the clone
   * - lane-c8, top-31
     - the run of 4768230 (two parts in one clone, see *Runs*): lane-c8 is the
       layout that lane-c10 repeats; top-31 has the same synthesis, floorplan
       and placement inputs as top-34, and a clock tree before the far-sink
       groups and an ECO before the lane input limits
     - that clone's folders are no longer kept
   * - lane-c6, top-30
     - the clean-clone run of e214072, release 1.0 (SIGNOFF PASS at both
       levels), with the lane RTL before the counter fix
     - that clone's folders are no longer kept

Several sections below were written on top-31 and lane-c8 and name them.
Lane-c10's layout is lane-c8's (same final DEF), so lane-c8's figures hold for
it. Top-34 was built from the same synthesis, floorplan script, placement script
and lane views as top-31, so its outline, pins and supply straps come from the
same stages; its die area (6560.64 x 1307.88 um) and its 372 pins were read
again from top-34's final DEF, and the pin places were not compared one by one.
Its clock tree and ECO differ from top-31's. The figures of top-34 that take the
place of top-31's in the sections on supplies, clocks and timing are these:

.. list-table:: Top-34 figures (``build/signoff/psr_top`` and ``build/checks`` of the clone)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Top-34
     - Top-31
   * - workload power, whole strip, typical corner
     - 321.8 mW
     - 321.8 mW
   * - static IR drop in the top, VDD and VSS
     - 0.233%, 0.205%
     - 0.229%, 0.205%
   * - highest share of the DC limit (top VSS, Metal1)
     - 37.6%
     - 37.5%
   * - ``core_clk`` mean arrival at the top's registers, slow, typical, fast
     - 4.088, 2.577, 1.756 ns
     - 4.065, 2.564, 1.748 ns
   * - port registers of the top, largest distance from their mean, slow
     - 0.322 ns
     - 0.315 ns
   * - clock-pin slew at the typical corner, worst
     - 109.6 ps
     - 152.9 ps (over the 150 ps of the specification)
   * - setup at the slow corner, func; hold at the fast corner
     - +0.055 ns; +0.055 ns
     - +0.106 ns; +0.070 ns
   * - flat timing with four lanes, setup (slow) and hold (fast)
     - +0.053 ns; +0.013 ns
     - +0.053 ns; +0.009 ns
   * - region utilization after routing
     - 69.3%
     - 69.6%

Outline and placement
---------------------

The origin is the south-west corner of the strip. The lanes stand on the south
edge, and the service channel, which carries the clock, resets, ``hold`` and the
scan signals to the lanes, runs along their north edges.

.. list-table:: Outline (top-31, ``build/psr_top``)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size or place
   * - die
     - 6560.64 x 1307.88 um (5.02:1)
   * - core
     - x = 2.88 to 6557.76 um, full height
   * - lanes, 1373.76 x 1285.20 um each
     - ``u_lane0`` at x = 23.04 um (R0), ``u_lane1`` at 1427.04 um (R0),
       ``u_lane2`` at 3759.84 um (MY), ``u_lane3`` at 5163.84 um (MY), all at
       y = 0
   * - gaps between neighbouring lanes
     - 30.24 um
   * - top's region
     - x = 2800.80 to 3759.84 um
   * - replacement stores
     - x = 3088.98 to 3471.66 um, y = 249.48 to 1033.96 um, west store R270,
       east store R90
   * - service channel
     - y = 1285.20 to 1307.88 um, above the lanes
   * - each end
     - 2.88 um outside the core, then a tie column of 10.08 um with its 10 um
       halo before lane 0 and after lane 3

Ends
~~~~

The east and west ends abut other blocks and carry no pins. The 2.88 um between
each end and the core are empty. The TopMetal2 supply straps and the Metal1
rails stop at the core edge, the tie columns' Metal2 supply straps lie 5.42 um
from each end, and the nearest signal wire runs 4.80 um from the west end and
3.84 um from the east end (centre lines, top-31).

Keep-outs
~~~~~~~~~

The strip uses every metal layer. Signals run on Metal1 to Metal5 over the whole
outline, TopMetal1 carries supply straps in the top's region, in the service
channel and in every lane, and TopMetal2 carries the supply straps from end to
end. Route nothing of the chip across the strip.

On the north and south edges the VSS rail of the outermost row lies on the die
edge, and the via stacks from it to TopMetal1 reach beyond the edge (top-31,
``build/psr_top``). Keep your shapes clear of this band by the kit's spacing rules.

.. list-table:: VSS shapes beyond the die edge (top-31, ``build/psr_top``)
   :header-rows: 1
   :widths: 30 20 50

   * - Layer
     - Beyond the edge
     - Where
   * - Metal1
     - 0.22 um
     - the outermost VSS rail, along the whole north edge and outside the
       lanes on the south edge
   * - Metal2
     - 0.22 um
     - the VSS straps of the four tie columns, both edges
   * - Via1
     - 0.22 um
     - the tie columns' straps and the via stacks below
   * - Via2 to Via4
     - 0.145 um
     - the via stacks from the rail to TopMetal1, 82 along the north edge
       (x = 32.2 to 6533.8 um) and 8 along the south edge (x = 2829.4 to
       3736.6 um)
   * - Metal5
     - 0.31 um
     - the same stacks
   * - TopVia1, TopMetal1
     - 0.63 um
     - the same stacks

``make top-abstract`` writes the top's abstract (``psr_top.lef``) and its
Liberty views from the final database. In top-31's abstract every layer from
Metal1 to TopMetal2 is blocked from x = 2.88 to 6557.76 um and from y = -0.63 to
1308.51 um, so the blockage covers these shapes. The abstract and the views lie
in ``build/psr_top`` and are not part of the hand-off kit.

Pins
----

Every signal pin of ``psr_top`` is on Metal4, 0.2 um wide and 1.0 um deep, at
the die edge. Within a bus the bits run from bit 0 in the west to the highest
bit in the east.

.. list-table:: Signal pins by edge (top-31, ``build/psr_top``)
   :header-rows: 1
   :widths: 12 8 10 10 26 34

   * - Edge
     - Pins
     - Layer
     - Pitch
     - Pin centres
     - Content
   * - north
     - 231
     - Metal4
     - 3.36 um
     - x = 2893.92 to 3666.72 um
     - control port, clocks, resets, ``test_mode``, ``scan_en``,
       ``scan_in``, ingress stream
   * - south
     - 139
     - Metal4
     - 5.76 um
     - x = 2882.88 to 3677.76 um
     - egress stream, ``scan_out``
   * - east, west
     - 0
     -
     -
     -
     - the ends abut other blocks

Both rows of pins are centred on the top's region (x = 3280.32 um) and lie in
the middle third of their edge.

.. list-table:: Pin groups from west to east (top-31, ``build/psr_top``)
   :header-rows: 1
   :widths: 12 30 10 24 24

   * - Edge
     - Group
     - Pins
     - First centre (x, um)
     - Last centre (x, um)
   * - north
     - ``ctl_ack``
     - 1
     - 2893.92
     -
   * - north
     - ``ctl_addr[15:0]``
     - 16
     - 2897.28
     - 2947.68
   * - north
     - ``ctl_err``
     - 1
     - 2951.04
     -
   * - north
     - ``ctl_rdata[31:0]``
     - 32
     - 2954.40
     - 3058.56
   * - north
     - ``ctl_req``
     - 1
     - 3061.92
     -
   * - north
     - ``ctl_wdata[31:0]``
     - 32
     - 3065.28
     - 3169.44
   * - north
     - ``ctl_we``
     - 1
     - 3172.80
     -
   * - north
     - ``mgmt_clk``, ``mgmt_rst_n``, ``core_clk``, ``core_rst_n``,
       ``test_mode``, ``scan_en``
     - 6
     - 3176.16
     - 3192.96
   * - north
     - ``scan_in[19:0]``
     - 20
     - 3196.32
     - 3260.16
   * - north
     - ``ig_bytes[2:0]``
     - 3
     - 3263.52
     - 3270.24
   * - north
     - ``ig_cr_last``
     - 1
     - 3273.60
     -
   * - north
     - ``ig_cr_tag[15:0]``
     - 16
     - 3276.96
     - 3327.36
   * - north
     - ``ig_cr_valid``
     - 1
     - 3330.72
     -
   * - north
     - ``ig_data[63:0]``
     - 64
     - 3334.08
     - 3545.76
   * - north
     - ``ig_eop``
     - 1
     - 3549.12
     -
   * - north
     - ``ig_offset[15:0]``
     - 16
     - 3552.48
     - 3602.88
   * - north
     - ``ig_ready``, ``ig_sop``
     - 2
     - 3606.24
     - 3609.60
   * - north
     - ``ig_tag[15:0]``
     - 16
     - 3612.96
     - 3663.36
   * - north
     - ``ig_valid``
     - 1
     - 3666.72
     -
   * - south
     - ``eg_bytes[2:0]``
     - 3
     - 2882.88
     - 2894.40
   * - south
     - ``eg_csum[15:0]``
     - 16
     - 2900.16
     - 2986.56
   * - south
     - ``eg_data[63:0]``
     - 64
     - 2992.32
     - 3355.20
   * - south
     - ``eg_eop``
     - 1
     - 3360.96
     -
   * - south
     - ``eg_offset[15:0]``
     - 16
     - 3366.72
     - 3453.12
   * - south
     - ``eg_ready``, ``eg_sop``
     - 2
     - 3458.88
     - 3464.64
   * - south
     - ``eg_tag[15:0]``
     - 16
     - 3470.40
     - 3556.80
   * - south
     - ``eg_valid``
     - 1
     - 3562.56
     -
   * - south
     - ``scan_out[19:0]``
     - 20
     - 3568.32
     - 3677.76

Every signal pin meets a buffer inside the strip before any logic (top-31,
``build/signoff/psr_top``), except ``eg_offset[15:13]``, which are driven by
tie-low cells. ``ig_ready``,
``ig_cr_valid``, ``ig_cr_last`` and ``eg_valid`` are formed from registers by a
few gates, and all but ``ig_cr_last`` include the synchronized core reset, so
they fall at the first edge of a core reset. Every other output leaves a
register.

Supply
------

The strip takes VDD and VSS on TopMetal2 only. Its supply pins are 26 pairs of
straps that run east to west across the core, VSS below VDD in each pair. Inside
the strip the straps are joined to TopMetal1 straps (2.2 um wide at a 75.6 um
pitch) in the top's region and service channel, and to the lanes' supply pins,
which are 18 VDD and 18 VSS TopMetal1 straps of 2.2 um at a 75.6 um pitch over
the height of each lane's core (lane-c8).

.. list-table:: Supply pins (top-31, ``build/psr_top``)
   :header-rows: 1
   :widths: 10 10 14 12 24 12 18

   * - Net
     - Straps
     - Layer
     - Width
     - First strap (y)
     - Pitch
     - Extent (x)
   * - VSS
     - 26
     - TopMetal2
     - 4.0 um
     - 30.93 to 34.93 um
     - 50.4 um
     - 2.88 to 6557.76 um
   * - VDD
     - 26
     - TopMetal2
     - 4.0 um
     - 37.93 to 41.93 um
     - 50.4 um
     - 2.88 to 6557.76 um

Because the straps run the whole length of the strip and TopMetal2 is the kit's
top metal, you reach them at the east and west ends, where they stop 2.88 um
inside the outline. Continue them at their heights through the abutting blocks,
or join them to your grid there. How the chip feeds them is not yet given in the
specification. The straps are 4 um wide, so the kit's TM2.bR rule does not apply
between them. Where one of your TopMetal2 lines is wider than 5 um and runs
beside a strap for more than 50 um, keep 5 um between them.

Current and IR drop
~~~~~~~~~~~~~~~~~~~

The sustained workload of the testbench (all eight contexts busy) gives the
power below at the typical corner (1.20 V, 25 C). Both rails carry the same
current.

.. list-table:: Supply current of the workload
   :header-rows: 1
   :widths: 36 16 18 30

   * - Part
     - Power
     - Current per rail
     - Run and folder
   * - whole strip
     - 321.8 mW
     - 268.2 mA
     - top-31, ``build/signoff/psr_top``
   * - each lane, within that
     - 76.57 mW
     - 63.8 mA
     - lane-c8, ``build/signoff/psr_lane``
   * - the top's own cells and stores
     - 15.5 mW
     - 12.9 mA
     - top-31 less four lanes
   * - each TopMetal2 strap, on average
     -
     - 10.3 mA
     - top-31, 268.2 mA over 26 straps

The current at the slow and fast corners, and any dynamic current, were not
measured.

The specification shares the 3% static IR drop of each rail between the levels,
1.5% inside a lane and 1.5% in the top. The drops measured are far smaller. The
table adds the worst point of each level, which lie in different places, so the
sum is an upper bound.

.. list-table:: Static IR drop at 1.20 V (lane-c8, ``build/signoff/psr_lane``, and top-31, ``build/signoff/psr_top``)
   :header-rows: 1
   :widths: 10 20 20 24 26

   * - Rail
     - Inside a lane
     - In the top
     - Strip, sum
     - Left of 3% (36 mV)
   * - VDD
     - 0.112% (1.35 mV)
     - 0.229% (2.75 mV)
     - 0.342% (4.10 mV)
     - 2.658% (31.9 mV)
   * - VSS
     - 0.138% (1.66 mV)
     - 0.205% (2.46 mV)
     - 0.343% (4.12 mV)
     - 2.657% (31.9 mV)

The top's analysis holds every TopMetal2 strap at the supply over its whole
length, as the lane's analysis holds its TopMetal1 pins. The drop along the straps
from the points where you feed them is therefore not in these figures and was
not measured. A hand estimate with the sign-off's TopMetal2 resistance
(0.0145 ohm per square, 23.8 ohm along one strap) and the average strap current
spread in proportion to the lanes' and the top's power (top-31) gives 27.8 mV
(2.32%) at the middle of the strip when you feed both ends, and 123 mV when you
feed one end. Fed from both ends, the straps alone take most of what the table leaves.

DC current limits
~~~~~~~~~~~~~~~~~

The project's own current-density check holds every supply shape of both levels
to the technology LEF's DC limits (Metal1 1 mA/um, Metal2 to Metal5 2 mA/um, Via1 to
Via4 0.4 mA a cut, TopVia1 1.4 mA a cut, TopMetal1 15 mA/um, TopVia2 10 mA a cut,
TopMetal2 16 mA/um), with the currents of the sign-off's IR analysis. All 40 of
its items pass on lane-c8 and top-31.

.. list-table:: Highest share of the DC limit (own checks on lane-c8 and top-31, ``build/checks``)
   :header-rows: 1
   :widths: 10 10 18 16 16 30

   * - Level
     - Rail
     - Layer
     - Current
     - Limit
     - Share
   * - top
     - VSS
     - Metal1
     - 0.165 mA
     - 0.44 mA
     - 37.5%
   * - top
     - VDD
     - Metal1
     - 0.084 mA
     - 0.44 mA
     - 19.2%
   * - top
     - both
     - TopVia2
     - 1.11 mA
     - 20 mA
     - 5.6%
   * - top
     - VSS
     - Via1 to Via4
     - 0.086 mA
     - 2.0 mA
     - 4.3%
   * - top
     - VDD
     - TopMetal1
     - 1.24 mA
     - 33 mA
     - 3.8%
   * - top
     - both
     - TopMetal2
     - 0 mA
     - 64 mA
     - 0%, because the analysis feeds the straps as pins
   * - lane
     - VDD
     - Metal1
     - 0.093 mA
     - 0.44 mA
     - 21.0%
   * - lane
     - VSS
     - Metal1
     - 0.075 mA
     - 0.44 mA
     - 17.0%
   * - lane
     - VSS
     - Via1 to Via4
     - 0.078 mA
     - 2.0 mA
     - 3.9%

The current in the TopMetal2 straps under your feed was not measured. A strap
4 um wide may carry 64 mA, and the average strap carries 10.3 mA in all
(top-31).

Clocks
------

``core_clk`` enters on the north edge at x = 3182.88 um and ``mgmt_clk`` at
x = 3176.16 um (top-31). From the ``core_clk`` pin, two trunks of
``sg13g2_buf_16`` repeaters run west and east along the service channel to each
lane's clock pin at its north-inner corner, and the top's own tree starts at the
same pin. The flow delays the nearer lanes' taps and the root of the top's tree
until the lanes' registers and the top's registers are clocked together
(*Rasalgethi-PSR specification*, section Clocking). ``mgmt_clk`` has a small
tree of its own in the control unit. The ``core_clk`` pin drives three buffers,
the heads of the two trunks and the root of the top's tree. The collector's 456
head registers (114 a lane buffer) are clocked later than the others on purpose,
because their clock gates take an enable that follows ``eg_ready``, and the flow
clocks those gates 0.5 ns late. The head registers feed only the multiplexer
into the egress registers, and no port register is among them.

.. list-table:: Clock arrival after the edge at the pin (ns)
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Item
     - Slow, 1.08 V, 125 C
     - Typical, 1.20 V, 25 C
     - Fast, 1.32 V, -40 C
     - Run and folder
   * - ``core_clk`` to the top's 4,941 registers, mean (the reference of the
       port budgets)
     - 4.065
     - 2.564
     - 1.748
     - top-31, ``build/signoff/psr_top``
   * - same, earliest to latest
     - 3.733 to 4.740
     - 2.336 to 2.975
     - 1.598 to 2.020
     - top-31, ``build/signoff/psr_top``
   * - same without the head registers
     - 3.733 to 4.340
     - 2.336 to 2.733
     - 1.598 to 1.848
     - top-31, ``build/signoff/psr_top``
   * - the collector's 456 head registers
     - 4.228 to 4.740
     - 2.668 to 2.975
     - 1.828 to 2.020
     - top-31, ``build/signoff/psr_top``
   * - the 114 egress registers
     - 3.969 to 3.987
     - 2.510 to 2.521
     - 1.713 to 1.721
     - top-31, ``build/signoff/psr_top``
   * - port registers of the top, largest distance from their mean
     - 0.315
     - 0.218
     - 0.145
     - top-31, ``build/signoff/psr_top``
   * - the lanes' clock pins
     - 1.745 to 1.807
     - not measured
     - 0.757 to 0.785
     - own checks on lane-c8 and top-31, ``build/checks``
   * - the lanes' port registers, mean of each lane
     - 4.042 to 4.101
     - not measured
     - 1.807 to 1.833
     - own checks on lane-c8 and top-31, ``build/checks``
   * - spread of a lane's port registers
     - 0.305
     - not measured
     - 0.175
     - own checks on lane-c8 and top-31, ``build/checks``
   * - ``mgmt_clk`` to its 95 registers, mean
     - 0.463
     - 0.287
     - 0.191
     - top-31, ``build/signoff/psr_top``
   * - same, earliest to latest
     - 0.459 to 0.471
     - 0.285 to 0.292
     - 0.189 to 0.193
     - top-31, ``build/signoff/psr_top``

At the typical corner the worst clock-pin slew is 152.9 ps in the top (top-31)
and 68.0 ps in a lane (lane-c8), against the specification's 150 ps, so the top
does not meet this target. The top's worst pin is the clock pin of
``u_collector.g_lane[2].u_buffer.head[12]``, one of three head registers that a
``sg13g2_buf_8`` clock split buffer drives, and the register is placed about
650 um west of that buffer. The next worst pin of the top reads 117.1 ps, and
top-30's worst was 132.3 ps. The own clock-slew check finds no clock pin over
its Liberty limit at any corner on lane-c8 and top-31. Its worst is 325 ps
against 1000 ps at the slow corner, on the output of an ``sg13g2_buf_4`` leaf of
the gated tree of lane 3's head registers in the collector. At the typical and
fast corners the worst share of its limit is on the clock pin of the class-map
SRAM in ``u_lane1``, 98 ps against 476 ps and 71 ps against 380 ps.

Your clocks must deliver the following.

- ``core_clk`` at 8.51 ns (117.5 MHz) and ``mgmt_clk`` at 20 ns (50 MHz), with no
  phase relation between them. In scan shift both run at 40 ns (25 MHz).
- A waveform of 50% duty cycle, which is what the constraints assume. Pulse
  width checks pass with 3.72 ns to spare at the slow corner (top-31).
- Jitter within the uncertainty that the block was timed with, 250 ps for setup
  and 50 ps for hold on each clock.
- An edge at your interface registers when the block's reference registers see
  theirs. The port budgets count from the mean arrival at the top's registers,
  4.065 ns (slow), 2.564 ns (typical) and 1.748 ns (fast) after the edge at the
  ``core_clk`` pin, and 0.463, 0.287 and 0.191 ns after the edge at the
  ``mgmt_clk`` pin (top-31). If your registers are clocked earlier or later than that,
  the difference comes off the setup budget in one direction and off the hold
  margin in the other.
- Both clocks running while either reset is asserted (see `Resets`_).

Port timing
-----------

The constraints give every port a budget outside the block, counted from the
reference edge above. For an input it is the latest time after that edge at
which the data may arrive at the pin. For an output it is the time that your
logic needs after the pin before your register's edge. The minimum is 0 for
every port, so an input must not change before the reference edge. The slack
columns show what the block leaves inside (top-31, ``build/signoff/psr_top``,
functional mode, worst port of each group named).

.. list-table:: Port budgets and slack in functional mode
   :header-rows: 1
   :widths: 28 11 7 12 21 21

   * - Ports
     - Clock
     - Dir
     - Budget, max and min
     - Setup slack, slow
     - Hold slack, fast
   * - ingress words (``ig_valid``, ``ig_sop``, ``ig_eop``, ``ig_tag``,
       ``ig_offset``, ``ig_bytes``, ``ig_data``)
     - ``core_clk``
     - in
     - 3.8 ns, 0
     - 2.353 ns (``ig_data[14]``)
     - 0.115 ns (``ig_offset[7]``)
   * - ingress ready and credits (``ig_ready``, ``ig_cr_valid``,
       ``ig_cr_last``, ``ig_cr_tag``)
     - ``core_clk``
     - out
     - 3.4 ns, 0
     - 0.443 ns (``ig_ready``)
     - 0.074 ns (``ig_cr_tag[6]``)
   * - egress words (``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_tag``,
       ``eg_offset``, ``eg_bytes``, ``eg_data``, ``eg_csum``)
     - ``core_clk``
     - out
     - 3.4 ns, 0
     - 1.697 ns (``eg_valid``), 4.333 ns on the others
     - 0.096 ns (``eg_offset[9]``)
   * - egress ready (``eg_ready``)
     - ``core_clk``
     - in
     - 3.8 ns, 0
     - 0.138 ns
     - 0.156 ns
   * - control requests (``ctl_req``, ``ctl_we``, ``ctl_addr``,
       ``ctl_wdata``)
     - ``mgmt_clk``
     - in
     - 9.0 ns, 0
     - 6.747 ns (``ctl_req``)
     - 0.126 ns (``ctl_wdata[31]``)
   * - control answers (``ctl_ack``, ``ctl_err``, ``ctl_rdata``)
     - ``mgmt_clk``
     - out
     - 9.0 ns, 0
     - 10.079 ns (``ctl_rdata[13]``)
     - 0.147 ns (``ctl_rdata[28]``)
   * - ``scan_in[18:0]``, ``scan_en``, ``test_mode``, and ``scan_in[19]`` on
       ``mgmt_clk`` at 9.0 ns
     - ``core_clk``
     - in
     - 3.8 ns, 0
     - 1.858 ns (``scan_in[15]``)
     - 0.093 ns (``scan_in[19]``)
   * - ``scan_out[18:0]``, and ``scan_out[19]`` on ``mgmt_clk`` at 9.0 ns
     - ``core_clk``
     - out
     - 3.4 ns, 0
     - 2.676 ns (``scan_out[1]``)
     - 0.231 ns (``scan_out[16]``)
   * - ``core_rst_n``, ``mgmt_rst_n``
     - own clock
     - in
     - 8.51 ns to the first synchronizer stage, hold not checked
     - 8.058 ns, 8.046 ns
     - not checked

Against top-30, the ingress words lost 0.080 ns of setup slack, ``eg_valid``
0.039 ns of setup, ``eg_ready`` 0.042 ns of setup and 0.031 ns of hold, and the
other egress words 0.013 ns of hold. No other group lost more than 0.01 ns.
Note that ``eg_ready`` leaves 138 ps at the slow corner, so its 3.8 ns must be
met closely. ``scan_en`` and ``test_mode`` are held constant in each mode, so
their timing is not exercised (see `Scan and test`_).

The budgets rest on these assumptions, which your own timing must match or
replace.

.. list-table:: Constraints of the top (functional and shift modes)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - input drivers
     - ``sg13g2_buf_4`` on every input, the clock pins included
   * - output loads
     - 10 fF on every output, and a heavier load was not timed
   * - on-chip variation
     - timing derates of 0.95 (early) and 1.05 (late)
   * - clock uncertainty
     - 0.25 ns for setup, 0.05 ns for hold, both clocks
   * - corners
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C),
       with wires extracted at the kit's nominal rules and their capacitance
       scaled by 1.12 (slow) and 0.88 (fast)
   * - crossings between ``core_clk`` and ``mgmt_clk``
     - inside the block only, bounded at 8.51 ns, hold not checked
   * - scan shift mode
     - every port 16 ns in and out on 40 ns clocks

Resets
------

Both resets are active low and may be asserted and released at any time. Each
passes a two-flop synchronizer in its own domain on assertion and on release,
and the lanes take the core reset one register later. Every flop takes its reset
synchronously (all 5,036 scan flops of the top and 6,740 of each lane have their
asynchronous reset input tied high, top-31 and lane-c8), so a reset acts only while
its clock runs. The tables (SRAM contents, pattern lengths and class widths)
keep their contents through either reset.

.. list-table:: Resets (*Rasalgethi-PSR specification*, section Resets)
   :header-rows: 1
   :widths: 14 20 18 48

   * - Pin
     - Minimum length
     - Clocks that must run
     - What it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (136 ns)
     - ``core_clk``, and ``mgmt_clk`` so that the management side sees the
       reset
     - Aborts every packet and empties every context, buffer and FIFO. Returns
       the session to STOPPED, clears the counters, lowers ``hold``,
       ``ig_ready``, ``ig_cr_valid`` and ``eg_valid``, and loses any credit not
       yet sent. The control port keeps running and answers accesses with
       ``ctl_err``.
   * - ``mgmt_rst_n``
     - 8 ``mgmt_clk`` cycles (160 ns)
     - ``mgmt_clk``
     - Leaves the core and its traffic running. Resets the management side and
       the crossing's request and acknowledge. An access that had already
       crossed completes whole in the core.

The resets need no order. The testbench applies them at their minimum lengths,
alone and together, from a random start state and in every cycle of a transfer
between the clocks. After power-up, hold both resets for at least their minimum
lengths with both clocks running, because no register has a defined value
before. After you release them, observe the following.

- After the release of ``core_rst_n``, an access taken at the first or second
  ``mgmt_clk`` edge is refused with ``ctl_err`` and has no effect, one taken at
  the third edge may be refused or performed, and one taken at the fourth edge
  or later is performed (*Rasalgethi-PSR interface*, section Control port).
- Hold ``ctl_req`` low while ``mgmt_rst_n`` is asserted, and after a management
  reset start a new access only once ``ctl_ack`` is low.
- The session is STOPPED after a core reset, and ``ig_ready`` stays low until
  you start it.
- CONFIG, the pattern lengths and every table have no reset value, so load them
  before the first session.

Operation
---------

Session and table loading
~~~~~~~~~~~~~~~~~~~~~~~~~

Tables are loaded only while the session is stopped, so a packet never meets a
change of its tables. To load new tables you stop the replay store at packet
boundaries, so that every open packet has sent its end word, and write 0 to
SESSION. Once STATUS reports the session stopped, you write the tables,
broadcast to all lanes or to one lane, and write 1 to SESSION to start again. A
start word that arrives after the stop request is refused and counted, and a
table access before the session is stopped is answered with ``ctl_err``. A full
load with broadcast lane writes takes 6,529 accesses. The time of one access is
not fixed, because every access crosses into ``core_clk`` and back, and the time
of a full load was not measured. The states are given in
*Rasalgethi-PSR specification*, section Session, and the registers, addresses
and table formats in *Rasalgethi-PSR interface*, sections Control port, Address
map and Table formats.

Back-pressure and ``hold``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold`` is not a pin. When the transmit scheduler holds ``eg_ready`` low, the
collector's buffers fill (8 words a lane), and once any buffer holds more than 4
words the top asserts ``hold``. It freezes the lanes' traffic and lowers
``ig_ready`` until the buffers drain. While it is asserted, credits already
taken are still sent once each, the words in the collector keep leaving as
``eg_ready`` allows, and the control port answers as usual. STATUS shows
``hold``. The block waits out a stall of any length, and the latency bound does
not count it (*Rasalgethi-PSR specification*, section Collector and hold).

Scan and test
-------------

The design has full scan with muxed scan flops, and each bit of ``scan_in`` and
``scan_out`` carries one chain. Chains are separated by clock domain, and none
ends on the first stage of a synchronizer. ``scan_in[15:0]`` and
``scan_out[15:0]`` run straight from the top's pins to the lanes' chains, with no
flop of the top between (top-30, scan shift simulation).

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 22 14 24 20

   * - ``scan_in``, ``scan_out`` bit
     - Chain
     - Clock
     - Flops
     - Run and folder
   * - 0 to 3
     - ``u_lane0``, chains 0 to 3
     - ``core_clk``
     - 1,685 each
     - lane-c8, ``build/psr_lane/logs``
   * - 4 to 7
     - ``u_lane1``, chains 0 to 3
     - ``core_clk``
     - as lane 0
     - lane-c8, ``build/psr_lane/logs``
   * - 8 to 11
     - ``u_lane2``, chains 0 to 3
     - ``core_clk``
     - as lane 0
     - lane-c8, ``build/psr_lane/logs``
   * - 12 to 15
     - ``u_lane3``, chains 0 to 3
     - ``core_clk``
     - as lane 0
     - lane-c8, ``build/psr_lane/logs``
   * - 16
     - top
     - ``core_clk``
     - 1,647
     - top-31, ``build/psr_top/logs``
   * - 17
     - top
     - ``core_clk``
     - 1,647
     - top-31, ``build/psr_top/logs``
   * - 18
     - top
     - ``core_clk``
     - 1,647
     - top-31, ``build/psr_top/logs``
   * - 19
     - top
     - ``mgmt_clk``
     - 95
     - top-31, ``build/psr_top/logs``

The longest chain has 1,685 flops, so a full load takes 1,685 shift cycles,
67.4 us at 25 MHz. To shift, set ``scan_en`` and ``test_mode`` to 1 and run both
clocks at 40 ns (25 MHz). ``test_mode`` opens every clock gate, including the
gates that ``hold`` drives, and ``scan_en`` selects the scan input of every
flop. In functional mode both must be 0.

In shift mode every port has 16 ns in and out. Top-31 leaves at least 19.333 ns
of setup slack at the ports at the slow corner (``ig_ready``) and 0.074 ns of
hold slack at the fast corner (``ig_cr_tag[6]``). Inside the top, shift meets
hold at every corner, with 0.070 ns at the fast corner and 0.104 ns at the
typical corner. The flat run with the four lanes meets hold at the fast corner
in shift as in functional mode, with 0.009 ns to spare on ``ig_cr_tag[6]``
(top-31 with lane-c8).

A simulation shifts a pattern through every chain of the final layouts. In the
run of 4768230 it passed on lane-c8, whose four chains have 1,685 flops each,
and on top-31, where chains 16 to 19 are simulated and chains 0 to 15 are
traced into the lanes, and it failed as it must on lane-c8 with chain 0 broken
on purpose (877 of 1,752 bits wrong). No test patterns were
generated, so fault coverage was not measured, and the constraints define only
the functional and shift modes. A change of ``scan_en`` or ``test_mode`` while
the clocks run, and capture at speed, were not timed.

The SRAMs are not in any chain, and their BIST port is tied inactive in every one
of the 14, so no BIST controller of the chip can reach them.

.. list-table:: SRAM inputs tied in the wrappers ``psr_sram_256x16`` and ``psr_sram_512x64``
   :header-rows: 1
   :widths: 50 20 30

   * - Pin
     - Tied to
     - Effect
   * - ``A_DLY``
     - 1
     - delay selection, as the specification gives
   * - ``A_BIST_EN``
     - 0
     - the functional inputs are selected
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
     - BIST port idle
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0 on every bit
     - BIST port idle

You can test the SRAMs only through the control port while the session is
stopped, by writing and reading back every table. The specification defines no
other memory test.

The hand-off kit
----------------

``make handoff`` writes the kit under ``build/handoff/`` with
``flow/handoff.sh``, and ``MANIFEST.txt`` there lists every file with its size
and SHA-256. The kit below was made by ``flow/handoff.sh`` on lane-c10 and
top-34 (233 s). Its manifest lists 117 files, 461 MB in all.

.. list-table:: Hand-off kit (lane-c10, top-34, sizes from ``MANIFEST.txt``)
   :header-rows: 1
   :widths: 40 40 20

   * - Files
     - Content
     - Size
   * - ``psr_lane/psr_lane.gds``, ``psr_lane.lef``, ``psr_lane.v``
     - lane layout, the abstract that all four slots use, netlist
     - 57.6 MB, 179 kB, 8.9 MB
   * - ``psr_lane/psr_lane_{slow,typ,fast}.lib``
     - lane timing views, each written in a session of its own without a driving
       cell on the clock
     - 883 kB each
   * - ``psr_lane/psr_lane_{slow,typ,fast}.spef``
     - lane parasitics at each corner
     - 53.5 MB each
   * - ``psr_lane/psr_lane_{func,budgets,shift}_{slow,typ,fast}.sdc``
     - lane constraints of each mode and corner: functional, functional with the
       sign-off budget split, scan shift
     - 476 to 543 kB each
   * - ``psr_top/psr_top.gds``, ``psr_top.v``
     - strip layout with the four lanes merged, top netlist
     - 98.0 MB, 7.0 MB
   * - ``psr_top/psr_top.lef``, ``psr_top/psr_top_{slow,typ,fast}.lib``
     - the strip's abstract and timing views, written from the final layout,
       each view in a session of its own at its corner
     - 61 kB, 298 kB each
   * - ``psr_top/psr_top_{slow,typ,fast}.spef``
     - top parasitics at each corner
     - 37.0 MB each
   * - ``psr_top/psr_top_{func,shift}_{slow,typ,fast}.sdc``
     - top constraints of each mode and corner
     - 152 to 174 kB each
   * - ``CONSTRAINTS.txt``
     - how the SDC files are read, the reference pin of each with its early and
       late arrival, and the worst slack of each
     - 4.6 kB
   * - ``budgets/psr_lane_budgets.csv``
     - every lane port's budget, outside and inside, by mode
     - 142 kB
   * - ``budgets/psr_lane_{func,budgets,shift}_{slow,typ,fast}.sdc``
     - copies of the lane's constraints
     - 476 to 543 kB each
   * - ``budgets/port_budgets/``
     - the port-budget check's figures for each instance (``ports.tsv``), its
       log and the timer's logs
     - 0.99 MB
   * - ``flat_timing/MODE_CORNER/``
     - setup and hold of the top with four lanes at the slow and fast corners in
       ``func`` and ``shift``: every violating endpoint and the worst paths
     - 0.62 to 0.65 MB a folder
   * - ``flat_timing/summary.tsv``
     - worst and total slack and failing endpoints of each mode and corner
     - 394 bytes
   * - ``logs/``
     - session logs, among them the writing and the reading of every SDC file
       and the two planted faults
     - 64 kB
   * - ``MANIFEST.txt``
     - the list of files
     - 13.3 kB

The kit's own checks report on top-34 with lane-c10: flat timing meets setup
with 0.053 ns to spare at the slow corner and hold with 0.013 ns to spare at
the fast corner (``ig_cr_tag[6]``), in both modes, and all 508 lane port groups
are within their budgets. The closest is lane 1's ``fti_ev_busy``, which takes
2.624 ns outside against 2.76, and lane 1's ``fti_rp_data`` takes 6.083 ns
against 6.26.

Each SDC file holds one level in one mode at one corner, and you read it alone.
The script reads the project's constraints in OpenSTA on the final netlist,
parasitics and Liberty views, one corner a session, and writes them out with
``write_sdc``, so every value is a number and no file sources another. The files
are in ns and pF, with propagated clocks. Every port delay counts from the clock
arrival at the clock pin of one register (``-reference_pin``), the register
nearest the mean arrival of the level's own registers at that corner. A -max
delay counts from that pin's late arrival and a -min delay from its early
arrival. ``CONSTRAINTS.txt`` lists both for every file, so that you can give the
delays with ``-clock`` alone if your timer has no ``-reference_pin``. Time
``psr_top`` with ``psr_lane/psr_lane_CORNER.lib`` for its four lanes. On lane-c10
and top-34 the files are line for line the constraints that sign-off read at
each of its modes and corners, apart from the unit of the output loads.

Before it writes the manifest, the script reads every SDC file of the kit in
OpenSTA with only the kit's netlist, parasitics and lane views and the PDK's
standard-cell and SRAM Liberty files. The hand-off fails if a command is
unknown, a name matches nothing, ``check_setup`` reports anything (an
unconstrained endpoint among them), or the worst and total slack differ from
those that the project's constraints gave in the session that wrote the file.
Two planted faults run in every hand-off and must be rejected: a copy of
``psr_lane_func_slow.sdc`` with the port ``hold`` written ``hlod`` in one line,
and one with the setup uncertainty at 0.35 ns. Writing and checking the SDC files
adds about 80 s to the hand-off (155 s without them on the same machine).

The three SPEF files of a level are one extraction with its capacitance scaled
by 1.12, 1 and 0.88.

What rests on an estimate
-------------------------

These figures rest on a model rather than on the layout measured at every
corner, and you should treat them as estimates.

- The top's timing uses the lane's Liberty views in place of the lanes. The
  project's own flat timing check of the top with four lanes (lane-c10 and
  top-34) finds setup 0.002 ns and hold 0.042 ns worse than the top alone, and
  its floorplan check puts the lanes' registers 2.307 to 2.310 ns after their
  clock pins at the slow corner, where the lane's view alone gives 2.660 ns. The views carry none of
  the lane constraints' derates, and the top's checks at the lanes' inputs are
  not derated at all (see `Open items`_).
- Power and supply current are at the typical corner only, with the SRAMs'
  typical views, and with activity from a simulation without cell delays, so
  glitch power is left out. Each lane counts with the 76.57 mW of its own run,
  not with its activity in the strip.
- The IR drop is static, with every supply pin held ideal, and the drop along
  the TopMetal2 straps is a hand estimate.
- Extraction uses the kit's nominal rules only. The slow and fast corners scale
  their capacitance by 1.12 and 0.88.
- At the fast corner the SRAM views are characterized at -55 C, while the
  standard cells are at -40 C.
- Sign-off checks DRC and LVS with the SRAMs as the kit's black boxes, and the
  top's with the lanes as black boxes, each checked in its own run. Metal
  density was not checked at either level.

Open items
----------

These items stand open on top-34 and lane-c10. Nothing that ``signoff`` judges
is open at either level.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Item
     - Figure and run
     - What it means for you
   * - clock slew at the typical corner, top (met since e2184e9)
     - top-31 read 152.9 ps against the specification's 150 ps at one
       collector head register, 775 um from the one split buffer that served
       all the far sinks of its leaf. The split now buffers each group of far
       sinks that lie together, and top-34 reads 109.6 ps at its worst pin
       (0 of 5,036 over).
     - none
   * - lane input budgets in the top's flow
     - top-33 (e2184e9) took 6.360 ns outside lane 1's ``fti_rp_data[54]``
       against its budget of 6.26 ns, while the lane's view had 0.9 ns to
       spare. The ECO now holds every lane input within 0.1 ns of its budget,
       and top-34 reads 6.083 ns there. The stages before the ECO still time a
       lane input against the view alone.
     - none; the own port-budget check passes all 508 items on top-34
   * - small margins in the own checks
     - flat timing (20 of 20 items), the lane port budgets (508 of 508) and
       the floorplan figures (21 of 21) pass on top-34 and lane-c10, but the
       flat run meets hold at the fast corner by only 0.013 ns
       (``ig_cr_tag[6]``, both modes). It takes the ports' reference among
       the lanes' registers too. The region holds 69.3% of its rows (629,677
       of 908,263 um2) against 70%, and the closest lane port is lane 1's
       ``fti_ev_busy``, at 2.624 ns outside against 2.76.
     - with the reference of the budgets (the top's registers)
       ``ig_cr_tag[6]`` meets hold with 0.074 ns to spare (top-34's sign-off)
   * - starting utilization of the top's region
     - 49.9% of its rows at the floorplan (top-34), against 52% within 2
       points. The outline was frozen with the RTL at 50.8%, and the collector
       changes after the freeze took cells out, so the floorplan check lists
       this target as waived.
     - none
   * - TopMetal2 spacing rule
     - the kit deck's TM2.bR found nothing on a fixture that breaks it, so the
       project's own check stands in (pass on lane-c10 and top-34)
     - your DRC deck may not catch TM2.bR at the ends either
   * - ``make signoff`` as a whole
     - the sign-off passes on lane-c10 (28 checks) and on top-34 (29 checks),
       and all seven own checks of ``checks/run_all.sh`` pass. The stricter
       antenna deck finds no gate over 220 at either level. On lane-c10 one
       gate stands at 212.7, from Metal4 on, 11.04 um inside the class map
       SRAM's south edge, and in the strip the deck marks the same gate in
       ``u_lane2`` alone. In top-34 one gate 6.81 um inside the west store's
       west edge stands at 200.7 (top-31 had none over 200 in the top's own
       logic, top-30 one at 207.5 inside the east store). The diodes beside the
       stores' inputs stand up to 200.7 um from their places beside the pins
       (top-34), because the rows there are full, so the router decides where
       each joins its net. The scan shift simulation, its run on a broken
       chain and the four-state check pass on lane-c10 and top-34.
     - your antenna check of the lane or the strip may mark the gate at 212.7
       if it allows less than 220
   * - margins smaller than in the previous release
     - against top-30 and lane-c6: flat setup 0.053 ns at the slow corner
       (0.064 ns), the top's own setup 0.055 ns (0.117 ns), the region at
       69.3% of its rows (69.2%), the highest DC share 37.6% on the top's VSS
       Metal1 rails (32.7%) and 21.0% on the lane's VDD rails (18.1%), and hold
       inside the lane at the fast corner 0.038 ns (0.052 ns). Each is still
       met.
     - none
   * - release run
     - ``signoff run --release`` gave SIGNOFF PASS on top-34 (30 checks) and
       on lane-c10 (29 checks), run by hand in the clone. It is not part of
       ``make signoff``.
     - none
   * - derates at the lanes' inputs
     - the lane's views carry none of the lane constraints' 5% derates, so the
       top derates the lane's arcs once. Lane-c8's slow view, written again in
       a session of its own from a copy of the final database with the derates
       and without them, is byte for byte the same as the flow's. The top's
       setup and hold checks at the lanes' inputs are the views' check arcs,
       which OpenSTA does not derate. On lane-c3 this left about 0.15 ns of the
       lane's inside path on ``fti_cr_valid`` timed without derate at the top,
       and the figure was not measured again on lane-c8.
     - none at the pins. The flat run times these paths derated through the
       lanes.
   * - wire model and long detours
     - the platform's Metal5 capacitance is half of what extraction gives, and
       some nets beside the stores were routed far round (cause not found)
     - none
   * - surviving mutants
     - two of the top's 30 drawn mutants survive (22 and 25), and all 20 of its
       control mutants are caught (top-31). One of the lane's 30 drawn mutants
       (7) and two of its 20 control mutants (95 and 108) survive (lane-c8).
       The run record *Mutants: the RTL as Yosys reads it*, section Third
       round, gives the reason for each.
     - none
   * - abstract and timing views of the top
     - written by top-31's flow in ``build/psr_top`` but not part of the
       hand-off kit
     - take them from that folder or run ``make top-abstract``
   * - feed of the TopMetal2 straps
     - not given in the specification, and the drop along the straps was not
       measured (hand estimate 27.8 mV with both ends fed, top-31)
     - agree the feed and include the straps in your IR analysis
   * - VSS shapes beyond the north and south edges
     - up to 0.63 um (top-31)
     - keep clear of them
   * - four-state check after reset
     - ``tests/xcheck.sh`` passed in the run of 4768230 (no control output
       unknown after reset, in RTL simulation).
     - apply both resets at their minimum lengths before you use the ports
