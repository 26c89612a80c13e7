# DOLORES-DMC

DOLORES-DMC is the drop-event mirror capture unit of a four-pipeline switch ASIC, in ASAP7 at
1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Each pipeline has a hardened capture partition
(`dmc_capture`, placed four times) that holds every accepted drop event in a 256-slot ring and
hashes it into a candidate. The top (`dmc_top`) looks candidates up in a four-bank suppression
table, rate-limits the passing events with sixteen token buckets, reads them back from their
ring, frames them as two-beat mirror packets and streams them out over AXI4-Stream. AXI4-Lite
reaches the configuration, the counters and the chip's thermal sensor, which sits in the top.

| partition, routed | top, routed |
|---|---|
| ![dmc_capture routed](doc/images/dmc_capture_routed.png) | ![dmc_top routed](doc/images/dmc_top_routed.png) |

## Release 1.1 (in progress, not signed off)

Release 1.1 makes every event counter stop at 0xFFFF_FFFF instead of wrapping, and lets a full-strobe
write load it with the written value (interface specification, Registers). It covers the partition's ten
counters and the top's five. The change is made as a functional ECO on the routed databases of release
1.0, and it adds spare cells to both levels (specification, First functional ECO and Spare cells).
Release 1.0 stays the base: its sources, flow scripts and sign-off configurations are unchanged, and
`make signoff-base` rebuilds it and signs it off as before. `make signoff` now rebuilds 1.0, compares its
layouts with 1.0's release checksums (`eco/base_1.0.md5`), applies the ECO at both levels and signs off
the ECO'd levels (`signoff/dmc_capture_eco1.toml`, `signoff/dmc_top_eco1.toml`).

**Release 1.1 is not signed off, and no `make signoff` of it has been run.** Both levels' ECOs now
route clean with every other wire held. The partition's whole sign-off run passes every check but setup
(-81.4 ps at SS after its third repair round), slew (5 pins of 1.0's clock-gate scan enables, up to 0.336
ns), the equivalence check's five undecided CRC registers (a `tool:` row, proved by the project's own
check) and the record of a signed-off run, which it cannot have yet. The top misses setup by 606.1 ps at
SS after three repair rounds, and its goals (cells added, nets rerouted); its whole sign-off was not run.
Figures below are from the eighth try (`runs/eco1_layout.rst`: the partition's seventh-try database with
a third repair round by `make capture-eco1-post` at commit 7e81462; the top's `make top-eco1-route` at
b994664 and three repair rounds at d166351, e0dd1da and a4da0cd), unless another run is named.

| item | state | source |
|---|---|---|
| RTL, model and testbench patches (`eco/counters_*.patch`) | done; the counters run fails on 1.0's RTL (3 of 12 runs) and with either wrap fault | `runs/eco1_bench.rst` |
| independent reading of the RTL patch and the test | no RTL fault; two test gaps found and closed | `runs/eco1_bench.rst` |
| ECO levels' `lock`, `design`, `bench`, `coverage`, `mutants` | PASS at both levels (partition 29/30 and 19/20 mutants, top 27/30 and 19/20) | `runs/eco1_bench.rst` |
| ECO plan (`eco/eco_plan.py`) | partition 352 changed and 15 new registers, top 160 and 24 | `runs/eco1_layout.rst` |
| ECO apply and placement (`eco/eco_apply.tcl`) | no start cell moved; changed nets of 1.0 timed on estimates; buffers in front of new loads at the held drivers; a free site beside each new cell; 12 spare groups in the partition, 71 at the top | `runs/eco1_layout.rst` |
| partition route (`eco/eco_route.tcl`) | **clean**: 5,829 nets, 0 markers after 8 detailed passes (40.5 min, 8 threads), every other wire held; then two rounds of the repair stage, each routed clean (527 and 309 nets) | `runs/eco1_layout.rst`, seventh try |
| repair on the routed database (`eco/eco_post.tcl`) | each round repairs the ECO's own cells on the sign-off command's extraction, with a wire factor measured on the last route (`eco/eco_wire_factor.tcl`), the ECO's buffer chains collapsed, buffers on new nets over the slew limit (`eco/eco_slew_buffers.tcl`) and two setup passes; partition setup at SS -664.5, -315.9, -113.7 (seventh try), -81.4 ps (third round, 140 nets, 0 markers); moving failing cells to their nets was tried and lost (-368.3 ps), so it is off | `runs/eco1_layout.rst` |
| partition's whole sign-off run (`make capture-eco1-signoff`, third round) | SIGNOFF OPEN, 27 checks pass (frozen, goals with cells_added 3,926 of 4,100 and nets_rerouted 6,641 of 6,800, lvs, the DRC deck, routing, gatesim, rtl, mutants, faults, ir, clocks among them); **open: setup -81.4 ps at SS (29 endpoints, the read path into `cfg_rdata`; hold +2.3 ps), 5 pins over the slew limit (0.336 ns), equiv's 5 undecided CRC registers, record** | `runs/eco1_layout.rst` |
| project checks of the ECO'd partition | scan chains (5,115 flops, 8 chains), spares (12 groups, 120 cells, 10.15 um2, farthest point 32.6 um) with bad cases, linear-cone proof of the 5 CRC registers with bad cases, views (LEF equal to 1.0's): all pass, on the seventh try's second-round database and again on the third round's | `runs/eco1_layout.rst` |
| top route | **clean**: step 1 routed 2,819 nets to 0 markers in 7 passes (43.8 min, 8 threads) against the ECO'd partition's views; three repair rounds routed 1,754, 704 and 179 nets, each clean | `runs/eco1_layout.rst`, eighth try |
| top's repair rounds | **open**: setup at SS -954.5, -895.1, -618.1, -606.1 ps (65 endpoints, the counters' saturating incrementers); slew 1 pin (0.3227 ns); hold -0.4 ps at FF on `scan_in[16]`; frozen passes with its exceptions, routing passes; goals fail (3,205 cells added of 2,600, 4,124 nets rerouted of 2,900) | `runs/eco1_layout.rst` |
| placement of the new cones (`ECO_PLACE_SWEEPS`, now make's default) | step 1 with ten sweeps: new nets' half-perimeter -23%, routed clean in 5 passes (31.9 min), setup -254.3 ps at SS against -664.5 ps without them; at the top (apply only) half-perimeter -27%, -374.5 ps on estimates against -460.0 ps, 2,656 cells added against 3,035; no repair round run after it, and the build's databases were made without it | `runs/eco1_layout.rst`, eighth try |
| 1.0 rebuilt from a fresh clone (the ECO's start) | every DEF, netlist and LEF checksum of `eco/base_1.0.md5` matched (9151cbc, 3 h 27 min) | `runs/eco1_layout.rst` |
| top's sign-off, project scripts on ECO'd levels (flat timing, clock insertion, loop report, sensor drop, scan shift, four-state), release runs | not run | |
| continuous integration | `make ci` passes (17 min 51 s at c0133de, fresh clone, empty HOME; the commits after it change records and docs only; also 17 min 37 s at 23ee914) | `.ci/run` |

The picture shows the ECO'd partition with the ECO's added cells in green and the spare cells in yellow
(`eco/eco_image.tcl` as `make eco1-images` runs it, on the eighth try's database after the third repair round).

![dmc_capture after the ECO](doc/images/dmc_capture_eco1.png)

Release 1.0's status follows.

**Release 1.0 is signed off. Both levels pass and every project check passes in one `make
signoff` of the committed flow from an empty build (now `make signoff-base`).** The eighth routed run (`runs/closure_eighth_run.rst`)
ran `make signoff SIGNOFF_FLAGS=--record` in a fresh clone at commit 96c8929 with an empty build folder
(4 h 25 min): the partition gives SIGNOFF PASS (27 checks), the top SIGNOFF PASS (28 checks), and flat
timing, clock insertion, the loop report, the drop at the sensor, scan shift, the four-state run, the
floorplan checks and every bad case pass (`make signoff: every step passed`). The `--release` runs on
those layouts, with the locked limits and the recorded figures compared, give SIGNOFF PASS at both
levels (partition 29 checks, top 30). The run rebuilt the seventh run's layouts exactly, the top's
threshold-swap stage (`flow/scripts/eco_vt.tcl`, 17 cells) now inside the flow. `signoff/pending` has
no row of 1.0's levels (its rows are release 1.1's). The RTL is frozen (specification, introduction). The margins are thin, and the weak points below
are still open.

## Release 1.0

| item | state |
|---|---|
| commit built and signed off | 96c8929 (`make signoff` from an empty build, eighth routed run) |
| `dmc_capture` | SIGNOFF PASS (27 checks); `--release` SIGNOFF PASS (29 checks) |
| `dmc_top` | SIGNOFF PASS (28 checks); `--release` SIGNOFF PASS (30 checks) |
| project scripts | all pass, bad cases refused (`make signoff: every step passed`) |
| hand-off package | `make handoff` on that run's databases: handoff check PASS, 34 files read |
| continuous integration | `make ci` passes (17 min 20 s at 96c8929) |

Commits after 96c8929 leave 1.0's sources, flow scripts and sign-off configurations as they were. They
add release 1.1's files, rename 1.0's whole sign-off to `make signoff-base` and change CI (see below).

## Targets and results

Figures are from the eighth routed run (`runs/closure_eighth_run.rst`): `make signoff
SIGNOFF_FLAGS=--record` on an empty build at commit 96c8929, its sign-off runs and project scripts, and the
`--release` runs of both levels on its layouts. Bench and mutant figures are from the same sign-off runs.
The top's and the partition's DEF and netlist, and the partition's LEF, are the seventh run's to the
byte; that run's record (`runs/closure_seventh_run.rst`) has the stage-by-stage figures.

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1000 cycles (workload) | at least 495 | 500 | bench, run `test=workload` |
| sweep round, entry life under inserts | 11,703 cycles | at most 7,168 (every bank, every way) | bench, run `test=inserts` |
| bench runs on RTL | all pass | 15 of 15 items (top), 13 of 13 (partition) | `signoff` bench, both levels |
| coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.7% | `signoff` coverage, both levels |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 26 / 19 (86.7% / 95%), partition 28 / 18 (93.3% / 90%) | `signoff` mutants, both levels |
| partition cells at synthesis | plan 23,500, ceiling 47,000 | 19,430 logic and registers (19,433 with the ring macros) | partition sign-off |
| top cells at synthesis | plan 16,000, ceiling 32,000 | 21,450 | top sign-off |
| die area, partition / top | 12,970 / 102,400 um2 | 12,961 / 102,379 um2 | sign-off runs |
| partition sign-off | SIGNOFF PASS | PASS (27 checks; release run 29) | partition sign-off and release runs |
| top sign-off | SIGNOFF PASS | PASS (28 checks; release run 30) | top sign-off and release runs |
| partition setup / hold, routed | no negative slack | +24.3 ps (SS) / +5.2 ps (FF) | partition sign-off run |
| top setup / hold, routed | no negative slack | +22.1 ps (SS) / +5.0 ps (FF) | top sign-off run |
| flat setup / hold across both levels | no negative slack | +20.2 ps (SS) / +5.0 ps (FF); worst inside a partition +60.6 / +7.2 ps | `make flat-timing` |
| write-back loop, setup at SS | no negative slack | +22.1 ps | `make loop-report` |
| sensor interface, setup / hold | no negative slack | +1,081.0 ps (SS) / +50.8 ps (FF) | `make loop-report` |
| clock insertion, core / control | 600 / 715 ps | 512.2 / 473.1 ps at SS | `make clock-insertion` |
| skew across both levels | 100 ps | 80.4 ps core at SS (69.7 TT, 65.3 FF), 23.1 ps control | `make clock-insertion` |
| port-register skew, partition / top | 47 ps (5%) | 20.6 ps / 21.8 ps (core clock, worst corner) | sign-off runs |
| clock-pin slew at TT | 60 ps | partition 43.6 ps, top 47.0 ps | sign-off runs |
| slew and capacitance | Liberty and 320 ps | 0 pins over at both levels, partition input pins included | sign-off runs |
| static IR drop, partition / top | 0.5% / 2.0% | 0.48% / 1.66% with the partitions' load | sign-off runs |
| IR drop at the sensor's pins | 1.5% | 0.42% VDD, 0.61% VSS | `make sensor-ir` |
| partition utilization, aspect | 53% start, about 1.3:1 | 53% start, 62.4% routed, 1.288 | partition flow and sign-off |
| channels between partitions | at most 12 um | 8.04 um | `make top-check` |
| SLVT share | at most 32% | top 11.5% of 30,562 cells | `make top-check` |
| router markers, DRC, LVS | clean | 0 / pass / pass at both levels | sign-off runs |

Known weak points of release 1.0, each with the run that shows it:
- The routed ECO moves slack after it has judged it, because it routes every signal net again
  (routing only the touched nets stopped with DRT-1231 at both levels in the second run). Its own
  routing took 27.2 ps in the fourth run, 26.6 ps in the sixth and about 20 ps in the seventh. The
  eighth run rebuilt the seventh's layout to the byte, so its loss is the seventh's. The threshold-swap
  stage after the ECO judges on the final wires, but can only speed up cells that have a faster flavour.
- The top's flow SDC times `scan_out` by the scan clock, while sign-off's functional constraints give
  it the core clock's 470 ps budget. The flow's repair therefore never saw `scan_out[33]`, which missed
  by 13.0 ps in the seventh run's sign-off before the threshold-swap stage. That stage reads sign-off's
  constraints for this reason, but the earlier stages don't, and the eighth run used the same flow SDC.
- The partition view's slew tables end at 480 ps. On the sixth run's top, the top's timing with these
  views read the sixth run's failing path with 24 ps more slack than flat timing, at a 434 ps edge
  (seventh run record, changes before the run). The 320 ps pin limit bounds that error, and no pin is
  over it in the eighth run, but only flat timing measures what is left below the limit.
- Hold margins are thin in the eighth run's sign-off at FF, +5.0 ps at the top (the output FIFO macro's
  input, an estimate on the macro's typical-only view) and +5.2 ps in the partition.
- The top's clock balance carries a fixed offset (`DMC_CLOCK_BALANCE_OFFSET`, 40 ps), set from the
  37 ps measured once in the second run (run record "Clock trees", third pass). No later run measured
  the offset again. The eighth run's core skew, 80.4 ps of 100 at SS, was reached with it.
- 1.0 has no spare cells, so any later change to its logic needs new cells in the base layers.
  No stage of 1.0's flow places spares, and no run has counted them. Release 1.1 adds them.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It took 15 min 53 s on a 15-core development machine (commit 1f60dbf, with an empty HOME, beside an
8-thread routing run), and 17 min 20 s at 96c8929 before release 1.1's runs were added. It
runs the sign-off command's `lock`, `design` and `bench` checks of 1.0's configurations at both
levels, the four-state check, the partition's flow through placement with the floorplan and
scan-chain checks (each check of the project's own is also run on a bad input that it must
refuse), and the sign-off command's early checks of the constraints at both levels, the top's
against views of the placed partition. For release 1.1 it runs `lock`, `design`, `bench`, `mutants`
and `coverage` of the ECO configurations on the patched sources, `lock` and `bench` of 1.0's, and the bad
cases of the linear-cone proof.
`make signoff-base` builds both levels of 1.0 to GDS, runs the sign-off command on each and then every
check of the project's own. `make signoff` does the same for release 1.1 (see above). Plain `make` builds both
levels and collects their hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC)
in `build/handoff/`. Other targets:

| target | what it builds |
|---|---|
| `make capture-synth` | the partition's synthesis and cell count |
| `make capture-place`, `capture-detail` | the partition to global, then detailed placement, with scan |
| `make capture-check`, `capture-check-cases` | floorplan and scan targets of the placed partition, and the bad cases |
| `make capture-timing` | setup at SS after detailed placement |
| `make capture-final`, `capture-views` | the partition to GDS, then its abstract (LEF) and a timing view per corner |
| `make top-final`, `top-check`, `top-check-cases` | the top to GDS, and its floorplan check with the bad case |
| `make top-eco`, `top-eco-vt` | the routed ECO, and the threshold-swap stage after it, again on the top's final database |
| `make view-cases` | the join of the timing views' slew parts, on a good and a refused input |
| `make flat-timing`, `clock-insertion` | flat timing and clock insertion across both levels, in sta |
| `make scan-shift`, `four-state`, `sensor-ir` | scan shift through every chain, the four-state run, the drop at the sensor |
| `make capture-signoff`, `top-signoff` | the sign-off command's whole run of one level |
| `make eco-sources` | the patched sources of release 1.1 in `build/eco1/src` |
| `make capture-eco1`, `top-eco1` | the ECO of one level on 1.0's routed database (plan, apply and route, repair rounds on the routed database, final files) |
| `make capture-eco1-post`, `top-eco1-post` | the repair rounds alone (`ECO_POST_ROUNDS`, `ECO_POST_FIRST` to go on from earlier rounds) |
| `make capture-eco1-linear-cones`, `linear-cones-cases` | the parity-sum proof of the five CRC registers that the sign-off's equivalence check leaves undecided, and its bad cases |
| `make eco1-images` | the picture of the ECO'd partition |
| `make base-checksums` | 1.0's rebuilt layouts against its release checksums |
| `tb/run_bench.sh` | the bench outside the sign-off command |

The build goes to `build/` (a link to a cache folder on the development machines). The
flows of both levels run on 8 threads (`NUM_CORES`, `TOP_NUM_CORES`), so that a rebuild repeats; the top's detailed
route takes over an hour on 4.

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Python 3 and Icarus
Verilog. None of them is in this repository.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `views/` | thermal sensor LEF, Liberty and model; our model of `fakeram7_64x256` |
| `model/`, `tb/` | reference model and the top-level testbench |
| `constraints/` | SDC of both levels, by mode (`func`, `shift`) and for the flow |
| `flow/` | flow settings and Tcl hooks: floorplan, pins, macros, power grid, scan |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and run records |
