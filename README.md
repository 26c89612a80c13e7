# DOLORES-DMC

DOLORES-DMC is the drop-event mirror capture unit of a four-pipeline switch ASIC, in ASAP7 at
1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Each pipeline has a hardened capture partition
(`dmc_capture`, placed four times) that holds every accepted drop event in a 256-slot ring and
hashes it into a candidate. The top (`dmc_top`) looks candidates up in a four-bank suppression
table, rate-limits the passing events with sixteen token buckets, reads them back from their
ring, frames them as two-beat mirror packets and streams them out over AXI4-Stream. AXI4-Lite
reaches the configuration, the counters and the chip's thermal sensor, which sits in the top.

| partition, placed | top, placed (interim partition abstract) |
|---|---|
| ![dmc_capture placed](doc/images/dmc_capture_placed.png) | ![dmc_top placed](doc/images/dmc_top_placed.png) |

**Status: not signed off.** Both levels are synthesized and placed; clock trees, routing and GDS
are the next stage. Every open sign-off item stands in `signoff/pending` with its reason.

## Targets and results

Figures from commit TBD, by the runs named in the last column (records in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1000 cycles (workload) | at least 495 | 500 | bench, run `test=workload` |
| bench runs on RTL | all pass | 8 of 8 | `signoff --only lock,design,bench`, both levels |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | TBD | `signoff --only mutants` |
| partition cells at synthesis | plan 23,500, ceiling 47,000 | 19,425 (CAND_DEPTH 32) | runs/capture_depth.rst |
| top cells at synthesis | plan 16,000, ceiling 32,000 | 21,638 | runs/top_place_interim.rst |
| partition setup at SS, placed, scan in | WNS no worse than -47 ps | +63.9 ps | runs/capture_scan_place.rst |
| top setup at SS, placed | WNS no worse than -47 ps | TBD | TBD |
| write-back loop (design review, R7) | positive slack | TBD | TBD |
| partition utilization, aspect | 53% start, about 1.3:1 | 53% start, 57.7% placed, 1.288 | runs/capture_scan_place.rst |
| channels between partitions | at most 12 um | 8.04 um | top floorplan |
| SLVT share | at most 32% | 5.1% partition, 9.3% top | placement |
| clock insertion, skew | 600 ps (715 ps divided), 100 ps | not measured: no clock tree yet | |
| static IR drop | 2.5% per rail, 1.5% at the sensor | not measured: not routed yet | |
| setup and hold with parasitics, flat timing | no negative slack | not measured: not routed yet | |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's `lock`, `design` and `bench` checks at both levels, the
partition's flow through placement with the floorplan and scan-chain checks (each of which is
also run on a bad input that it must refuse), and the sign-off command's early checks of the
constraints at both levels. Other targets:

| target | what it builds |
|---|---|
| `make capture-synth` | the partition's synthesis and cell count |
| `make capture-place`, `capture-detail` | the partition to global, then detailed placement, with scan |
| `make capture-check`, `capture-check-cases` | floorplan and scan targets of the placed partition, and the bad cases |
| `make capture-timing` | setup at SS after detailed placement |
| `make capture-views` | the partition's abstract (LEF) and timing views |
| `make top-place-repair`, `top-timing`, `top-image` | the top through placement repair, its timing and pictures |
| `tb/run_bench.sh` | the bench outside the sign-off command |

The build goes to `build/` (a link to a cache folder on the development machines). Flow runs
use 4 threads (`NUM_CORES`).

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
