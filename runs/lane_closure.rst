Lane: closing the three open items
==================================

Lane-3 signed off OPEN with three items: the class map SRAM's read data at up to
95.9 fF against 64, hold at -0.012 ns at the fast corner on feedthrough inputs,
and one clock pin at 187.1 ps against 150. Run lane-4 changed only the lane's flow
settings and the ECO, on the same netlist (46,043 synthesized cells), with 4
threads in ``build/lane_s3``, and was then copied to ``build/psr_lane``.

Causes
------

The read data nets were repaired on placement estimates. The worst
(``A_DOUT[11]``) was estimated at 56 fF and extracted at 95.9 fF, 1.7 times as
much, because its load sat about 300 um away on the far side of the SRAM from
its pins. The flow now reads run-time copies of the SRAM views with half the
capacitance limit.

The hold paths and their capture clocks were the same in the flow and in
sign-off. The difference was the register that the input budgets count from.
With both corners loaded, the flow picks a register near the mean arrival at
each corner, while sign-off times the fast corner alone and picks one near that
corner's mean. In lane-3 the flow's reference was clocked 16 ps later at the fast
corner than sign-off's, and the feedthrough inputs had kept only 4 ps of the
0.05 ns margin once extracted. Hold is now repaired with 0.08 ns up to the global
route, and in the ECO below 0.03 ns plus the measured lead of the reference,
which was 0.052 ns in lane-4.

The tree builder hung the ``fto_ev_busy`` register on a level-4 branch 627 um
from its driver, with 214 fF of wire. Every register clock pin more than 150 um
from its driver now gets a buffer at the pin (three in lane-4).

The first ECO pass also left ``scan_in[1]`` reaching a scan flop's ``SCD`` with
no buffer, because the chain stitching takes the bare port net where no repair
buffered the input (in lane-3 a hold buffer happened to sit there). The ECO now
buffers such inputs. The stitching itself still does not.

Results
-------

Sign-off runs with ``-j 4`` on lane-3 and lane-4:

======================================= ======================= =======================
figure                                  lane-3                  lane-4
======================================= ======================= =======================
setup WNS, slow / typical / fast (func) +0.028 / +1.520 / +1.947 +0.064 / +1.370 / +1.882
hold WNS, slow / typical / fast (func)  +0.019 / +0.017 / -0.012 +0.200 / +0.128 / +0.052
pins over their capacitance limit       5, worst 95.9 fF         none, worst 39.6 fF
clock-pin slew at typical, worst        187.1 ps                 91.5 ps
placed cells, cell area                 53,982, 910,767 um2      54,146, 912,763 um2
hold buffers                            467 + 2                  518 + 30
power, static IR drop                   76.36 mW, 0.172%         76.37 mW, 0.172%
router violations, DRC, LVS, antenna    clean                    clean
======================================= ======================= =======================

Lane-4 ran as ``make lane-place``, ``make lane`` and a second ECO pass
(``make lane -o build/lane_s3/5_route.odb``), all with ``LANE=build/lane_s3
NUM_THREADS=4``. The lane's backend settings gained the ECO's own settings after
the clock tree and routing had run, so a plain ``make lane`` would run those
stages again; the tree and routing read no setting that changed. Lane-4 has not
been rerun with 8 threads, the Makefile's default, and the router's result
depends on the thread count.
