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

*Routed strip, metal layers (top-3): lanes 0 and 1, the top's region with its two
replacement stores, lanes 2 and 3 (mirrored).*

**Status: not signed off.** The RTL is frozen (commit 78cb19a). Both levels are
routed to GDS and have had a whole `signoff run`. The lane's run is SIGNOFF OPEN:
26 checks pass and three are open. The top's is SIGNOFF FAIL: 21 pass and eight
fail. Every failing item, of sign-off and of the project's own checks, stands in
`signoff/pending` with its figure, and the open items below say what comes next.

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst), on the
commit given. Sign-off figures are on wires extracted from the final layout.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| lane setup, 117.5 MHz, slow corner | no negative slack | +0.028 ns (func), +18.6 ns (shift) | lane sign-off of lane-3, f631659 | met |
| lane hold, fast corner | no negative slack | -0.012 ns on 9 feedthrough registers | lane sign-off of lane-3, f631659 | open, listed |
| lane electrical | Liberty limits | class map SRAM read data pins at up to 95.9 fF against 64 fF | lane sign-off of lane-3, f631659 | open, listed |
| lane clock-pin slew, typical corner | at most 150 ps | 187.1 ps at one register, the other 6,749 within | lane sign-off of lane-3, f631659 | open, listed |
| lane DRC, LVS, routing, antenna | no marker | clean | lane sign-off of lane-3, f631659 | met |
| lane static IR drop | at most 1.5% | 0.17% (2.07 mV) at 76.4 mW | lane sign-off of lane-3, f631659 | met |
| lane gate simulation, equivalence, RTL match | as `signoff help checks` | pass | lane sign-off of lane-3, f631659 | met |
| throughput | at least 469.5 MB/s | 469.71 MB/s | bench workload, 78cb19a | met |
| latency at 40-byte patterns | at most 160 cycles | 156 (worst run), 144 (workload) | bench, 78cb19a | met |
| bench | every run passes | 12 of 12 | lane sign-off, f631659 | met |
| coverage | 90% of lines and branches | lane 100% and 99.08%, top 100% and 99.29% | `--only coverage`, e34e3cc | met |
| mutants | 85% of 30, 70% of 20 in control | lane 86.7% and 85%; top 83.3% and 90% | lane sign-off f631659; top e34e3cc | lane met, top open and listed |
| lane cells | 32,000 (size check 1.5 times, buffers aside) | 35,034 logic cells (46,043 synthesized), 53,982 placed | lane sign-off of lane-3, f631659 | within the size bar |
| lane outline at the freeze | 52% at the floorplan | 1373.76 x 1285.20 um, 51.9% | lane-3, f631659 | met |
| strip outline | 5:1, gaps at most 40 um | 6560.64 x 1307.88 um (5.02:1), gaps 30.24 um | top floorplan, f631659 | met |
| top setup, slow corner | no negative slack | -1.347 ns, collector to `eg_data` (74 endpoints) | top sign-off of top-3, 7c02054 | open, listed |
| top hold | no negative slack | -0.313 ns, lane outputs to the collector (387 endpoints) | top sign-off of top-3, 7c02054 | open, listed |
| top DRC, LVS, routing | no marker | 21 Metal5 spacing markers, 19 LVS shorts, 413 router violations, all over the stores | top sign-off of top-3, 7c02054 | open, listed |
| top antenna | check_antennas clean | 19 nets | top sign-off of top-3, 7c02054 | open, listed |
| top static IR drop | at most 1.5% | 0.50% (6.0 mV) at 325 mW with the four lanes | top sign-off of top-3, 7c02054 | met |
| top gate simulation, equivalence, RTL match, crossings | as `signoff help checks` | pass | top sign-off of top-3, 7c02054 | met |
| top cells of its own | 24,000 (size check 1.5 times) | 15,828 logic cells (17,280 synthesized), 35,542 placed | top sign-off of top-3, 7c02054 | within the size bar |
| flat timing of top and four lanes | clean setup and hold | setup -1.347 ns, hold -0.536 ns (slow) and -0.221 ns (fast) | `checks/run_all.sh` on lane-3 and top-3, 30535fc | open |
| lane port budgets per instance | each lane port within its budget | 470 of 508 | `checks/run_all.sh` on lane-3 and top-3, 30535fc | open |
| scan shift through every chain | own check | pass on both final databases; a broken chain fails | `tests/scan/scan_shift.py` on lane-3 and top-3, 72c6d7a | met |
| TopMetal2 spacing, DC current density, clock-pin slew | own checks | pass | `checks/run_all.sh` on lane-3 and top-3, 30535fc | met |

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
count of every tool. The router's result depends on it, and the recorded runs
used 8. `make ci` places both levels with 4 threads, and its placement has not
been compared with that of the 8-thread runs.

## Open items

Each failing sign-off item stands in `signoff/pending` with its figure.

- Lane hold at the fast corner: -0.012 ns on 9 feedthrough registers behind
  `fti_cf_rdata`, which the flow's own extraction read as met.
- Lane electrical: the class map SRAM's read data pins drive up to 95.9 fF
  against its 64 fF limit. The timing ECO only sizes cells, so it cannot buffer
  them.
- Lane clock-pin slew: one register at 187.1 ps against 150 ps.
- Mutants of the top: 25 of 30 caught against 26 needed; the survivors are
  explained in `signoff/pending`.
- The top's routing holds 399 Metal5 shorts with the grid's via stacks over the
  two stores, which the store abstract without its Metal4 obstruction lets
  Metal5 wires reach; the next floorplan must keep Metal5 off the stacks. The
  stores' pins also lie off the routing grid (132 a store).
- The top's timing ECO was left out of top-3 for time. Run afterwards on a copy,
  it took setup from -1.347 to -0.557 ns and hold from -0.313 to -0.034 ns on the
  flow's extraction (run record *Top: first routing*); no sign-off run was made
  of that layout.
- The top's region holds 74.5% of its rows after routing, over the own check's
  bar of 70%.
- The stricter antenna deck that `signoff help closing` gives for partitions was
  not run on the top's GDS.
- The kit deck's TM2.bR rule found nothing on a fixture that breaks it, so the
  project's own TopMetal2 check measures without the deck's shielding.
- `make signoff` from a clean clone: the lane reproduced exactly; the top and the
  sign-off runs had not finished when this was written.
