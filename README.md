# Rasalgethi-PSR

Rasalgethi-PSR is the payload-sanitizing replay rewriter of a 2.5 Gb/s traffic
replay instrument, in IHP SG13G2 at 117.5 MHz. It finds recorded IPv4, IPv6 and
MAC addresses and host names, in text and binary form, in the L4 payloads of
replayed frames, overwrites each with a replacement of the same length, and
emits a 16-bit ones'-complement adjustment per packet so that the transmit path
can patch the L4 checksum. Four instances of one hardened lane partition
(`psr_lane`) scan one payload byte a cycle each. The top level (`psr_top`)
distributes packets to the lanes, holds the two replacement stores, merges the
lane output into the egress stream and owns the control port.

![Routed top level](runs/psr_top_final.png)

*Routed strip, metal layers (top-8 on lane-4): lanes 0 and 1, the top's region with
its two replacement stores, lanes 2 and 3 (mirrored).*

**Status: the lane is signed off, the top is not.** The RTL is frozen (commit
78cb19a). The lane's whole `signoff run` is SIGNOFF PASS (lane-4, and again with
the current bench). The top (top-8) routes, passes DRC, LVS, antenna, the
electrical limits, clock-pin slew and the mutant score, and is SIGNOFF OPEN on
three listed items: setup into the egress registers (-0.875 ns), hold on 29 scan
data inputs (-0.035 ns) and the skew of the egress registers, which are clocked
0.7 ns late on purpose (0.74 ns against 0.5). A fresh clone rebuilt the lane with
exactly lane-4's views and netlist (lane-c2) and the top with top-8's figures
(top-10).

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst), on the
commit given. Sign-off figures are on wires extracted from the final layout.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| lane setup, 117.5 MHz, slow corner | no negative slack | +0.064 ns (func), +18.68 ns (shift) | lane sign-off of lane-4, 499ea8c | met |
| lane hold, fast corner | no negative slack | +0.052 ns | lane sign-off of lane-4, 499ea8c | met |
| lane electrical | Liberty limits | within; SRAM read data at up to 39.6 fF against 64 fF | lane sign-off of lane-4, 499ea8c | met |
| lane clock-pin slew, typical corner | at most 150 ps | 91.5 ps | lane sign-off of lane-4, 499ea8c | met |
| lane DRC, LVS, routing, antenna | no marker | clean | lane sign-off of lane-4, 499ea8c | met |
| lane static IR drop | at most 1.5% | 0.17% at 76.37 mW | lane sign-off of lane-4, 499ea8c | met |
| lane gate simulation, equivalence, RTL match | as `signoff help checks` | pass | lane sign-off of lane-4, 499ea8c | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (29 with lane-4's first run) | lane sign-off of lane-4 with the current bench, ff619ff | met |
| throughput | at least 469.5 MB/s | 469.71 MB/s | bench workload, 78cb19a | met |
| latency at 40-byte patterns | at most 160 cycles | 156 (worst run), 144 (workload) | bench, 78cb19a | met |
| bench | every run passes | 12 of 12 at both levels | sign-offs of lane-4 (ff619ff) and top-8 (781e2fc) | met |
| coverage | 90% of lines and branches | lane 100% and 99.08%, top 100% and 99.29% | sign-offs of lane-4 (ff619ff) and top-8 (781e2fc) | met |
| mutants | 85% of 30, 70% of 20 in control | lane 86.7% and 85%; top 86.7% and 90% | sign-offs of lane-4 (ff619ff) and top-8 (781e2fc) | met |
| lane cells | 32,000 (size check 1.5 times, buffers aside) | 35,034 logic cells (46,043 synthesized), 54,146 placed | lane sign-off of lane-4, 499ea8c | within the size bar |
| lane outline at the freeze | 52% at the floorplan | 1373.76 x 1285.20 um, 51.9% | lane-3, f631659 | met |
| strip outline | 5:1, gaps at most 40 um | 6560.64 x 1307.88 um (5.02:1), gaps 30.24 um | top floorplan, f631659 | met |
| top setup, slow corner | no negative slack | -0.875 ns, collector to the egress registers (49 endpoints) | top sign-off of top-8, 781e2fc | open, listed |
| top hold | no negative slack | -0.035 ns (fast, 29 scan data inputs), -0.016 ns (typical, 1); slow passes | top sign-off of top-8, 781e2fc | open, listed |
| top DRC, LVS, routing, antenna | no marker | clean | top sign-off of top-8, 781e2fc | met |
| top electrical | Liberty limits | within | top sign-off of top-8, 781e2fc | met |
| top clock-pin slew, typical corner | at most 150 ps | within | top sign-off of top-8, 781e2fc | met |
| top port-register skew | at most 0.5 ns from the mean | 0.74 ns at the egress registers, clocked 0.7 ns late on purpose | top sign-off of top-8, 781e2fc | open, listed |
| top static IR drop | at most 1.5% | 0.20% at 325 mW with the four lanes | top sign-off of top-8, 781e2fc | met |
| top gate simulation, equivalence, RTL match, crossings | as `signoff help checks` | pass | top sign-off of top-8, 781e2fc | met |
| top cells of its own | 24,000 (size check 1.5 times) | 15,828 logic cells (17,280 synthesized) | top sign-off of top-8, 781e2fc | within the size bar |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, slack and clocks open | top sign-off of top-8, 781e2fc | open |
| flat timing of top and four lanes | clean setup and hold | setup -0.875 ns, hold -0.035 ns (fast); slow hold passes | `checks/run_all.sh` on lane-4 and top-8, 781e2fc | open, listed |
| lane port budgets per instance | each lane port within its budget | 476 of 508 | `checks/run_all.sh` on lane-4 and top-8, 781e2fc | open, listed |
| lane and top registers facing each other | at most 0.5 ns apart | within (lane 3: +0.001 ns, was -0.531 ns in top-6) | `checks/run_all.sh` on lane-4 and top-8, 781e2fc | met |
| top region utilization after routing | at most 70% | 76.2% | `checks/run_all.sh` on lane-4 and top-8, 781e2fc | open, listed |
| scan shift through every chain | own check | pass on lane-4 and top-8; a broken chain fails (in lane-c1) | `tests/scan/scan_shift.py`, 499ea8c, 781e2fc and 8489ff2 | met |
| TopMetal2 spacing, DC current density, clock-pin slew | own checks | pass | `checks/run_all.sh` on lane-4 and top-8, 781e2fc | met |

## Documents

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, rules, budgets, floorplan, clocking |
| [doc/interface.rst](doc/interface.rst) | ports, streams, control port, registers and table formats |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each run that decided something |
| [tests/cases/README.rst](tests/cases/README.rst) | the generated test vectors |

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module, GNU make and
Python 3.11 or later. KLayout streams the GDS and runs the TopMetal2 spacing check.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`,
and the kit's platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.

## Building

`build/` holds every generated file. Make it a link to a scratch folder if you
want the results to outlive the checkout.

| command | result |
|---|---|
| `make ci` | the test command (`bash .ci/run` installs what it needs and calls it): lock, design, bench, coverage and mutant checks of both levels, both flows to placement, `signoff run --early` and the floorplan and scan check |
| `make signoff` | every level from synthesis to GDS, the hand-off views, `signoff run` on the lane and then the top, the project's own checks (`checks/run_all.sh`) and the scan shift simulation, including its run on a broken chain |
| `make lane`, `make top` | one level to GDS, with its LEF and Liberty at three corners |
| `make handoff` | GDS, LEF, Liberty, netlist, parasitics and constraints of both levels in `build/handoff/` |
| `make lane-cts`, `lane-route`, `lane-eco`, ... | one stage of a level (see the Makefile) |
| `make early` | `signoff run --early` on both placed levels |
| `make scan-shift`, `make checks-negative` | the scan shift simulation; the own checks on planted faults |
| `make pictures` | the layout pictures in runs/ |
| `make vectors` | regenerates tests/cases/ from the reference model |

Each stage keeps its database under `build/<level>/` and runs again only when
the content of its inputs changes. The Makefile pins the thread count of each
level, because the placer and routers give the same result only at the same
count: 4 for the lane (as lane-4 ran) and 8 for the top. `NUM_THREADS` (default
8) sets only the sign-off runs' parallel jobs.

## Open items

Each failing sign-off item stands in `signoff/pending` with its figure.

- The collector's paths into the egress registers miss setup by up to 0.875 ns
  (top-8, 49 endpoints). They run from a lane buffer's count or read pointer
  through the round-robin lane choice, the grant's fan-out to 114 multiplexers
  and the 8-entry and 4-lane multiplexers to the south edge, about 9 ns at the
  slow corner. The egress gate is clocked 0.7 ns late to give them time, which
  breaks sign-off's rule that port registers stay within 0.5 ns of their mean
  (0.74 ns). A pipeline stage in the collector, with the grant taken one cycle
  earlier, is the fix the paths call for; it changes the frozen RTL and has not
  been made.
- Hold misses by up to 0.035 ns on 29 scan data inputs between the collector's
  entries, which the ECO's hold repair, timed on estimated wires for its new
  buffers, left behind.
- The platform's wire figures give Metal5 less than half the capacitance that
  extraction gives the routed top, so its global route reads long paths up to
  1.4 ns too well. A run with fitted figures (top-9) did not converge and the
  flow keeps the platform's figures (run record *Top timing closure: the clock
  between the levels*).
- Some nets beside the stores are routed far round: 272 um between pins became
  0.47 pF in top-7, and top-9 routed a clock net 6.9 mm and a read pointer
  3.2 mm between pins less than 500 um apart. The cause was not found.
- Flat timing follows the top's own sign-off (setup -0.875 ns, hold -0.035 ns
  at the fast corner; hold at the slow corner passes).
- Lane port budgets: 476 of 508 lane ports within budget. The replacement data
  into lane 1 take up to 6.02 ns outside against 2.76, the register bus into
  lanes 1 and 2 up to 4.56 ns, and the scan inputs, which are timed against the
  functional budget in `func` although `scan_en` is 0 there, up to 5.07 ns. How
  scan ports are budgeted in each mode is not yet stated in the specification.
- The top's region holds 76.2% of its rows after routing, over the own check's
  bar of 70%.
- The stricter antenna deck that `signoff help closing` gives for partitions,
  run by hand on top-8's GDS, marks three gates over the ratio of 200, all over
  the 220 that may stand: a gate just inside lane 1's west edge and its mirror
  inside lane 2's east edge at 282.6 (as in top-6), and one in the region west of
  the west store at 265.9. The deck is not part of `make signoff`.
- The kit deck's TM2.bR rule found nothing on a fixture that breaks it, so the
  project's own TopMetal2 check measures without the deck's shielding.
- `make signoff` has not run in one go from an empty build folder at one commit.
  A fresh clone rebuilt the lane at dcc3974 with lane-4's views and netlist byte
  for byte (lane-c2) and the top by `make top` at 781e2fc with top-8's figures at
  every stage (top-10); `make signoff` there at 068bafc found every stage up to
  date and gave lane SIGNOFF PASS, top SIGNOFF OPEN, own checks FAIL on the three
  listed items, scan shift as expected (`runs/clean_clone_signoff.txt`).
- Four of the top's 30 drawn mutants and two control mutants survive; their
  reasons are in the run record *Mutants: the RTL as Yosys reads it* and were
  read again for this bench.
