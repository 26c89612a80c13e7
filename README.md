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

**Status: not signed off.** The fourth routed run (`runs/closure_fourth_run.rst`) ran `make signoff`
in a fresh clone with an empty build folder, and neither level's sign-off passes. The partition
`dmc_capture` misses setup by 8.1 ps on three register-read paths, which its ECO's new routing of the
whole block took from +10.05 ps; it was signed off in the third run (28 checks) before the ECO's
session barred the flow's `DONT_USE_CELLS`. The top `dmc_top` misses setup by 6.7 ps on two framer
endpoints, has one M6 router short beside `u_capture0`, and its `equiv` and `rtl` checks read 1 and 18
registers as differing, whose cause was not found (the ECO's own changes were traced and change no
function; gate-level simulation passes). Everything else of the third run's misses is closed: the
ECO's delay-cell repeaters, the 53 slew pins, the shift-mode hold on the AXI4-Lite inputs and the
write-back loop (now +24.1 ps). After the run the partition's ECO took the top's ECO settings, which
on the same routed partition gave setup +24.3 ps and hold +5.2 ps (trial `peco`); the build has not
run with them. Release 1.0 is not made. The RTL is frozen (specification, introduction). Open items
stand in `signoff/pending` with figure and cause.

## Targets and results

Figures are from the fourth routed run (`runs/closure_fourth_run.rst`): `make signoff
SIGNOFF_FLAGS=--record` from an empty build at commits 08f916d to 8c4887e (the later commits change
only the ECO's settings, as the record says), and the project's scripts on those layouts. Bench and
mutant figures are from the same sign-off runs.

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
| partition sign-off | SIGNOFF PASS | FAIL (slack; 26 passed) | partition sign-off run |
| top sign-off | SIGNOFF PASS | FAIL (slack, equiv, rtl, routing, levels; 23 passed) | top sign-off run |
| partition setup / hold, routed | no negative slack | -8.1 ps (SS, 3 endpoints) / +2.2 ps (FF) | partition sign-off run |
| top setup / hold, routed | no negative slack | -6.7 ps (SS, 2 endpoints) / +4.6 ps (FF, both modes) | top sign-off run |
| flat setup / hold across both levels | no negative slack | -22.9 ps (SS, in `u_capture3`) / +3.5 ps (FF) | `make flat-timing` |
| write-back loop, setup at SS | no negative slack | +24.1 ps | `make loop-report` |
| clock insertion, core / control | 600 / 715 ps | 517.4 / 504.9 ps at SS | `make clock-insertion` |
| skew across both levels | 100 ps | 77.5 ps core at SS (67.8 TT, 66.2 FF), 27.7 ps control | `make clock-insertion` |
| port-register skew, partition / top | 47 ps (5%) | 21.3 ps / 30.5 ps | sign-off runs |
| clock-pin slew at TT | 60 ps | partition 41.6 ps, top 50.1 ps | sign-off runs |
| slew and capacitance | Liberty and 320 ps | 0 pins over at both levels | sign-off runs |
| static IR drop, partition / top | 0.5% / 2.0% | 0.48% / 1.66% with the partitions' load | sign-off runs |
| IR drop at the sensor's pins | 1.5% | 0.42% VDD, 0.61% VSS | `make sensor-ir` |
| partition utilization, aspect | 53% start, about 1.3:1 | 53% start, 62.4% routed, 1.288 | partition flow |
| channels between partitions | at most 12 um | 8.04 um | `make top-check` |
| SLVT share | at most 32% | top 11.1% of 30,777 cells | `make top-check` |
| router markers, DRC, LVS | clean | partition 0 / pass / pass; top 1 (M6 short) / pass / pass | sign-off runs |

Known weak points, found by the runs or by reasoning:
- The ECO on the routed database moves slack after it has judged it, because it routes every signal
  net again (routing only the touched nets stopped with DRT-1231). Along the session's own guides and
  with a setup margin the move was about 30 ps at the top; with a new global route it was up to 75 ps.
- The top's `equiv` and `rtl` misses have no found cause (see the run record); they appeared in the
  fourth run with the same synthesized netlist as the third, whose checks passed.
- The partition's ECO settings of the current commit (trial `peco`) have not run in a full build, and
  the top was balanced to the fourth run's partition.
- The top's clock balance carries a measured offset (`DMC_CLOCK_BALANCE_OFFSET`, 40 ps) from one run.
- The integration notes (`doc/integration.rst`) carry the second run's figures, except the list of
  what is not signed off; `make handoff` has not run on the fourth run's databases.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It took 16 min 47 s on a 15-core development machine (commit 9981a74, with an empty HOME). It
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
