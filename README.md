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
its two replacement stores, lanes 2 and 3 (mirrored). Top-8 is the top of the RTL
before the collector change described below.*

**Status: the lane is signed off, the top is not.** The lane (lane-4's layout,
rebuilt byte for byte as lane-c2) is SIGNOFF PASS with the current bench, the
random-start reset tests and the lane's budget split (run lane-c2/9e24b9e in the
run table). The top's RTL was changed after the freeze, on the reports of top-8
and top-18: the collector's lane choice, each lane buffer's head and the head's
selects are now registers, with the egress stream the same cycle for cycle (the
bench gives the same figures in every run, and assertions check each new
register). Top-20e, of the current RTL and flow, met setup and hold on its
extracted wires after its ECO, with no router violation (run record *Top
closure: the collector's grant and head registers*), and a sign-off run of it
on lane-c2's views passed setup, hold, electrical, routing and the other checks
that had reported when this README was written. The last top with a complete
sign-off run is still top-8, of the RTL before the change (781e2fc): SIGNOFF
OPEN on setup (-0.875 ns), hold (-0.035 ns) and the skew of the egress registers
(0.74 ns against 0.5). `make signoff` from a clean clone of one commit has not
yet run to a verdict.

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst), on the
commit given. Sign-off figures are on wires extracted from the final layout.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| lane setup, 117.5 MHz, slow corner | no negative slack | +0.013 ns (func, `rp_valid` under the budget split), +18.68 ns (shift); +0.064 ns under the old budgets (lane-4) | lane sign-off of lane-c2, 9e24b9e | met |
| lane hold, fast corner | no negative slack | +0.052 ns | lane sign-off of lane-c2, 9e24b9e | met |
| lane electrical | Liberty limits | within; SRAM read data at up to 39.6 fF against 64 fF (lane-4) | lane sign-off of lane-c2, 9e24b9e | met |
| lane clock-pin slew, typical corner | at most 150 ps | 91.5 ps (lane-4) | lane sign-off of lane-c2, 9e24b9e | met |
| lane DRC, LVS, routing, antenna | no marker | clean | lane sign-off of lane-c2, 9e24b9e | met |
| lane static IR drop | at most 1.5% | 0.17% at 76.37 mW | lane sign-off of lane-c2, 9e24b9e | met |
| lane gate simulation, equivalence, RTL match | as `signoff help checks` | pass | lane sign-off of lane-c2, 9e24b9e | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (record renewed by this run) | lane sign-off of lane-c2, 9e24b9e | met |
| throughput | at least 469.5 MB/s | 469.71 MB/s | bench workload, df8fdce (and 23f7f87) | met |
| latency at 40-byte patterns | at most 160 cycles | 158 (worst run: resets, with a reset in mid-traffic), 156 (overlap), 144 (workload) | top bench, df8fdce (the same in every run at 23f7f87) | met |
| bench | every run passes | 12 of 12 runs (16 items) at both levels, 19 named reset tests | lane sign-off of lane-c2 (9e24b9e); top bench, coverage and mutants at 23f7f87 | met |
| coverage | 90% of lines and branches | lane 100% and 99.08%, top 100% and 99.30% | lane sign-off of lane-c2 (9e24b9e); top at 23f7f87 | met |
| mutants | 85% of 30, 70% of 20 in control | lane 86.7% and 85%; top 86.7% and 90% | lane sign-off of lane-c2 (9e24b9e); top at 23f7f87 | met |
| lane cells | 32,000 (size check 1.5 times, buffers aside) | 35,034 logic cells (46,043 synthesized), 54,146 placed | lane sign-off of lane-c2, 9e24b9e | within the size bar |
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
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, slack and clocks open (RTL before the collector change; no top of the current RTL is routed) | top sign-off of top-8, 781e2fc | open |
| flat timing of top and four lanes | clean setup and hold | setup -0.875 ns, hold -0.035 ns (fast); slow hold passes | `checks/run_all.sh` on lane-4 and top-8, 781e2fc | open, listed |
| lane port budgets per instance | each lane port within its budget | 504 of 508 with the budget split and scan ports judged in shift (476 before); `cf_done` of lanes 1 and 2 and its twin 5.70 to 6.04 ns against 5.5 | `checks/port_budgets.py` on lane-c2 (9e24b9e) and top-8 (781e2fc), 48742fa | open, listed |
| lane and top registers facing each other | at most 0.5 ns apart | within (lane 3: +0.001 ns, was -0.531 ns in top-6) | `checks/run_all.sh` on lane-4 and top-8, 781e2fc | met |
| top region utilization after routing | at most 70% | 76.2% | `checks/run_all.sh` on lane-4 and top-8, 781e2fc | open, listed |
| scan shift through every chain | own check | pass on lane-4 and top-8; a broken chain fails (in lane-c1) | `tests/scan/scan_shift.py`, 499ea8c, 781e2fc and 8489ff2 | met |
| TopMetal2 spacing, DC current density, clock-pin slew | own checks | pass | `checks/run_all.sh` on lane-4 and top-8, 781e2fc | met |
| stricter antenna deck | no gate over the ratio of 220 | lane: none over 200; top-8: 282.6 (two gates inside lanes 1 and 2 at their outer edges) and 265.9 (west of the west store) | `checks/antenna_strict.py` on lane-c2 and top-8, d179e8a | open, listed |
| four-state check | no control output unknown after reset | pass | `tests/xcheck.sh`, e536b6c | met |

## Size

The plan gave 16,000 cells to a lane and 12,000 to the top's own logic, about
76,000 in all. The first synthesis (run record *First synthesis and
MAX_PATTERN_BYTES*) gave a lane about 32,400 logic cells and 6,357 flops,
because its two 64-byte rings with their record-write and release logic (about
2,700 cells each), the packet queues (1,245 cells a context), the register
unit's pattern lengths and counters (3,881 cells) and the feed buffers (2,427
cells) are larger than the plan's estimate. The top's collector holds four
8-word buffers of 114 bits (3,840 flops of its 4,992 at the first synthesis).
The size check of `signoff` allows 1.5 times the planned count that the limits
give (32,000 a lane, 24,000 for the top), buffers and ties aside.

| level | planned cells | logic cells (buffers and ties aside) | synthesized cells | run, commit |
|---|---|---|---|---|
| lane | 16,000 | 35,034 | 46,043 | lane sign-off of lane-c2, 9e24b9e |
| top, own logic | 12,000 | 15,828 (top-8, before the collector change) | 17,280 (top-8); 16,102 with 5,036 flops at df8fdce (17,688 at 23f7f87) | top sign-off of top-8, 781e2fc; synthesis of top-19 |
| strip | 76,000 | about 156,000 (4 x 35,034 + 15,828) | | |

## Documents

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, rules, budgets, floorplan, clocking |
| [doc/interface.rst](doc/interface.rst) | ports, streams, control port, registers, table formats and where requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes for the chip: outline, pins, supplies, clock, port timing, resets, scan, open items |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each run that decided something |
| [tests/cases/README.rst](tests/cases/README.rst) | the generated test vectors |

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module, GNU make and
Python 3.11 or later. KLayout streams the GDS and runs the TopMetal2 spacing check
and the stricter antenna deck.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`,
and the kit's platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.

## Building

`build/` holds every generated file. Make it a link to a scratch folder if you
want the results to outlive the checkout.

| command | result |
|---|---|
| `make ci` | the test command (`bash .ci/run` installs what it needs and calls it): lock, design, bench, coverage and mutant checks of both levels beside both flows to placement, `signoff run --early` and the floorplan and scan check of each placed level |
| `make signoff` | every level from synthesis to GDS; `signoff run` on the lane beside the top's build; the hand-off kit; `signoff run` on the top; the project's own checks (`checks/run_all.sh`: flat timing, port budgets, floorplan figures, TopMetal2 spacing, DC current density, clock-pin slew, the stricter antenna deck); the scan shift simulation and its run on a broken chain; the four-state check (`tests/xcheck.sh`). `make signoff RECORD=--record` also renews runs/signoff.csv |
| `make lane`, `make top` | one level to GDS, with its LEF and Liberty at three corners |
| `make handoff` | the integration kit in `build/handoff/` (`flow/handoff.sh`): the lane's GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and constraints; the top's merged GDS, netlist, SPEF and constraints; the lane's port budgets with the port-budget check's figures; flat setup and hold reports of the top with four lanes at the slow and fast corners in both modes; a manifest with sizes and digests |
| `make lane-cts`, `lane-route`, `lane-eco`, ... | one stage of a level (see the Makefile) |
| `make early` | `signoff run --early` on both placed levels |
| `make scan-shift`, `make checks-negative` | the scan shift simulation; the own checks on planted faults |
| `make pictures` | the layout pictures in runs/ |
| `make vectors` | regenerates tests/cases/ from the reference model |

Each stage keeps its database under `build/<level>/` and runs again only when
the content of its inputs changes. The Makefile pins the thread count of each
level, because the placer and routers give the same result only at the same
count: 4 for the lane (as lane-4 ran) and 8 for the top. `NUM_THREADS` (default
8) sets only the sign-off runs' parallel jobs; in `make signoff` the lane's sign-off runs with 4 jobs beside the top's build.

## Open items

Each failing sign-off item stands in `signoff/pending` with its figure and
cause. The top's rows there are those of top-8, the last signed top.

- No top of the current RTL is routed. The collector's lane choice (db20fc4) and
  each lane buffer's head (cb97390, 23f7f87) are now registers, which takes the 9.2 ns of
  top-8's egress paths down to a register, the 4-lane multiplexer and the
  egress register, and lets the egress gate be balanced (port-register skew).
  Top-11 to top-15 each stopped on a new cause, and each cause has its fix in the
  flow or the RTL: an overflow of 2 beside the west store (Metal4 adjustment),
  repeaters under a lane (its south strip blocked), 2,961 ECO hold buffers at a
  margin of 0.15 ns (now 0.07 ns), the late `eg_ready` into 456 head bits (a
  clock gate per head), and the gates' enables (the head gates clocked 0.7 ns
  late). Top-15, with all of these, met setup and hold after its tree's repair
  at 70.3% of the rows, but its global route did not converge: it ran round
  after round of extra iterations for over an hour, each round ending by
  dropping the non-default rule of another collector clock net (the entries'
  gated clocks of lanes 0, 1 and 3, the head clocks of lanes 1 and 2), and was
  stopped.
- Top-16 (23f7f87) holds a buffer's oldest word in the head register and the
  other seven in seven entries, which brings the region back to 51.2% of its
  rows at the floorplan (53.9% with the head beside eight entries) and 65.5%
  after the tree, with setup and hold met there. Its global route still looped
  in the collector's gated clock nets and was stopped to record this session.
- Top-8 (the RTL before the change) is SIGNOFF OPEN on setup (-0.875 ns, the
  egress paths), hold (-0.035 ns on 29 scan data inputs) and the egress
  registers' skew (0.74 ns against 0.5). Flat timing follows it.
- Lane port budgets: 504 of 508 with the budget split of the replacement data
  and register bus and with scan ports judged in shift. `cf_done` of lanes 1 and
  2 and its feedthrough twin take 5.70 to 6.04 ns outside against 5.5 in top-8.
  The lane's flow closes with the functional constraints; its sign-off adds the
  split (lane-5, closed by the flow with the split, missed setup by 0.014 ns on a
  path of its own).
- The top's region holds 76.2% of its rows after routing in top-8, over the own
  check's bar of 70%.
- The stricter antenna deck, now a step of `checks/run_all.sh`, marks three
  gates over the ratio of 220 on top-8's GDS: one just inside lane 1's west edge
  and its mirror inside lane 2's east edge at 282.6, and one west of the west
  store at 265.9. The lane alone has none over 200.
- The platform's wire figures give Metal5 less than half the capacitance that
  extraction gives the routed top, so the top's long paths read up to 1.4 ns
  better at the global route than once extracted (top-12: met at the global
  route, -0.689 ns extracted). A run with fitted figures (top-9) did not converge.
- `make signoff` has not run to a verdict from an empty build folder at one
  commit. The run started at 72f1555 was stopped once top-12 showed that its
  top's ECO would fail.
- The thread count is pinned per level (4 for the lane, 8 for the top), not once
  for every level; the lane has not been closed at 8.
- The design has no capture mode, so the switch of `scan_en` between shifting
  and capture is not timed, and no test patterns were generated.
- The lane's Liberty views are written with the functional constraints' 5%
  derates in force; if the arcs carry them, the top derates the lane's arcs a
  second time (pessimistic, not checked).
- The kit deck's TM2.bR rule found nothing on a fixture that breaks it, so the
  project's own TopMetal2 check measures without the deck's shielding.
- Four of the top's 30 drawn mutants and two control mutants survive; their
  reasons are in the run record *Mutants: the RTL as Yosys reads it*.
