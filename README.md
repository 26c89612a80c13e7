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

**Status: not signed off.** The partition `dmc_capture` is signed off: its whole run of the
sign-off command gives `SIGNOFF PASS` (28 checks), and a rebuild from an empty build folder
(`make signoff` in a fresh clone, third routed run, `runs/closure_third_run.rst`) gave the same
layout figures and the same `SIGNOFF PASS`. The top `dmc_top` is not signed off: the table below is
from the second routed run (top `SIGNOFF OPEN`), and the third run, whose top was built from nothing
with a new clock tree (`runs/clock_trees.rst`, "Third pass") and ends with an ECO on the routed
database, had not finished its top sign-off when this was written. The RTL is frozen
(specification, introduction); the changes since are the victim's rotating tie order (design
review, D5) and simulation-only assertion timing. What is open stands in `signoff/pending` with its
figure and cause, from the second run.

## Targets and results

Figures are from the second routed run of both levels (`runs/closure_second_run.rst`): the
partition's sign-off run on its ECO database (commit db44c8c), the top's sign-off run of the layout of
commit 066767b with that partition, and the project's scripts on those layouts. Bench and mutant
figures are from the runs named.

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1000 cycles (workload) | at least 495 | 500 | bench, run `test=workload` |
| sweep round, entry life under inserts | 11,703 cycles | 7,168 / 7,168 (every bank, every way) | bench, run `test=inserts` |
| bench runs on RTL | all pass | 15 of 15 items (top), 13 of 13 (partition) | `signoff` bench, both levels |
| coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.7% | `signoff` coverage, both levels |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 26 / 19, partition 28 / 18 | `signoff` mutants, both levels |
| partition cells at synthesis | plan 23,500, ceiling 47,000 | 19,433 | partition synthesis |
| top cells at synthesis | plan 16,000, ceiling 32,000 | 21,460 | top synthesis |
| die area, partition / top | 12,970 / 102,400 um2 | 12,964 / 102,379 um2 | outlines |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | partition sign-off run |
| partition setup / hold, routed | no negative slack | +12.6 ps (SS) / +3.6 ps (FF) | partition sign-off run |
| top setup / hold, routed | no negative slack | -17.8 ps (SS, 8 endpoints) / -12.7 ps (FF, 6) | top sign-off run |
| flat setup / hold across both levels | no negative slack | -16.0 ps (SS) / -3.3 ps (FF, a partition scan hop) | `make flat-timing` |
| write-back loop, setup at SS | no negative slack | -9.2 ps (bank 0's clock 78 ps before bank 3's) | `make loop-report` |
| clock insertion, core / control | 600 / 715 ps | 521.4 / 469.8 ps at SS | `make clock-insertion` |
| skew across both levels | 100 ps | 189.3 ps core (106 ps without the FIFO macro), 20.8 ps control | `make clock-insertion` |
| port-register skew, partition / top | 47 ps (5%) | 20.0 ps / passes | sign-off runs |
| clock-pin slew at TT | 60 ps | partition 41.0 ps, top 100.95 ps (62 pins over) | sign-off runs |
| static IR drop, partition / top | 0.5% / 2.0% | 0.48% / passes with the partitions' load | sign-off runs |
| IR drop at the sensor's pins | 1.5% | 0.42% VDD, 0.61% VSS | `make sensor-ir` |
| partition utilization, aspect | 53% start, about 1.3:1 | 53% start, 62% routed, 1.288 | partition flow |
| channels between partitions | at most 12 um | 8.04 um | `make top-check` |
| SLVT share | at most 32% | top 11.4% of 30,218 cells | `make top-check` |
| hold cells, partition / top | (none) | 3,811 / 1,024 (7,745 / 8,670 before) | `flow/scripts/hold_census.tcl` |
| DRC, LVS | clean | partition clean; top DRC and LVS pass, one router marker | sign-off runs |

Known weak points, found by the runs or by reasoning:
- The top was balanced to the first partition run of this pass (internal latency 210.2 ps at SS);
  the final partition has 223.7 ps, so the top's registers sit 30 to 50 ps before the partitions'.
  The FIFO macro's clock stage, one level ahead, comes 83 ps before any other sink, and the four
  banks' stages differ by up to 78 ps, which costs the write-back loop its setup.
- The ECO stage (`flow/scripts/eco_repair.tcl`) routes the whole block again from a new global route,
  because routing only the touched nets stopped with DRT-1231 on untouched pins. It took about an hour
  for the partition; at the top (`make top-eco`) it has not yet run to its end and is not part of the
  build.
- The partition's macro clock stage beside `u_header_lo` still has the worst drop (0.48%); the
  change meant to put it under an M5 strap did not move it.
- `make signoff` from a clean checkout: the third run started on an empty build; its top was
  restarted three times on later commits of the top's flow, each time from nothing (see its record).
  Plain `make` has not run from a clean checkout.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It took 18 min 33 s on a 15-core development machine shared with a flow run (commit c0926e2, with an empty HOME). It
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
