=========================================
Top: antennas behind the lanes' outputs
=========================================

The stricter antenna deck
-------------------------

The project's stricter antenna deck (``checks/antenna_strict.py``) counts a
layer's metal against a gate only while no diffusion is joined to that gate
through that layer or a lower one. A lane's wiring behind an output pin is not
in the lane's view; inside the lane it may join its driver only through Metal4
or Metal5, and in the strip it then counts against the top's gates on the net
up to the layer at which a diode or a driver is joined. The top's flow gives
each gate that a lane drives a diode beside it, but the router decides where
the two are joined.

A run of af208f0 from a clean checkout read 222 from Metal3 on at
``_20176_/B1`` (a ``sg13g2_a22oi_1`` on ``lane_cf_rdata[54]``, lane 2's
``fto_cf_rdata[6]``), against the 220 that may stand; top-44 read 220.6 at the
same place, 15.92 um west of lane 2 (``runs/own_checks_top44_antenna.txt``).
Neither layout was kept, so the net's wiring in them was not read.

The flow's change
-----------------

From 1ec02ad the top's global route stage also puts a diode at each lane output
whose net reaches the top's own cells or ports (``protect_lane_pins`` in
``flow/psr_top/backend.tcl``), on the first free site outside the lane's halo
facing the pin, where the pin's wire enters the top; clock nets, tie nets and
the nets between neighbouring lanes (which carry a diode of their own in the
gap) are left out. After the stage's repairs each such diode is joined to its
pin's net again if a repair buffer took it to the buffer's side.

Tried on top-45's tree, in a scratch copy, before the run (legalised by
``detailed_placement``; displacement as the legaliser reports it):

================================================ ========= ==================
diodes added ahead of the global route           diodes    total displacement
================================================ ========= ==================
edge and link diodes only (the flow before)      1,878     48,017 um
and one at each lane output that reaches the top 2,506     53,968 um
and one at each lane input that the top drives   3,370     88,182 um
================================================ ========= ==================

The 628 output diodes stand 21.2 um from their pins on average and 52.0 um at
most (the halo is 10 um). The 864 input diodes were left out: each lane input
has the lane's own diode beside its first gate, and they moved the legalised
cells by 34,214 um more. Whether the inputs that the top drives would need them
in another route was not studied.

The run of 1ec02ad
------------------

``make signoff RECORD=--record`` of 1ec02ad (lane-c18, top-45; notes in the
run table): every step passed (``runs/make_signoff_1ec02ad.txt``). The global
route stage put 628 diodes at the lanes' outputs and rejoined 4 of them after
its repair; the detailed route ended with 0 violations. top-45's sign-off:
SIGNOFF PASS, 30 checks, setup +0.431 ns, hold +0.069 ns
(``runs/signoff_psr_top_45.txt``); its release run PASS, 31 checks.

The stricter deck (``runs/own_checks_top45.txt``) passes on both GDS: no gate
over 220, and in the strip the two gates over the kit's 200 are lane-c18's own
(207.2 inside the class map SRAM and 200.1 inside the binary table SRAM of
``u_lane2``), none in the top's own area. In top-45's final database
``lane_cf_rdata[54]`` holds the lane pin at (3760.34, 742.98) um, ``_20176_/B1``
at (3744.04, 746.63), its pin diode ``pin_diode_351`` at (3733.60, 735.38) and
the gate's own diode ``edge_diode_61`` at (3741.76, 727.82), 18.8 um south of
the gate.

Open
----

- Each fix of this kind depends on where the router joins a diode; the deck
  shows the result only on the whole strip's GDS (1,222 s on top-45). A new
  route can put another net over 220, and only the deck will show it.
- The top region now holds 68.0% of its rows (612,741 of 901,013 um2), against
  69.0% in release 1.1; the diodes at the lanes' inputs would add up to
  4,700 um2 of cells, not all of them in the region.
