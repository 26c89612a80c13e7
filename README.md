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

**Status: not signed off.** The partition `dmc_capture` is signed off: `make signoff` in a fresh
clone with an empty build folder (third routed run, `runs/closure_third_run.rst`) rebuilt it to the
same layout as the second run, and the sign-off command's whole run gives `SIGNOFF PASS` (28 checks).
The top `dmc_top` is not: in the same run its sign-off ends `SIGNOFF FAIL`. Three of the failed
checks (macros, routing, clocks) fail only on pending rows that no longer had a miss under them and
were removed after the run; `record` fails because the top's figures moved from the recorded second
run. What is still open is setup (-160.1 ps on 60 endpoints) and slew (53 pins), both from one fault
of the top's ECO stage: its session never barred the flow's `DONT_USE_CELLS`, so its slew repair
used HB1xp67 delay cells as wire repeaters. The fault is fixed in `flow/scripts/eco_repair.tcl`, but
the build has not run again with it (a second ECO with an earlier, partial fix made setup -186.3 ps). The shift
mode also misses hold by 6.0 ps on four AXI4-Lite input paths. The RTL is frozen (specification,
introduction); the changes since are the victim's rotating tie order (design review, D5) and
simulation-only assertion timing. Open items stand in `signoff/pending` with figure and cause.

## Targets and results

Figures are from the third routed run (`runs/closure_third_run.rst`): `make signoff` from an empty
build, the partition at commit 6f46e8c and the top at commit c0926e2 (flow files only; the
partition's flow is the same at both), and the project's scripts on those layouts. Bench and mutant
figures are from the same sign-off runs.

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1000 cycles (workload) | at least 495 | 500 | bench, run `test=workload` |
| sweep round, entry life under inserts | 11,703 cycles | 7,168 / 7,168 (every bank, every way) | bench, run `test=inserts` |
| bench runs on RTL | all pass | 15 of 15 items (top), all (partition) | `signoff` bench, both levels |
| coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.7% | `signoff` coverage, both levels |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 26 / 19 (86.7% / 95%), partition 28 / 18 (93.3% / 90%) | `signoff` mutants, both levels |
| partition cells at synthesis | plan 23,500, ceiling 47,000 | 19,430 logic and registers (19,433 with the ring macros) | partition sign-off |
| top cells at synthesis | plan 16,000, ceiling 32,000 | 21,450 | top sign-off |
| die area, partition / top | 12,970 / 102,400 um2 | 12,961 / 102,379 um2 | sign-off runs |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | partition sign-off run |
| top sign-off | SIGNOFF PASS | FAIL (open: slack, electrical; record; three stale pending rows) | top sign-off run |
| partition setup / hold, routed | no negative slack | +12.6 ps (SS) / +3.6 ps (FF) | partition sign-off run |
| top setup / hold, routed | no negative slack | -160.1 ps (SS, 60 endpoints) / -6.0 ps (FF, shift, 4); functional hold +2.2 ps | top sign-off run |
| flat setup / hold across both levels | no negative slack | -157.3 ps (SS) / +2.2 ps (FF) | `make flat-timing` |
| write-back loop, setup at SS | no negative slack | -24.8 ps (bank clocks now share all but their last stage) | `make loop-report` |
| clock insertion, core / control | 600 / 715 ps | 510.5 / 494.4 ps at SS | `make clock-insertion` |
| skew across both levels | 100 ps | 83.2 ps core at SS (71.3 TT, 66.2 FF), 21.4 ps control | `make clock-insertion` |
| port-register skew, partition / top | 47 ps (5%) | 20.0 ps / 35.1 ps | sign-off runs |
| clock-pin slew at TT | 60 ps | partition 41.0 ps, top 45.3 ps | sign-off runs |
| static IR drop, partition / top | 0.5% / 2.0% | 0.48% / 1.66% with the partitions' load | sign-off runs |
| IR drop at the sensor's pins | 1.5% | 0.42% VDD, 0.61% VSS | `make sensor-ir` |
| partition utilization, aspect | 53% start, about 1.3:1 | 53% start, 62% routed, 1.288 | partition flow |
| channels between partitions | at most 12 um | 8.04 um | `make top-check` |
| SLVT share | at most 32% | top 10.8% of 31,007 cells | `make top-check` |
| router markers, DRC, LVS | clean | 0 / pass / pass at both levels | sign-off runs |

Known weak points, found by the runs or by reasoning:
- The top's ECO fault above; the second ECO and the fix are recorded in `runs/closure_third_run.rst`.
- Release 1.0 is not made: the partition's `signoff run --release` passes (29 checks); the top's
  sign-off fails, so its release run was not made.
- The write-back loop's logic takes 883 ps from bank clock to bank pin at SS against a 941 ps period
  (-24.8 ps); the bank clock skew that cost it before is gone.
- The top's clock balance carries a measured offset (`DMC_CLOCK_BALANCE_OFFSET`, 40 ps) between the
  tree stage's estimate and the routed, flat result; it comes from one run and is not derived.
- The ECO stage routes the whole block again from a new global route (about an hour at either level),
  because routing only the touched nets stopped with DRT-1231 on untouched pins.
- The partition's macro clock stage beside `u_header_lo` still has its worst drop (0.48%); the change
  meant to put it under an M5 strap did not move it.
- The integration notes (`doc/integration.rst`) and the hand-off package still carry the second
  run's figures; `make handoff` has not run on the third run's databases.
- `make signoff`'s top was restarted three times on later commits of the top's flow while the
  partition ran (each time from an empty top folder); plain `make` has not run from a clean checkout.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It took 13 min 22 s on a 15-core development machine (commit 45caa05, with an empty HOME). It
runs the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks at both
levels, the four-state check, the partition's flow through placement with the floorplan and
scan-chain checks (each check of the project's own is also run on a bad input that it must
refuse), and the sign-off command's early checks of the constraints at both levels, the top's
against views of the placed partition. `make signoff` builds both levels to GDS, runs the
sign-off command on each and then every check of the project's own. Plain `make` builds both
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
| `make flat-timing`, `clock-insertion` | flat timing and clock insertion across both levels, in sta |
| `make scan-shift`, `four-state`, `sensor-ir` | scan shift through every chain, the four-state run, the drop at the sensor |
| `make capture-signoff`, `top-signoff` | the sign-off command's whole run of one level |
| `tb/run_bench.sh` | the bench outside the sign-off command |

The build goes to `build/` (a link to a cache folder on the development machines). The
flows of both levels run on 8 threads (`NUM_CORES`, `TOP_NUM_CORES`), so that a rebuild repeats; the top's detailed
route takes over an hour on 4.

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5 and Icarus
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
