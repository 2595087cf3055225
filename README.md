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

*Routed strip, metal layers (top-30 on lane-c6, the clean-clone run of e214072):
lanes 0 and 1, the top's region with its two replacement stores, lanes 2 and 3
(mirrored).*

**Release 1.0. Status: signed off.** One `make signoff RECORD=--record` from a
clean clone of e214072, with an empty build folder, built both levels from the
RTL and gave SIGNOFF PASS at the lane and at the top (lane-c6 and top-30 in the
run table), and every one of the project's own checks passed after it: flat
timing of the top with its four lanes at both corners in both modes, the port
budgets of every lane port in every slot, the floorplan figures after routing,
TopMetal2 spacing, DC current density, flat clock-pin slew, the stricter antenna
deck, the scan shift simulation through every chain (and its run on a broken
chain, which fails as it must) and the four-state check. e214072 differs from
41b66ae, whose clean-clone run failed only the stricter antenna deck (one gate
of the east replacement store at 256.8 against 220), in one step of the top's
flow: after detailed routing the top puts a diode beside each store input and
routes those nets again (run record *Top: the project's own checks after
sign-off*, section Antennas at the stores' inputs). `signoff run --release` gave
SIGNOFF PASS on top-30 (30 checks, runs/release_psr_top.txt) and on lane-c5
(29 checks, runs/release_psr_lane.txt), whose layout lane-c6 repeats. The lane is
lane-c2's layout, rebuilt byte for byte (lane-c6's final DEF is lane-c5's). The
top's RTL was changed after the freeze, on the reports of top-8 and top-18: the
collector's lane choice, each lane buffer's head and the head's selects are now
registers, with the egress stream the same cycle for cycle (the bench gives the
same figures in every run, and assertions check each new register). The flow
changes that closed the top are in the run records *Top closure: the
collector's grant and head registers* and *Top: the project's own checks after
sign-off*.

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst), on the
commit given. Sign-off figures are on wires extracted from the final layout.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| lane setup, 117.5 MHz, slow corner | no negative slack | +0.013 ns (func, under the budget split), +17.96 ns (shift) | lane sign-off, clean-clone run of e214072 | met |
| lane hold, fast corner | no negative slack | +0.052 ns | lane sign-off, clean-clone run of e214072 | met |
| lane electrical, DRC, LVS, routing, antenna | Liberty limits, no marker | within, clean | lane sign-off, clean-clone run of e214072 | met |
| lane clock-pin slew, typical corner | at most 150 ps | 91.5 ps | lane sign-off, clean-clone run of e214072 | met |
| lane static IR drop | at most 1.5% | 0.17% at 76.37 mW | lane sign-off, clean-clone run of e214072 | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS | lane sign-off, clean-clone run of e214072 | met |
| lane cells | 32,000 (size check 1.5 times, buffers aside) | 35,034 logic cells (46,043 synthesized), 54,146 placed | lane sign-off, clean-clone run of e214072 | within the size bar |
| lane outline at the freeze | 52% at the floorplan | 1373.76 x 1285.20 um, 51.9% | lane-3, f631659 | met |
| strip outline | 5:1, gaps at most 40 um | 6560.64 x 1307.88 um (5.02:1), gaps 30.24 um | top floorplan, f631659 | met |
| throughput | at least 469.5 MB/s | 469.71 MB/s | top bench in the top sign-off, clean-clone run of e214072 | met |
| latency at 40-byte patterns | at most 160 cycles | 158 (worst run: resets, with a reset in mid-traffic), 144 (workload) | top bench in the top sign-off, clean-clone run of e214072 | met |
| bench | every run passes | every run at both levels, 19 named reset tests | both sign-offs, clean-clone run of e214072 | met |
| coverage | 90% of lines and branches | lane 100% and 99.08%, top 100% and 99.30% | both sign-offs, clean-clone run of e214072 | met |
| mutants | 85% of 30, 70% of 20 in control | lane 86.7% and 85%; top 86.7% and 90% | both sign-offs, clean-clone run of e214072 | met |
| top setup, slow corner | no negative slack | +0.117 ns (func), +6.90 ns (shift) | top sign-off, clean-clone run of e214072 | met |
| top hold | no negative slack | +0.045 ns (fast), +0.107 ns (typical), +0.186 ns (slow) | top sign-off, clean-clone run of e214072 | met |
| top DRC, LVS, routing, antenna, electrical | no marker, Liberty limits | 0 DRC markers, 0 router violations | top sign-off, clean-clone run of e214072 | met |
| top clock-pin slew, typical corner | at most 150 ps | 132.3 ps | top sign-off, clean-clone run of e214072 | met |
| top port-register skew | at most 0.5 ns from the mean | 0.320 ns | top sign-off, clean-clone run of e214072 | met |
| top static IR drop | at most 1.5% | 0.25% at 321 mW with the four lanes | top sign-off, clean-clone run of e214072 | met |
| top gate simulation, equivalence, RTL match, crossings | as `signoff help checks` | pass | top sign-off, clean-clone run of e214072 | met |
| top cells of its own | 24,000 (size check 1.5 times) | 14,770 logic cells (16,096 synthesized, lanes and stores counted as 6) | top sign-off, clean-clone run of e214072 | within the size bar |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | top sign-off, clean-clone run of e214072 | met |
| flat timing of top and four lanes | clean setup and hold, both corners and modes | PASS, 20 of 20 items: setup +0.064 ns (slow), hold +0.004 ns (fast, `ig_cr_tag[6]`) | `checks/run_all.sh`, clean-clone run of e214072 | met |
| lane port budgets per instance | each lane port within its budget | PASS, 508 of 508: the closest, lane 1's `fti_rp_data[55]`, takes 6.159 ns outside against 6.26 | `checks/run_all.sh`, clean-clone run of e214072 | met |
| top region utilization and floorplan figures after routing | at most 70% | PASS, 21 of 21 items: 69.2% of the region's rows | `checks/run_all.sh`, clean-clone run of e214072 | met |
| TopMetal2 spacing | own check | PASS, 2 of 2 items | `checks/run_all.sh`, clean-clone run of e214072 | met |
| DC current density | own check | PASS, 40 of 40 items | `checks/run_all.sh`, clean-clone run of e214072 | met |
| clock-pin slew, flat | own check | PASS, 6 of 6 items | `checks/run_all.sh`, clean-clone run of e214072 | met |
| stricter antenna deck | no gate over the ratio of 220 | PASS, 2 of 2 items: no gate over 220; one at 207.5 (over the kit's 200, under 220) inside the east store, 40.41 um from its pin edge; the lane has none over 200 | `checks/run_all.sh`, clean-clone run of e214072 | met |
| scan shift through every chain | own check | every chain of both levels passes; a chain broken on purpose fails as it must | `make scan-shift`, clean-clone run of e214072 | met |
| four-state check | no control output unknown after reset | pass | `tests/xcheck.sh`, clean-clone run of e214072 | met |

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
| lane | 16,000 | 35,034 | 46,043 | lane sign-off, clean-clone run of e214072 |
| top, own logic | 12,000 | 14,770 | 16,096 (5,036 registers) | top sign-off, clean-clone run of e214072 |
| strip | 76,000 | about 154,906 (4 x 35,034 + 14,770) | | |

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
the content of its inputs or the thread count changes. The Makefile pins one
thread count, 8, for every level and stage, because the placer and routers give
the same result only at the same count. The lane built at 8 threads gave a
final DEF and views byte for byte those of lane-c3 (built at 4), and its
sign-off passed (lane-d1 in the run table). `NUM_THREADS` (default 8) sets only
the sign-off runs' parallel jobs; in `make signoff` the lane's sign-off runs with
4 jobs beside the top's build.

## Open items

No item stands in `signoff/pending`: both sign-off runs and every one of the project's own checks pass in the clean-clone run of e214072. The open items are the checks that do not exist, the weaknesses found, and the history of the last misses.

- The stricter antenna deck (ratio 220) marked one gate in the clean-clone run of 41b66ae: 256.8 from Metal4 on, at the east replacement store's `A_ADDR[4]`, whose pin side gathered Metal3 and Metal4 before a Metal5 bridge joined its driver. It passes in the clean-clone run of e214072, whose top puts a diode beside each store input after detailed routing and routes those nets again. The rows beside the stores' pin edges are 85 to 91% full, so those diodes stand 70 to 190 um from their pins: the router decides where each joins its net, and only the stricter deck, not the flow, shows that the gate is protected. Two earlier forms of the fix failed (top-27: setup -0.361 ns after the diodes moved the cells by the stores' pins; top-28: 116 nets left open), see the run record *Top: the project's own checks after sign-off*.

- Flat timing, the lane port budgets and the region's utilization failed by small margins in the clean-clone run of 9a32a90 (hold -0.013 ns on 68 outputs, one port at 5.503 ns against 5.5, 70.2% of the rows). Three flow settings closed them (lane outputs held to 4.9 ns instead of 5.0, 0.2 ns of extra output hold instead of 0.1, the collector's head registers 0.5 ns late instead of 0.7), first in top-25 and then in the clean-clone runs of 41b66ae and e214072 (run record *Top: the project's own checks after sign-off*). The flat hold passes by 4 ps (3.9 ps in top-30), on `ig_cr_tag[6]`, which the extra output hold did not move.
- The top region starts at 49.9% of its rows at the floorplan, against 52% within 2 points: the outline was frozen with the RTL at 50.8%, and the collector changes after the freeze took cells out. The floorplan check of `make ci` lists this target as waived, with that reason (flow/psr_top/waivers.tcl).
- `signoff run --release` gave SIGNOFF PASS on top-30 (30 checks, runs/release_psr_top.txt), run beside the clean-clone run's own checks, and on lane-c5 (29 checks, runs/release_psr_lane.txt), the clean-clone run of 41b66ae; it was not run on lane-c6, whose final DEF is lane-c5's byte for byte. Earlier it passed on lane-c4 and top-24.
- One gate inside the east store reads 207.5 under the stricter antenna deck in top-30: over the kit's 200, under the 220 that may stand. It is 40.41 um from the store's pin edge, where top-26 failed; the diodes there stand far from their pins (see the first item).
- `.ci/run` passed on 36fb67c (972 s). It was not run again on e214072 or on this commit: its steps (benches, placement, early checks and floorplan checks) read none of the files that e214072 changed except the Makefile, whose changed rules (the GDS and abstract steps) it does not reach.
- The design has no capture mode, so the switch of `scan_en` between shifting and capture is not timed, and no test patterns were generated.
- The lane's timing views carry no derate (written with and without the lane constraints' 5% derates they are byte for byte the same), so the top derates the lane's arcs once. The top's setup and hold checks at the lane's inputs, which are the views' check arcs, are not derated at all, which leaves about 0.15 ns of a lane's inside input path underated in the top's own sign-off; the flat timing check times those paths derated through the lane.
- The leaf sizing runs before the far-sink split, so a leaf made `sg13g2_buf_4` for four registers can end up driving a split buffer far off: the flat clock-slew check's worst pin at the slow corner is such a leaf in lane 2's head-register tree, 323 ps against its 1,000 ps limit (top-30; 333 ps in top-26, 413 ps in top-24).
- The kit deck's TM2.bR rule found nothing on a fixture that breaks it, so the project's own TopMetal2 check measures without the deck's shielding.
- The platform's wire figures give Metal5 less than half the capacitance that extraction gives the routed top, so the top's long paths read better at the global route than once extracted; the top closes with setup margin in the flow's repairs instead.
- The collector's head gates are clocked 0.5 ns late on purpose (their enables follow `eg_ready`); the hold buffers that this brings sit on the paths into the head registers.
- Four of the top's 30 drawn mutants and two control mutants survive, and four of the lane's 30 and three of its control mutants; their reasons are in the run record *Mutants: the RTL as Yosys reads it*.
