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

![Placed top level](runs/psr_top_place.png)

*Placed top level (run named in the table below): lanes 0 and 1, the top's
region with its two replacement stores, lanes 2 and 3 (mirrored).*

**Status: not signed off.** Both levels are placed on the designed floorplan at
full size. Clock tree, routing, GDS and the full sign-off are not run yet.

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst), on the
commit given. Placement figures are on ideal clocks; nothing is routed yet.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| setup, core clock 117.5 MHz, slow corner | no negative slack at sign-off; at placement no worse than -0.43 ns | lane -0.098 ns, top 0.000 ns at placement; top -5.835 ns with the trial route's wires | lane-2, top-2, 2dcdd4d | placement target met, routed timing open |
| hold, fast corner | no negative slack | lane -0.031 ns, top -0.059 ns before hold repair | lane-2, top-2, 2dcdd4d | open |
| throughput | at least 469.5 MB/s | 468.31 MB/s | bench workload, 2a8c9c8 | open |
| latency at 40-byte patterns | at most 160 cycles | 156 (worst run), 145 (workload) | bench, 2a8c9c8 | met in RTL simulation |
| lane cells | 32,000 (size check 1.5 times, buffers aside) | 42,475 synthesized, of them 10,058 buffers | first synthesis, 6b4fd6e | within the size bar; check not run |
| top cells of its own | 24,000 (size check 1.5 times) | 16,826 synthesized, of them 1,406 buffers | first synthesis, 6b4fd6e | within the size bar; check not run |
| start utilization | 52% | lane 52.5%, top's region 52.0% | lane-2, top-2, 2dcdd4d | met (`make check-lane`, `make check-top`) |
| outline and channels | 5:1 strip, gaps at most 40 um | 6416.64 x 1273.86 um (5.04:1), gaps 30.24 um | top-2, 2dcdd4d | met |
| global route | no overflow | lane 0, top 0 (trial) | lane-2, top-2, 2dcdd4d | met at the trial route |
| bench | every run passes | 11 of 11 | `signoff run --only bench`, 2a8c9c8 | met |
| mutants | 85% of 30, 70% of 20 in control | lane passes; top 83.3% and 90% | 2a8c9c8 | top open, listed in signoff/pending |
| coverage, gate simulation, equivalence, crossings | as `signoff help checks` | not run | | open |
| static IR drop, 1.5% per level | | not run | | open |
| flat timing of top and four lanes | clean setup and hold | not run | | open |
| DRC and LVS | no marker | not run | | open |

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

- Throughput: the credit rule loses about 6 cycles at each packet boundary
  (*Bench: throughput of the sustained workload*). The fix changes the credit
  interface and needs a design review.
- The backlog case of the specification's section Span queues (a 40-byte match
  in both contexts followed by back-to-back 4-byte matches) drops up to 4 spans
  of each context as late, because the span queues hold 4 entries where 8 are
  needed. No test covers the case yet.
- Mutants of the top: 25 of 30 caught against 26 needed; the survivors are
  explained in `signoff/pending`.
- The top's paths across the replacement stores lengthen by about 5.8 ns with
  routed wires (*Top placement: global route congestion*).
- The lane is about twice the planned size (*First synthesis and
  MAX_PATTERN_BYTES*), so the strip is 6416.64 um long instead of 4950 um.
- Clock trees, hold repair, routing, GDS, the hand-off views, flat timing,
  IR drop, DRC, LVS, coverage, the scan shift simulation and `make signoff`
  are not built yet. RTL freeze has not been declared.
- The collector's overflow assertion fires at time 0 in an RTL simulation that
  starts from random register values, before reset acts; sign-off's RTL runs
  start from zero and netlists carry no assertions.
