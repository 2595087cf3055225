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

*Routed strip, metal layers (top-47 on lane-c20, the layout run of 0e4d2f3):
lanes 0 and 1, the top's region with its two replacement stores, lanes 2 and 3
(mirrored).*

**Status: the present design (the RTL of 6cfd49a, the bench of 0e4d2f3) gives SIGNOFF PASS at both levels in its layout run of 0e4d2f3 (lane-c20, top-47), with release runs PASS at both levels. One of the project's own checks fails one item: the top region holds 72.2% of its rows after routing, against the project's limit of 70%, because the collector's fix of design review case 3.10 takes one more word in each lane's buffer (`signoff/pending`). The design is therefore not signed off by the project's definition. The run was not one `make signoff` (below). No release has been cut; release 1.1 (11fbc7b) stays the current release.**
The RTL last changed in 6cfd49a; the commits since change the bench, the records and the documents. It mends design review case 3.10: with
the egress never stalled, runs of 1-byte words in every context filled a lane's
buffer in the collector past its `hold` level, and `hold` then stopped every
lane, so bytes left up to 167 cycles after their word (run record *Collector:
hold with the egress never stalled*). Each lane's buffer now holds 8 words,
`hold` rises only when a buffer would pass 7, and a lane's word is taken only at
an edge where the lane's gate is open. The bench's collector hold rounds fail on
7e437b6 (163 cycles) and pass now (156 cycles, no `hold`). Two earlier mends of
the collector are in the same RTL: a lane's two contexts take turns in its
buffer (design review case 3.9, run record *Collector: short words ahead of a
start word*), and each lane's output word carries its context in
`ot_offset[13]`. Against release 1.1 the design also mends design review cases
3.1 to 3.4 (run records *Ingress under hold, broadcast writes under reset,
inner-lane latency* and *Collector wait of 7 words*), each with a bench case
that fails on the RTL before its mend.

The layout run of 0e4d2f3 (lane-c20, top-47) was made in a fresh clone whose
build folder was empty: `make lane` at the lane inputs of 7e437b6, which are
the lane inputs of 0e4d2f3 (the collector's depth in the package leaves the
lane's netlist byte for byte the same), and `make top` at 642c838, whose stage
inputs are those of 0e4d2f3. `make lane-signoff RECORD=--record` then ran at
0e4d2f3 beside the top's build, and the top's steps of `make signoff` ran by
hand in its order, the release run beside the own checks
(`runs/make_signoff_0e4d2f3.txt`). It was not one `make signoff`.

- lane-c20: **SIGNOFF PASS, 28 checks** (the lock check run on its own in the
  repository: PASS), lane-c19's figures to the last digit (setup +0.044 ns at
  `u_back.g_line[0].u_line.assembly[40]`, hold +0.069 ns at the fast corner,
  bench latency 159 cycles and 469.61 MB/s); release run PASS, 29 checks.
- top-47: **SIGNOFF PASS, 29 checks** (`runs/signoff_psr_top_47.txt`; the lock
  check run on its own: PASS): setup +0.274 ns (slow corner, `eg_ready` to
  `u_collector.g_lane[3].u_buffer.direct`), hold +0.056 ns (fast corner),
  clock-pin slew 108.5 ps, port-register skew 0.232 ns, IR drop 0.16%; release
  run PASS, 30 checks.
- Own checks (`runs/own_checks_top47.txt`): flat timing 20 of 20 (setup +0.044 ns inside
  `u_lane2`, hold +0.025 ns at `eg_data[32]`), port budgets 508 of 508,
  TopMetal2 spacing, DC current density and the flat clock-pin slew pass; the
  floorplan check fails 1 of 88 items, the region's 72.2% after routing
  against 70%. The scan shift runs and the four-state check pass. The stricter antenna deck passed the lane's GDS (worst 208.3, inside the binary table SRAM) and had not ended on the top's GDS when this was written.

Every ECO of the layout is a stage of the flow (`flow/eco.tcl` with each level's
hook in `flow/psr_lane/eco.tcl` and `flow/psr_top/eco.tcl`) and runs in every
`make`; no separate ECO script or metal patch stands in the tree.

## Releases

| release | commit | levels | status |
|---|---|---|---|
| 1.0 | 7508cf0 | lane-c6, top-30 | signed off; carries the lane's counter fault (below) |
| 1.1 | 11fbc7b | lane-c12, top-37 | signed off in its release run (12-28); the current release; carries the faults of design review cases 3.1 to 3.3 |
| none | f518fb7 | lane-c15, top-41 | SIGNOFF PASS and release runs pass at both levels; the stricter antenna deck fails at three lane inputs; carries design review case 3.4; not one `make signoff` from an empty build folder |
| none | f3363a2 | lane-c16, top-42 | the present RTL, its first layout run (`make signoff` from an empty build folder): lane SIGNOFF PASS and release PASS; top SIGNOFF FAIL, setup -0.056 ns on one store read path |
| none | 14769e6 | lane-c17, top-43 | the top's flow clocks the stores ahead of their read data registers; its layout run: lane SIGNOFF PASS and release PASS; top stopped in its detailed route (the store diodes' reroute did not converge) |
| none | 1ec02ad | lane-c18, top-45 | the layout run (`make signoff RECORD=--record`) of the RTL of f3363a2, before the collector's turn rule: SIGNOFF PASS and release PASS at both levels, every own check passes; carries design review cases 3.9 and 3.10; no release cut |
| none | a96f4ec | lane-c19, top-46 | the collector's turn rule with 7-word buffers: SIGNOFF PASS and release PASS at both levels and every own check passes, the top's steps of `make signoff` run by hand; carries design review case 3.10; its build and reports were lost; no release cut |
| none | 0e4d2f3 | lane-c20, top-47 | the present design (the collector's 8-word buffers, design review case 3.10 mended): SIGNOFF PASS and release PASS at both levels; the own floorplan check fails on the region's utilization after routing (72.2% against 70%); not one `make signoff`; no release cut |

8a49cc0 (lane-c10, top-34) was signed off from a clean clone but not released:
its layout has shapes beyond the strip's north and south edges.

To build a release, check out its commit in a fresh clone and run `make signoff`
with an empty `build/` (2 h 40 min on 15 cores for 11fbc7b). The results are
those of the release's own run, because every stage gives the same result at the
pinned thread count.

Release 1.1 differs from release 1.0 in these points:

- The lane adds each cycle's overlap and late events to its counters at once
  (release 1.0 lost 64 events at a time under more than 63 cycles of double
  drops; egress was correct). The lane's GDS, netlist, SPEF and Liberty views
  change. The ECO of both levels buffers hold delay cells that miss setup or
  drive an SRAM pin and times setup against the lane's budget split.
- The top's clock tree gives each group of far clock sinks its own buffer, the
  ECO repeats its antenna repair until no net is over the rule, each round
  inside an incremental global route with the top's own flags, and the ECO
  holds each lane input within 0.1 ns of its port budget.
- The top's rows, straps and via stacks stop one row (3.78 um) inside the north
  and south edges, and the lanes stand at y = 3.78 um. Release 1.0 and 8a49cc0
  have shapes up to 0.63 um beyond both edges, in the GDS and in the abstract.
  The service channel's TopMetal2 pair is centred on its rows, and every
  TopMetal2 strap is 2 um higher.
- Every repair after the tree holds each lane input to its port budget, the top
  shares its tie cells, and it estimates its wires with figures fitted to
  extraction.
- The kit's constraints are resolved: one SDC per level, mode and corner with
  the port delays' reference written as numbers, read back in OpenSTA with the
  kit's files alone (`CONSTRAINTS.txt` in the kit). The kit now carries the
  strip's own abstract `psr_top.lef` and its Liberty views at three corners.

An integrator taking release 1.1 has to take every file of the kit again: the
lane's and the top's GDS, netlists and SPEF changed, the lane's LEF and Liberty
changed with its netlist, the pins of the strip stay where they were but the
lanes' places inside it moved, and the SDC files have new names
(`psr_lane_func_slow.sdc` and so on) in place of the project's own constraints.
`psr_top.lef` and `psr_top_*.lib` are new.

## Targets

Figures are from the runs named in [runs/README.rst](runs/README.rst), on the
commit given. Rows that name 11fbc7b are release 1.1's; every other row is the
present design's layout run of 0e4d2f3 (lane-c20, top-47) or its CI. Sign-off
figures are on wires extracted from the final layout.
"Release run" is the clean-clone run of 11fbc7b (lane-c12, top-37).

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| lane setup, 117.5 MHz, slow corner | no negative slack | +0.044 ns (func, `u_back.g_line[0].u_line.release_position[1]` to `assembly[40]`, under the budget split), +17.57 ns (shift) | lane sign-off, layout run of 0e4d2f3 (lane-c20) | met |
| lane setup, release 1.1 | no negative slack | +0.053 ns (func, under the budget split), +18.38 ns (shift) | lane sign-off, release run of 11fbc7b (lane-c12) | met |
| lane hold, fast corner | no negative slack | +0.069 ns (`u_back.binary_length[0]` to `u_registers.binary_lengths[52][3]`) | lane sign-off, layout run of 0e4d2f3 (lane-c20) | met |
| lane electrical, DRC, LVS, routing, antenna | Liberty limits, no marker | within (worst SRAM pin slew 0.420 ns against 0.595 at `u_binary.u_table.u_macro/A_BM[16]`), clean | lane sign-off, layout run of 0e4d2f3 (lane-c20) | met |
| lane clock-pin slew, typical corner | at most 150 ps | 78.6 ps | lane sign-off, layout run of 0e4d2f3 (lane-c20) | met |
| lane static IR drop | at most 1.5% | 0.19% at 78.54 mW | lane sign-off, layout run of 0e4d2f3 (lane-c20) | met |
| lane sign-off, present design | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and the lock check run on its own: PASS; release run PASS, 29 checks | lane sign-off, layout run of 0e4d2f3 (lane-c20) | met |
| lane sign-off, release 1.1 | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock included; record not applicable in a run that records) | lane sign-off, release run of 11fbc7b (lane-c12) | met |
| lane cells | 32,000 (size check 1.5 times, buffers aside) | 34,909 logic cells (45,891 synthesized) | lane sign-off, layout run of 0e4d2f3 (lane-c20) | within the size bar |
| lane outline at the freeze | 52% at the floorplan | 1373.76 x 1285.20 um, 51.9% | lane-3, f631659 | met |
| top region utilization at the floorplan | 52% within 2 points | 53.7% of the region's rows (483,474 um2 of cells) | `make check-top` in CI of 1f5d12a; `make top` of 642c838 | met |
| strip outline | 5:1, gaps at most 40 um | 6560.64 x 1307.88 um (5.02:1), gaps 30.24 um | top floorplan, f631659; die read again in the release run | met |
| strip shapes inside the die | every GDS layer and the abstract inside the outline (own floorplan check after routing) | every layer of the final GDS, lanes included, and every abstract obstruction inside the die (38 layer and 9 abstract items) | `checks/run_all.sh`, layout run of 0e4d2f3 | met |
| release runs in `make signoff` | `signoff run --release` passes at both levels | lane PASS (29 checks), top PASS (30 checks) | layout run of 0e4d2f3 | met |
| throughput | at least 469.5 MB/s | 469.61 MB/s | bench in lane and top sign-off, layout run of 0e4d2f3 | met |
| latency at 40-byte patterns | at most 160 cycles | 159 in the bench (workload run: lined-up rounds 158, short-word rounds 159, collector hold rounds 156 with no `hold`, credit-paced phase 154); collector hold rounds with seeds 1 to 20: 155 and 156; derived 160 for the budget's worst byte and for runs of up to five words of one context in a collector buffer, and no `hold` for the runs of design review case 3.10; not derived for longer runs or for case 3.11 | bench in lane and top sign-off, layout run of 0e4d2f3; seeds by hand on the RTL of 7eed530 | met in every run; not derived for every packet shape |
| bench | every run passes | every run, 23 named reset tests, the hold-edge cases, the credit-paced latency phase, the lined-up, short-word and collector hold rounds | lane and top sign-off, layout run of 0e4d2f3 | met |
| coverage | 90% of lines and branches | lane 100% and 99.09% (lane-c20); top 100% and 99.33% (top-47) | lane and top sign-off, layout run of 0e4d2f3 | met |
| mutants | 85% of 30, 70% of 20 in control | lane 96.7% and 90% (lane-c20); top 90% and 100% (top-47) | lane and top sign-off, layout run of 0e4d2f3 | met |
| top setup, slow corner | no negative slack | +0.274 ns (func, `eg_ready` to `u_collector.g_lane[3].u_buffer.direct`), +7.00 ns (shift) | top sign-off, layout run of 0e4d2f3 (top-47) | met |
| top hold | no negative slack | +0.056 ns (fast), +0.092 ns (typical), +0.150 ns (slow) | top sign-off, layout run of 0e4d2f3 (top-47) | met |
| top DRC, LVS, routing, antenna, electrical | no marker, Liberty limits | 0 DRC markers, 0 router violations, within the Liberty limits (worst SRAM pin slew 0.281 ns against 0.476 at the typical corner, west store `A_BM[4]`) | top sign-off, layout run of 0e4d2f3 (top-47) | met |
| top clock-pin slew, typical corner | at most 150 ps | 108.5 ps (a collector entry register of lane 3) | top sign-off, layout run of 0e4d2f3 (top-47) | met |
| top port-register skew | at most 0.5 ns from the mean | 0.232 ns | top sign-off, layout run of 0e4d2f3 (top-47) | met |
| top static IR drop | at most 1.5% | 0.16% (VDD), 0.11% (VSS) at 331.9 mW with the four lanes | top sign-off, layout run of 0e4d2f3 (top-47) | met |
| top gate simulation, equivalence, RTL match, crossings | as `signoff help checks` | pass | top sign-off, layout run of 0e4d2f3 (top-47) | met |
| top cells of its own | 24,000 (size check 1.5 times) | 17,208 logic cells (18,748 synthesized, lanes and stores counted as 6) | top sign-off, layout run of 0e4d2f3 (top-47) | within the size bar |
| top sign-off, present design | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and the lock check run on its own: PASS; release run PASS, 30 checks | top sign-off, layout run of 0e4d2f3 (top-47) | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (lock included; the record check is not applicable in a run that records) | top sign-off, release run of 11fbc7b (top-37) | met |
| flat timing of top and four lanes | clean setup and hold, both corners and modes | PASS, 20 of 20 items: setup +0.044 ns (slow, inside `u_lane2`), hold +0.025 ns (fast, `eg_data[32]`) | `checks/run_all.sh`, layout run of 0e4d2f3 | met |
| lane port budgets per instance | each lane port within its budget | PASS, 508 of 508: the closest, lane 2's `fto_fd_bytes[2]`, takes 5.254 ns outside against 5.5 | `checks/run_all.sh`, layout run of 0e4d2f3 | met |
| top region utilization and floorplan after routing | at most 70%; outline, pins and lane slots as planned | FAIL, 87 of 88 items: 72.2% of the region's rows (650,533 of 901,013 um2); outline, pins and lane slots pass | `checks/run_all.sh`, layout run of 0e4d2f3 | not met (`signoff/pending`) |
| TopMetal2 spacing | own check | PASS, 2 of 2 items | `checks/run_all.sh`, layout run of 0e4d2f3 | met |
| DC current density | own check | PASS, 40 of 40 items | `checks/run_all.sh`, layout run of 0e4d2f3 | met |
| clock-pin slew, flat | own check | PASS, 6 of 6 items: worst 266 ps against 1,000 ps at the slow corner, at the top's clock gate of its lane-side logic (`u_lane_gate`) | `checks/run_all.sh`, layout run of 0e4d2f3 | met |
| stricter antenna deck | no gate over the ratio of 220 | lane's GDS: no gate over 220 (worst 208.3, inside `u_binary.u_table.u_macro`); the top's GDS had not ended when this was written | `checks/run_all.sh`, layout run of 0e4d2f3 | open |
| scan shift through every chain | own check | every chain of both levels passes; a chain broken on purpose fails as it must (877 of 1,752 bits wrong) | `make scan-shift` and `make scan-shift-broken`, layout run of 0e4d2f3 | met |
| four-state check | no control output unknown after reset | pass | `tests/xcheck.sh`, layout run of 0e4d2f3 | met |

## Size

The plan gave 16,000 cells to a lane and 12,000 to the top's own logic, about
76,000 in all. The first synthesis (run record *First synthesis and
MAX_PATTERN_BYTES*) gave a lane about 32,400 logic cells and 6,357 flops,
because its two 64-byte rings with their record-write and release logic (about
2,700 cells each), the packet queues (1,245 cells a context), the register
unit's pattern lengths and counters (3,881 cells) and the feed buffers (2,427
cells) are larger than the plan's estimate. The counter fix after release 1.0 took
65 logic cells out of each lane. The top's collector holds four
8-word buffers of 114 bits (3,648 flops).
The size check of `signoff` allows 1.5 times the planned count that the limits
give (32,000 a lane, 24,000 for the top), buffers and ties aside.

| level | planned cells | logic cells (buffers and ties aside) | synthesized cells | run, commit |
|---|---|---|---|---|
| lane | 16,000 | 34,909 | 45,891 | lane sign-off, layout run of 0e4d2f3 (lane-c20) |
| top, own logic | 12,000 | 17,208 | 18,748 (5,211 registers) | top sign-off, layout run of 0e4d2f3 (top-47) |
| strip | 76,000 | about 156,844 (4 x 34,909 + 17,208) | | |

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
Python 3.11 or later (with numpy for `flow/psr_top/layer_rc_fit.py`, which fits the top's wire model and is not part of `make`). KLayout streams the GDS and runs the TopMetal2 spacing check
and the stricter antenna deck.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`,
and the kit's platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.

## Building

`build/` holds every generated file. Make it a link to a scratch folder if you
want the results to outlive the checkout.

| command | result |
|---|---|
| `make ci` | the test command (`bash .ci/run` installs what it needs and calls it): lock, design, bench, coverage and mutant checks of both levels beside both flows to placement, `signoff run --early` and the floorplan and scan check of each placed level |
| `make signoff` | every level from synthesis to GDS; `signoff run` and then `signoff run --release` on the lane beside the top's build; the hand-off kit; `signoff run` and then `signoff run --release` on the top; the project's own checks (`checks/run_all.sh`: flat timing, port budgets, floorplan figures, TopMetal2 spacing, DC current density, clock-pin slew, the stricter antenna deck); the scan shift simulation and its run on a broken chain; the four-state check (`tests/xcheck.sh`). `make signoff RECORD=--record` also renews runs/signoff.csv |
| `make lane`, `make top` | one level to GDS, with its LEF and Liberty at three corners |
| `make handoff` | the integration kit in `build/handoff/` (`flow/handoff.sh`): the lane's GDS, LEF, Liberty at three corners, netlist and SPEF at three corners; the top's merged GDS, abstract (`psr_top.lef`), Liberty at three corners, netlist and SPEF; one SDC per level, mode and corner with the port delays' reference resolved to numbers, each read back in OpenSTA with the kit's files alone (and two planted faults that must be rejected); the lane's port budgets with the port-budget check's figures; flat setup and hold reports of the top with four lanes at the slow and fast corners in both modes; a manifest with sizes and digests |
| `make lane-cts`, `lane-route`, `lane-eco`, ... | one stage of a level (see the Makefile) |
| `make early` | `signoff run --early` on both placed levels |
| `make scan-shift`, `make checks-negative` | the scan shift simulation; the own checks on planted faults |
| `make pictures` | the layout pictures in runs/ |
| `make vectors` | regenerates tests/cases/ from the reference model |

`bash .ci/run` passed on 1f5d12a in a fresh clone with an empty HOME (8 passed, 0 failed, 1,720 s, beside the layout run's sign-off), on 155be08 (857 s), on 724811c (567 s), and earlier on 35e158a and on 2ad3fbd in 558 s; in CI it passed on 11fbc7b (release 1.1) in 620 s, on 61c9b10 in 864 s and on 7508cf0 (release 1.0) in 1,003 s.

Each stage keeps its database under `build/<level>/` and runs again only when
the content of its inputs or the thread count changes. The Makefile pins one
thread count, 8, for every level and stage, because the placer and routers give
the same result only at the same count. The lane built at 8 threads gave a
final DEF and views byte for byte those of lane-c3 (built at 4), and its
sign-off passed (lane-d1 in the run table). `NUM_THREADS` (default 8) sets only
the sign-off runs' parallel jobs; in `make signoff` the lane's sign-off runs with
4 jobs beside the top's build.

## Open items

`signoff/pending` holds one row: the top region's utilization after routing (72.2% against 70%) in the layout run of 0e4d2f3. The other open items are the weaknesses found, the checks that do not exist, and the history of the last misses.

- No release has been cut from the layout run of 0e4d2f3, and the integration notes (`doc/integration.rst`) are still release 1.1's apart from the `hold` level: the lane's `ot_offset[13]` now carries the word's context, and the tables were not generated again from this run.
- The layout run of 0e4d2f3 was not one `make signoff` from an empty build folder: the lane was built in a checkout of 7e437b6 and its build folder copied in, the top was built at 642c838, and the top's steps of `make signoff` ran by hand, with the top's release run beside the own checks. A first sign-off of the top, started before the lane's had ended, failed its LVS item for want of a signed-off lane and was stopped.
- The top region's utilization after routing (72.2%, limit 70%) is not met. The fix of case 3.10 needs 7 words in a lane's buffer without `hold` and one word of headroom; buffers of 10 and 9 words did not place at all (run record *Collector: hold with the egress never stalled*). No area was recovered elsewhere in the region, and the limit was left as it stands.
- The stricter antenna deck is the only check that sees a lane's wiring behind its pins together with the top's. The top's flow puts diodes beside the gates that the lanes drive, at the lanes' outputs that reach the top, on the nets between neighbouring lanes and at the stores' inputs, but the router decides where each diode is joined, so a new route can put another gate over 220 with nothing in the flow to show it (run record *Top: antennas behind the lanes' outputs*). The lanes' inputs that the top drives have no diode of the top's; each has the lane's own diode beside its first gate.

- In lane-c15 the global route stage's hold repair put delay cells between three inputs' pins and the gates that carried their diodes, which the router then joined only through Metal5; at the top (top-41) the stricter antenna deck reads 260.3, 238.1 and 228.6 on them. The lane's flow now gives every input its diode again after that repair (lane-c16: 584 diodes taken off and placed again). The lane's ECO can still add a hold buffer at an input without moving its diode.
- Top-40 (c1a93c5) missed the slew limit at the east store's `A_WEN` (0.649 ns against 0.595) from a `sg13g2_nor2_2` with no larger size; the top's ECO now buffers such a pin (f518fb7), and top-41 passed.
- Top-42 (f3363a2) missed setup by 0.056 ns from the west store's `A_DOUT[19]` to `u_store.read_data[19]`: the tree builder had delayed the stores' own clock branch by ten buffers (1.13 ns), which clocked the SRAM 0.65 ns after that register, while the stores' inputs kept 1.48 ns of setup slack. From 14769e6 the top's flow takes those buffers off after the tree while the inputs' slack exceeds the read paths' by more than 0.25 ns (run record *Top: the replacement stores' clock*). In top-43 all ten came off and the global route stage ended at 0.000 ns setup (top-42: -0.072 ns). The step first ran inside the global route stage (dac9faf), where the incremental route's wire estimate broke on the removed buffers; it is not run there or in the ECO, so the ECO cannot move the stores' clock again. All ten came off because the read paths read -0.436 ns before the tree's repair, which leaves the stores' inputs less margin than a balance after repair would (estimated +0.55 ns once extracted, not measured).
- Top-43's detailed route routed the whole top clean (2,396 s), but the reroute of the 280 store diodes' nets, which the flow adds after the detailed route, stayed at 50 to 132 violations from its 5th to its 21st iteration (top-42: 0 after 7), on Metal5 between the blockages over the stores' straps. A hand run at another thread count put 31 of 36 violations on one net that crosses both stores, from a repeater west of the west store to the east store's `A_BM[40]`. The flow now places the stores' diodes at the end of the global route stage, so that one detailed route takes their nets (fdda255); in its trial, top-44, the detailed route converged to 0 violations. The stricter antenna deck, run by hand on top-44's strip, read 220.6 from Metal3 on at one gate 15.92 um west of lane 2 (`runs/own_checks_top44_antenna.txt`), where a clean-checkout run of af208f0 read 222 at `_20176_/B1` on lane 2's `fto_cf_rdata[6]`, over the 220 that may stand; the top now puts a diode at each lane output that reaches its cells, and top-45 passes the deck.
- The clock tree stage still repairs hold on placement estimates, which put the lane's gated branch 0.3 ns later against the input reference than the routed lane does; the lane's ECO takes the surplus delay cells back (205 of 265 in lane-c15), and 60 stay, where the hold slack would fall under the ECO's floor plus 0.10 ns or the path met the margin once a cell before it was swapped.
- In OpenROAD the port budgets' reference procedure picks a register 0.083 ns before the mean of the lane's registers at the slow corner (sign-off picks one at its mean), so the flow reads every input path of the lane about 0.08 ns better than sign-off; the lane's ECO adds that lag to its setup margin, the stages before it do not, and the cause was not traced. The top's ECO does not add it.
- The ECO's macro input repair skips the lanes' inputs at the top, whose slews reach 0.683 ns (`u_lane0/cf_addr[2]`) against the lanes' Liberty limits, which sign-off passes.
- The specification derives the collector wait for runs of up to five words of one context in a lane's buffer, and the fill of a lane's buffer for runs of 1-byte words such as those of design review case 3.10, where a buffer holds at most 7 words and `hold` stays low (*Rasalgethi-PSR specification*, Collector wait and Bursts into a lane buffer). Two cases are not derived and no run of the bench builds them: runs of six or more words of one context, and further short packets at once in both contexts of one lane (design review case 3.11, found by counting), which can pass 7 words in a buffer and raise `hold` with the egress never stalled. A bound for case 3.11 would take about 13 words a buffer, which the top's region has no room for: 8 words already take it past the limit of its utilization (below).
- A lane credit decided at the edge where `hold` rises shortens the loop by one edge (design review case 3.5), which would put one byte more ahead of a start word if `hold` can rise with the egress never stalled. It has no fix.
- The lane's global route stage no longer takes chained buffers out inside the incremental route, because `remove_buffers` there crashed OpenROAD (`GlobalRouter::removeNet`, run record *Ingress under hold, broadcast writes under reset, inner-lane latency*); placement and the clock tree stage still do.
- The bench's 12 runs took 84 to 101 s of simulation in the runs of this work, against the 40 s above which `signoff` notes that gate simulation and mutants slow down; the `short` run alone takes about 55 s, and the collector hold rounds add about 2 s to the workload run.

- Top-37 gives away margin against top-34, each target still met (run record *Top: the strip inside its outline*, section The release run of 11fbc7b). Setup: +0.015 ns at `u_store.read_data[33]` (+0.055 ns in top-34). The west store's pins face west and its read-data registers stand east of both stores, so each read path crosses both stores, from an SRAM clocked 0.49 ns after its capture register, and top-37's first repeater on that net is a `sg13g2_buf_2` about 130 um from the pin edge (0.240 ns; top-34's was a `sg13g2_buf_8`). The ECO found no setup miss at its 0.05 ns margin before its hold repair and reroute, and it repairs setup by sizing only. No fix was tried; placing those registers on the store's pin side is the next step. Flat hold: +0.007 ns at `eg_data[9]` (+0.013 ns at `ig_cr_tag[6]`): the flat run takes the ports' reference register among the lanes' registers too, here one in `u_lane2` clocked 0.062 ns after the top alone's reference, and the top's own sign-off holds the port by 0.068 ns. The clock-pin slew (124.5 ps against 109.6) and the IR drop (0.31% against 0.23%, at a clock delay buffer above the stores' north ends) were not traced further. Better: the closest lane budget (0.186 ns against 0.136), the region (69.0% against 69.3%) and the port-register skew (0.203 ns against 0.322).
- The top's ECO ends its incremental global route with two congested GCells that `-allow_congestion` lets through. In the release run OpenROAD wrote that congestion report, during the antenna round, to a file with an unreadable name in the checkout's root (not committed): the router keeps the report's name as a pointer into a string that the Tcl call frees. Since 2bb512f the ECO keeps the name in a global variable and gives it to the antenna rounds too; run again on a copy of the release run's build, the lane's and the top's ECO databases came out byte for byte those of the release run, the report landed in `reports/5_3_congestion.rpt`, and no other file was written. Release 1.1 (11fbc7b) does not carry this change.
- The wire model fitted to extraction improved the global route's estimate of the worst 100 setup endpoints (worst error 0.594 to 0.082 ns in top-36, spread 0.144 to 0.037 ns), but the setup margin up to the global route could not come down: at 0.27 ns top-35b missed setup by 0.086 ns after its ECO, so it stays at 0.4 ns.
- The release run of daf9364 (top-36) stopped in the ECO's first antenna round with `DRT-0352` (input route guides are congested): the ECO's incremental global route had ended with congestion, which `-allow_congestion` lets through, and `repair_antennas` rerouted its diodes' nets without that flag. At f4054ab each round runs inside an incremental global route with that flag; top-36e (by hand on top-36's routed database) and top-37 (the release run) ran their ECO to its end with it.

- Top-31 (the run of 4768230) failed the clock-pin slew at the typical corner by 2.87 ps, at a collector head register 775 um from the one buffer that the tree's far-sink split gave all the far sinks of its leaf. The split now gives each group of far sinks within 80 um of one another its own buffer (e2184e9); top-33 and top-34 read 109.6 ps at their worst pin. The ECO step tried in top-32 (a buffer beside each far register, reverted) broke an antenna rule through the ECO's single round of antenna repair, and the ECO now repeats that round until no net is over the rule (e2184e9; in top-34 one round mended two nets).
- Top-33 (e2184e9) then failed the project's port-budget check on one of 508 items: lane 1's `fti_rp_data[54]` took 6.360 ns outside against 6.26, through the west store's read-valid fan-out (eleven levels of `sg13g2_buf_2`, 2.64 ns) and nine wire repeaters to the lane (2.05 ns). The top's flow times a lane input only against the lane's view, so nothing held the path to its budget. The ECO now sets a limit on every lane input within 0.1 ns of its budget (8a49cc0), and top-34 reads 6.083 ns there. Since d53cb88 every repair after the tree holds the lane input budgets too; the ECO takes a lane's mean register arrival from its clock pin and the view's clock tree paths, which read this input 0.096 ns later than the flat check on top-33.
- Lane-c7 (efade61) failed its sign-off on setup, -0.094 ns from `rp_valid` into the busy flag, and on the slew at a class map SRAM's data pin, 0.626 ns against 0.595. Both pins were driven by hold delay cells that the global route's hold repair put far from their loads. The flow still closes the lane with the functional budgets and only the ECO reads the budget split, so a hold delay cell can again be placed on such a path before the ECO. Of the lane's 579 delay cells, 155 drive more than 60 um of wire.
- The stricter antenna deck (ratio 220) marked one gate in the clean-clone run of 41b66ae: 256.8 from Metal4 on, at the east replacement store's `A_ADDR[4]`. It passes since the top puts a diode beside each store input after detailed routing and routes those nets again. The rows beside the stores' pin edges are 85 to 91% full, so those diodes stand up to 200.7 um from their places beside the pins (top-34): the router decides where each joins its net, and only the stricter deck, not the flow, shows that the gate is protected. In lane-c12 (as in lane-c8 and lane-c10) one gate inside the class map SRAM reads 212.7 under this deck, over the kit's 200 and under the 220 that may stand (lane-c6 had none over 200). In top-34 one gate 6.81 um inside the west store's west edge read 200.7; in top-37 no gate of the top's own logic reads over 200 (nor in top-31).
- The flat hold passes by 0.007 ns on `eg_data[9]` in top-37 (0.013 ns on `ig_cr_tag[6]` in top-34, 0.009 ns in top-31, 4 ps in top-30), which the flow's extra output hold did not move. The three flow settings that closed flat timing, the lane port budgets and the region's utilization after the clean-clone run of 9a32a90 are in the run record *Top: the project's own checks after sign-off*.
- The top region started at 49.2% of its rows at the floorplan with the 7-word collector buffers of 7e437b6, and the floorplan check waived the target there. With 8-word buffers it starts at 53.7%, inside the window of 52% within 2 points, and no waiver stands.
- `signoff run --release` is a step of `make signoff` after each level's sign-off; it passed on lane-c12 (30 checks, runs/release_psr_lane.txt) and top-37 (31 checks, runs/release_psr_top.txt) in the release run of 11fbc7b, and earlier, run by hand, on top-34 (30) and lane-c10 (29).
- The design has no capture mode, so the switch of `scan_en` between shifting and capture is not timed, and no test patterns were generated.
- The lane's timing views carry no derate (written with and without the lane constraints' 5% derates they were byte for byte the same on lane-c3), so the top derates the lane's arcs once. The top's setup and hold checks at the lane's inputs, which are the views' check arcs, are not derated at all, which leaves about 0.15 ns of a lane's inside input path underated in the top's own sign-off; the flat timing check times those paths derated through the lane.
- The leaf sizing runs before the far-sink split, so a leaf made `sg13g2_buf_4` for four registers can end up driving a split buffer far off: the flat clock-slew check's worst pin at the slow corner was such a leaf in a head-register tree in top-34 (341 ps against its 1,000 ps limit, at `clkbuf_5_18__f_u_collector.g_lane[2].u_buffer.head_clk`; 325 ps in top-31, 323 ps in top-30). In top-37 the check's worst is the west store's clock pin, 194 ps against 595 ps; the leaves were not read again.
- The kit deck's TM2.bR rule found nothing on a fixture that breaks it, so the project's own TopMetal2 check measures without the deck's shielding.
- The lane still estimates its wires with the platform's figures, which give Metal5 less than half the capacitance that extraction gives; only the top has a fitted wire model.
- The collector's head gates are clocked 0.5 ns late on purpose (their enables follow `eg_ready`); the hold buffers that this brings sit on the paths into the head registers.
- Three of the top's 30 drawn mutants survive (7, 22 and 25; all 20 control mutants are caught; 7 is bit 3 of a buffer's pool count, which never reaches 8), and one of the lane's 30 and two of its control mutants (7, control 95 and 108). Each is argued from the RTL to be invisible at the ports under the specification; none of these arguments was proved with a formal tool. The reasons, and the checks written for the survivors of the clean-clone run of e214072, are in the run record *Mutants: the RTL as Yosys reads it*, section Third round.
- Release 1.0 (7508cf0) counted overlap and late matches through a 6-bit pending count in each lane, which lost 64 events at a time under more than 63 cycles of double drops (egress was correct). The late-rule case of the backlog run found it, and the lane now adds each cycle's events at once (run record *Lane: overlap events lost in long runs of double drops*).
- The bench does not check the kept counters where a span queue fills, because the replay cannot tell a full queue from a late record word. The late-rule case therefore uses lengths above `MAX_PATTERN_BYTES` and the length of 4 only; lengths of 2 and 3 are not in the runs.
- The bench's 12 runs took 26.2 s of simulation at the top in the clean-clone run of 8a49cc0, under the 40 s above which `signoff` notes that gate simulation and mutants slow down, and 46.2 s in the run of 4768230, when the top's sign-off ran beside other work; the time follows the machine's load.
