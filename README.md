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

*Routed strip, metal layers (top-6 on lane-4): lanes 0 and 1, the top's region with
its two replacement stores, lanes 2 and 3 (mirrored).*

**Status: the lane is signed off, the top is not.** The RTL is frozen (commit
78cb19a). The lane's whole `signoff run` (lane-4) is SIGNOFF PASS with 29 checks.
The top's (top-6) routes, passes DRC, LVS and antenna, and is SIGNOFF OPEN: its
timing, electrical items, two clock pins and the mutant score are open and listed
in `signoff/pending`. Its timing is that before the ECO, which did not finish in
the session.
`make signoff` has run from a clean clone of 8489ff2 to GDS and a verdict at both
levels (runs lane-c1 and top-c1).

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
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | lane sign-off of lane-4, 499ea8c | met |
| throughput | at least 469.5 MB/s | 469.71 MB/s | bench workload, 78cb19a | met |
| latency at 40-byte patterns | at most 160 cycles | 156 (worst run), 144 (workload) | bench, 78cb19a | met |
| bench | every run passes | 12 of 12 | lane sign-off of lane-4, 499ea8c | met |
| coverage | 90% of lines and branches | lane 100% and 99.08%, top 100% and 99.29% | `--only coverage`, e34e3cc | met |
| mutants | 85% of 30, 70% of 20 in control | lane pass; top 83.3% and 90% | lane sign-off of lane-4, 499ea8c; top e34e3cc | lane met, top open and listed |
| lane cells | 32,000 (size check 1.5 times, buffers aside) | 35,034 logic cells (46,043 synthesized), 54,146 placed | lane sign-off of lane-4, 499ea8c | within the size bar |
| lane outline at the freeze | 52% at the floorplan | 1373.76 x 1285.20 um, 51.9% | lane-3, f631659 | met |
| strip outline | 5:1, gaps at most 40 um | 6560.64 x 1307.88 um (5.02:1), gaps 30.24 um | top floorplan, f631659 | met |
| top setup, slow corner | no negative slack | -1.351 ns, collector to `eg_data` (60 endpoints), before the ECO | top sign-off of top-6, 499ea8c | open, listed |
| top hold | no negative slack | -0.329 ns (slow), -0.264 ns (fast), before the ECO | top sign-off of top-6, 499ea8c | open, listed |
| top DRC, LVS, routing, antenna | no marker | clean | top sign-off of top-6, 499ea8c | met |
| top electrical | Liberty limits | store BIST inputs slew up to 1.29 ns, one buffer drives 15 loads, `scan_in[19]` unbuffered; store read data within | top sign-off of top-6, 499ea8c | open, listed |
| top clock-pin slew, typical corner | at most 150 ps | 827 ps at one register, 2 of 5,013 over | top sign-off of top-6, 499ea8c | open, listed |
| top static IR drop | at most 1.5% | 0.50% at 325 mW with the four lanes | top sign-off of top-6, 499ea8c | met |
| top gate simulation, equivalence, RTL match, crossings | as `signoff help checks` | pass | top sign-off of top-6, 499ea8c | met |
| top cells of its own | 24,000 (size check 1.5 times) | 15,828 logic cells (17,280 synthesized) | top sign-off of top-6, 499ea8c | within the size bar |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN | top sign-off of top-6, 499ea8c | open |
| flat timing of top and four lanes | clean setup and hold | setup -1.351 ns, hold -0.302 ns (slow) and -0.264 ns (fast) | `checks/run_all.sh` on lane-4 and top-6 | open, listed |
| lane port budgets per instance | each lane port within its budget | 468 of 508 | `checks/run_all.sh` on lane-4 and top-6 | open, listed |
| scan shift through every chain | own check | pass on lane-4 and top-6; a broken chain fails (in lane-c1) | `tests/scan/scan_shift.py`, 499ea8c and 8489ff2 | met |
| TopMetal2 spacing, DC current density, clock-pin slew | own checks | pass | `checks/run_all.sh` on lane-4 and top-6 | met |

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
the content of its inputs changes. `NUM_THREADS` (default 8) sets the thread
count of every tool. The router's result depends on it. The recorded runs used
8, except lane-4, which used 4 (`make lane NUM_THREADS=4`). `make ci` places both levels with 4 threads, and its placement has not
been compared with that of the 8-thread runs.

## Open items

Each failing sign-off item stands in `signoff/pending` with its figure.

- The top's timing ECO on top-6 was stopped in its detailed route after about
  80 minutes, at 782 violations in its twelfth pass, so top-6 was signed off from its
  routed database before the ECO: setup -1.351 ns into the egress registers,
  hold -0.329 ns. The same ECO on top-3's flow (top-c1) reached -0.429 and
  -0.040 ns. The worst setup path runs through a repair buffer chain in which a
  `sg13g2_buf_1` drives 152 fF of wire, which sizing in the ECO can mend.
- The top's clock pins: one register 443 um from its leaf buffer across the
  stores slews at 827 ps. The split of far clock sinks acts on estimated slew
  and left it alone.
- The top's electrical items: the west store's BIST inputs slew up to 1.29 ns,
  one repair buffer drives 15 loads, and `scan_in[19]` meets logic unbuffered
  (the lane's ECO buffers such inputs; the top does not ask it to).
- Mutants of the top: 25 of 30 caught against 26 needed; the survivors are
  explained in `signoff/pending`.
- Flat timing and the lane port budgets follow the top's timing (468 of 508
  ports within budget; the replacement data into lanes 1 and 2 take up to
  6.97 ns outside against 2.76).
- The top's region holds 75.0% of its rows after routing, over the own check's
  bar of 70%.
- The stricter antenna deck that `signoff help closing` gives for partitions,
  run once by hand on top-6's GDS, marks four gates over the ratio of 200: a gate
  at the facing edge of lane 1 and its mirror in lane 2 at 282.6, one inside the
  west store's outline at 233.7, and one in the region at 200.8. The deck is not
  part of `make signoff`.
- The kit deck's TM2.bR rule found nothing on a fixture that breaks it, so the
  project's own TopMetal2 check measures without the deck's shielding.
- The chain stitching leaves a scan input unbuffered where no repair buffers it;
  the lane's ECO now buffers such inputs.
- Lane-4 ran with 4 threads and top-6 with 8. `make signoff` uses one thread
  count for both, and no clean clone has yet run the commit of lane-4 and top-6.
