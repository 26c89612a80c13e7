# DOLORES-DMC

DOLORES-DMC is the drop-event mirror capture unit of a four-pipeline switch ASIC, in ASAP7 at
1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Each pipeline has a hardened capture partition
(`dmc_capture`, placed four times) that holds every accepted drop event in a 256-slot ring and
hashes it into a candidate. The top (`dmc_top`) looks candidates up in a four-bank suppression
table, rate-limits the passing events with sixteen token buckets, reads them back from their
ring, frames them as two-beat mirror packets and streams them out over AXI4-Stream. AXI4-Lite
reaches the configuration, the counters and the chip's thermal sensor, which sits in the top.

Pictures of the signed-off layouts below (`make images` on the final databases of both levels):

| partition, routed | top, routed |
|---|---|
| ![dmc_capture routed](doc/images/dmc_capture_routed.png) | ![dmc_top routed](doc/images/dmc_top_routed.png) |

## Current design

The RTL at the head of `main` is release 1.0's with these changes, built as a new run of both levels:

- Every event counter stops at 0xFFFF_FFFF and a full-strobe write loads it (interface specification,
  Registers). This is the change that release 1.1 made as an ECO on 1.0's databases; it is now in `rtl/`,
  `model/` and `tb/` directly.
- A second enable of the sensor controller starts a conversion at once, or as soon as a running one ends
  (specification, Sensor controller).
- The sensor controller takes a code only while a conversion that it started is running, so the code of a
  conversion that the sensor powers up in, or that a reset cuts, is dropped (specification, Resets).
- The output stage writes the staging buffer's head into the macro only when a beat arrives into a full
  staging buffer (specification, Output stage), so grants resume 64 or 65 cycles after a long stall.
- During the unit reset the control clock reaches the core rate only after `ctrl_reset_n` has fallen,
  `ctrl_clken` is low, so no receiver samples the ports at a core-rate edge, and the sensor's clock passes a
  gate of its own that is closed (interface specification, Resets at the ports).

The flow changed with it: the partition's outline is fixed at release 1.0's 100.326 x 129.224 um, the
top's scan reorder removes hop buffers through the resizer before any chain changes; after the partition's
routed ECO a clock-pin stage moves a register clock pin left on an upper-level tree net to a nearby leaf
(`flow/scripts/eco_clock_pins.tcl`, bad case `make clock-pins-cases`), and a hold stage swaps cells on
hold misses to a slower flavour in place (`flow/scripts/eco_hold_vt.tcl`, bad cases `make hold-vt-cases`);
the top's setup stage first swaps drivers of clock pins over their slew limit to a faster flavour and puts
a buffer that feeds such a gate alone in the R flavour (`flow/scripts/eco_vt.tcl`, bad case `make
vt-clock-slew-cases`), and the partition's hold stage follows it at the top.

**Both levels are signed off on databases that `make` built from an empty build folder.** `make signoff
SIGNOFF_FLAGS=--record` on them ran every step (8 threads, 18:47 to 20:16 UTC); the partition's sign-off
passed (SIGNOFF PASS, 28 checks), and every project script passed with every bad case refused. The top's
run failed only because two rows of `signoff/pending` no longer had anything failing under them
(`dmc_top:electrical`, `dmc_top:record`, which the build from an empty folder at 908e32b had failed); with
those rows removed, the top's sign-off run again on the same database gave SIGNOFF PASS (30 checks).
`signoff lock` from the project's workspace: LOCK PASS (the runs above, outside it, list `lock` as not
applicable). Record: `runs/empty_build_run.rst`.

The build: the partition, and the top to its `finish` stage, from an empty folder at 908e32b, whose flow
files equal aff31c6's but for the ECO's new slew-margin setting, which the partition leaves at its old
value; the top's `finish` again, then its routed ECO and swap stages, at aff31c6. A second build from an
empty folder gave a byte-identical partition database and timing views, and the same top DEF, netlist
and SPEF (record, section "Second build").
From aff31c6 the top's routed ECO repairs slew with the level's 20% margin (`DMC_ECO_SLEW_MARGIN`): at
10% it had left `_25632_/A2` at 283.7 ps, and its reroute of every signal net took the pin to 324.8 ps
at SS, over the 320 ps limit, in the build from an empty folder at 908e32b.

`signoff/pending`'s rows are release 1.1's ECO's.

| item | state | source |
|---|---|---|
| testbench, all 12 runs of the top and the partition's | pass on the head's RTL; the new checks fail on the RTL before e179f7c and 81967de, and the `lines` run fails on the RTL without `line_reason`'s reset | `tb/run_bench.sh`, `runs/defects_run.rst`, `runs/mutants.rst` |
| CI (`make ci`) | passed at b41f245 in 17 min 4 s, and at 14d4263 in 22 min 57 s beside a build and a sign-off run (fresh clone, empty HOME) | `.ci/run` |
| partition sign-off | **SIGNOFF PASS** (28 checks), setup +8.9 ps at SS, hold +3.5 ps at FF, die 12,965 um2 | `make signoff` at aff31c6 on the build above |
| top sign-off | **SIGNOFF PASS** (30 checks), setup +20.4 ps at SS, hold +3.8 ps at FF, die 102,379 um2 | the top's run after that `make signoff`, same database |
| project scripts and their bad cases | all pass, every bad case refused: top-check, vt-share, flat-timing, clock-insertion, loop-report, reset-timing, sensor-ir, scan-shift, four-state, capture-check, hold-vt-cases, clock-pins-cases, vt-clock-slew-cases | `make signoff` at aff31c6 |
| `--release` runs of both levels | not run on this build. They passed on the databases built by stages (partition at 06de1ad, 30 checks; top at e26b059, 31 checks), whose top is not this one | `runs/defects_second_run.rst` |
| hand-off package (`make handoff`) | handoff check PASS on this build, 34 files read; partition budgets written (8 of 112 setup budgets over the specification's share) | `runs/empty_build_run.rst`; integration notes |

Known weak points of the head, besides the open items:
- No bench case drives a start that software causes within 32 control cycles of a release while a
  conversion from before the reset still runs (the sensor ignores that start and its older code is taken,
  as the specification says in Resets).
- The hold stage can only slow cells that have a slower flavour; its swap of the last flop of scan chain 0
  took 42 ps of `scan_out[0]`'s 145 ps of slack in the partition.
- Margins are thin: the partition's worst clock-pin slew at TT 59.8 ps of 60; flat setup inside
  `u_capture1` +8.5 ps, 0.4 ps under the partition's own figure; flat hold +3.8 ps at the output FIFO
  macro's input, on the macro's typical-only view.
- The routed ECO routes every signal net again (the top's destroyed the wires of 28,278 nets), so it moves
  slack and slew after judging them; the threshold-swap and hold stages after it judge on the final wires,
  but can only change cells that have another flavour, and no stage after the reroute repairs data-pin
  slew. The top's 20% slew margin covers the growth seen on `return_data[44]` (5.3 fF, 41 ps); it is
  not a bound.
- The top's flow SDC times `scan_out` by the scan clock, while sign-off's functional constraints give it
  the core clock's 470 ps budget; only the threshold-swap stage reads sign-off's constraints
  (`scan_out[33]` +21.6 ps at SS in the sign-off run).
- The partition view's slew tables end at 480 ps; the 320 ps pin limit bounds the error, and only flat
  timing measures what is left below it.
- The top's clock balance carries a fixed offset (`DMC_CLOCK_BALANCE_OFFSET`, 40 ps), set from the 37 ps
  measured once in release 1.0's second run (`runs/clock_trees.rst`, third pass) and not measured again.
- No stage places spare cells, so a later change of logic needs new cells in the base layers.

Release 1.1's counter ECO (`eco/`, `signoff/*_eco1.toml`, `runs/eco1_layout.rst`) runs at commit f6605ce.
Its scripts and patches stay in the tree, outside the build and CI, since the new run of both levels no
longer needs them.

## Targets and results

Figures of the head's layouts, from `make signoff SIGNOFF_FLAGS=--record` at aff31c6 on the build from an
empty folder (the sign-off runs of both levels and the project scripts of that one command), and the top's
sign-off run after it on the same database (`runs/empty_build_run.rst`).

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1000 cycles (workload) | at least 495 | 500 | bench, run `test=workload` |
| sweep round, entry life under inserts | 11,703 cycles | at most 7,168 (every bank, every way) | bench, run `test=inserts` |
| bench runs on RTL | all pass | 16 of 16 items (top), 14 of 14 (partition) | `signoff` bench, both levels |
| coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.7% | `signoff` coverage, both levels |
| mutants caught, all modules / control | 85% / 70% | top 27 of 30 / 19 of 20 (90% / 95%), partition 29 of 30 / 19 of 20 (96.7% / 95%) | `signoff` mutants, both levels |
| partition cells at synthesis | plan 23,500, ceiling 47,000 | 18,661 (buffers and ties aside; 20,309 in all) | partition sign-off |
| top cells at synthesis | plan 16,000, ceiling 32,000 | 20,336 (buffers and ties aside; 22,249 in all) | top sign-off |
| die area, partition / top | 12,970 / 102,400 um2 | 12,965 / 102,379 um2 | sign-off runs |
| partition setup / hold, routed | no negative slack | +8.9 ps (SS) / +3.5 ps (FF) | partition sign-off |
| top setup / hold, routed | no negative slack | +20.4 ps (SS) / +3.8 ps (FF) | top sign-off |
| flat setup / hold across both levels | no negative slack | +8.5 ps (SS, inside `u_capture1`) / +3.8 ps (FF); inside a partition hold +3.9 ps | `make flat-timing` |
| write-back loop, setup at SS | no negative slack | +26.1 ps | `make loop-report` |
| sensor interface, setup / hold | no negative slack | +1,106.7 ps (SS) / +39.1 ps (FF) | `make loop-report` |
| ports and sensor clock during the unit reset | timed, no negative slack | `ctrl_clken` held low, sensor clock stopped, SS and FF | `make reset-timing` |
| clock insertion, core / control | 600 / 715 ps | 511.4 / 496.2 ps at SS, latest sink | `make clock-insertion` |
| skew across both levels | 100 ps | 83.9 ps at SS (83.1 FF, 78.1 TT); core alone 83.9, control 58.1 at SS | `make clock-insertion` |
| port-register skew, partition / top | 47 ps (5%) | 24.3 ps / 15.9 ps core, 20.4 ps control (SS) | sign-off runs |
| clock-pin slew at TT | 60 ps | partition 59.8 ps, top 52.9 ps | sign-off runs |
| slew and capacitance | Liberty and 320 ps | 0 pins over at both levels; the sensor's clock pin 25.4 ps of 30 at SS; worst data pin of the partition 278.5 ps | sign-off runs |
| static IR drop, partition / top | 0.5% / 2.0% | 0.47% / 1.67% with the partitions' load (23.02 mW each) | sign-off runs |
| IR drop at the sensor's pins | 1.5% | 0.42% VDD, 0.61% VSS | `make sensor-ir` |
| partition utilization, aspect | 53% start, about 1.3:1 | 58.5% at global placement, 63.1% routed, 1.288 | `make capture-check`, partition sign-off |
| channels between partitions | at most 12 um | 8.04 um | `make top-check` |
| SLVT share | at most 32% | partition 9.9% of 26,301 cells, top 11.7% of 31,464, unit 10.3% of 136,668 | `make vt-share` |
| scan shift | every chain | partition 8 chains, 5,115 stages; top 36 chains, 5,563 stages | `make scan-shift` |
| router markers, DRC, LVS | clean | 0 / pass / pass at both levels | sign-off runs |

## Release 1.0

| item | state |
|---|---|
| commit built and signed off | 96c8929 (`make signoff` from an empty build, eighth routed run) |
| `dmc_capture` | SIGNOFF PASS (27 checks); `--release` SIGNOFF PASS (29 checks) |
| `dmc_top` | SIGNOFF PASS (28 checks); `--release` SIGNOFF PASS (30 checks) |
| project scripts | all pass, bad cases refused (`make signoff: every step passed`) |
| hand-off package | `make handoff` on that run's databases: handoff check PASS, 34 files read |
| continuous integration | `make ci` passes (17 min 20 s at 96c8929) |

1.0 is rebuilt by `make signoff` at tag v1.0 (96c8929); its figures and weak points are in its record
(`runs/closure_eighth_run.rst`). The head's RTL differs from it as above.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It took 17 min 4 s on a 15-core development machine at commit b41f245 (fresh clone, empty HOME). It runs
the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks of both levels, the
four-state check and its bad cases, the partition's flow through placement with the floorplan and
scan-chain checks (each check of the project's own is also run on a bad input that it must refuse), and
the sign-off command's early checks of the constraints at both levels, the top's against views of the
placed partition. It routes neither level, so no output of it can show a miss of a routed layout, such as
a pin over the slew limit after the top's routed ECO, or a routed figure that differs from
`runs/signoff.csv`: the partition takes about 2 h to its views and the top about 3 h more on 8 threads,
beyond CI's time. Those show only in `make signoff` from an empty build.
`make signoff` builds both levels to GDS from an empty build, runs the sign-off command on each and then
every check of the project's own with its bad cases. Plain `make` builds both levels and collects their
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC) in `build/handoff/`. Other targets:

| target | what it builds |
|---|---|
| `make capture-synth` | the partition's synthesis and cell count |
| `make capture-place`, `capture-detail` | the partition to global, then detailed placement, with scan |
| `make capture-check`, `capture-check-cases` | floorplan and scan targets of the placed partition, and the bad cases |
| `make capture-timing` | setup at SS after detailed placement |
| `make capture-final`, `capture-views` | the partition to GDS (with the routed ECO and the hold stage), then its abstract (LEF) and a timing view per corner |
| `make capture-eco-hold`, `hold-vt-cases` | the hold stage alone on the partition's final database as it stands, and its bad cases |
| `make top-final`, `top-check`, `top-check-cases` | the top to GDS, and its floorplan check with the bad case |
| `make top-eco`, `top-eco-vt` | the routed ECO, and the threshold-swap stage after it, again on the top's final database |
| `make view-cases` | the join of the timing views' slew parts, on a good and a refused input |
| `make flat-timing`, `clock-insertion` | flat timing and clock insertion across both levels, in sta |
| `make loop-report`, `vt-share` | the write-back loop and the sensor's interface in flat timing, and the SLVT share of both final databases and of the whole unit; `loop-report-cases` and `vt-share-cases` are their bad cases |
| `make reset-timing`, `reset-timing-cases` | the ports and the sensor's clock with the unit reset held (`constraints/dmc_top_reset.sdc`), and its bad case |
| `make scan-shift`, `four-state`, `sensor-ir` | scan shift through every chain, the four-state run, the drop at the sensor |
| `make capture-signoff`, `top-signoff` | the sign-off command's whole run of one level |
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
| `constraints/` | SDC of both levels, by mode (`func`, `shift`), for the flow, and the top's reset mode |
| `flow/` | flow settings and Tcl hooks: floorplan, pins, macros, power grid, scan |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and run records |
