# DOLORES-DMC

DOLORES-DMC is the drop-event mirror capture unit of a four-pipeline switch ASIC, in ASAP7 at
1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Each pipeline has a hardened capture partition
(`dmc_capture`, placed four times) that holds every accepted drop event in a 256-slot ring and
hashes it into a candidate. The top (`dmc_top`) looks candidates up in a four-bank suppression
table, rate-limits the passing events with sixteen token buckets, reads them back from their
ring, frames them as two-beat mirror packets and streams them out over AXI4-Stream. AXI4-Lite
reaches the configuration, the counters and the chip's thermal sensor, which sits in the top.

| partition, placed | top, placed (density map) |
|---|---|
| ![dmc_capture placed](doc/images/dmc_capture_placed.png) | ![dmc_top placed](doc/images/dmc_top_placed.png) |

**Status: not signed off.** Both levels are synthesized and placed at 941 ps with scan in; clock
trees, routing and GDS are the next stage. What is closed: the benches of both levels on the RTL
(lock, design, bench and mutant checks pass), placed setup at SS with ideal clocks at both levels, and the
floorplan and scan-chain checks. What is open: everything after placement
(hold, clock trees, routing, parasitics, power, IR drop, DRC, LVS, equivalence, gate-level runs),
coverage, and the project's flat-timing, insertion, sensor-IR, scan-shift and four-state scripts.
Every open item stands in `signoff/pending` with its reason.

## Targets and results

Figures from commits ab542c5 (layout) and e894381 (bench and mutants), by the runs named in the last column (records in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1000 cycles (workload) | at least 495 | 500 | bench, run `test=workload` |
| bench runs on RTL | all pass | 10 of 10 (6.7 s) | `signoff --only lock,design,bench`, both levels |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 26 / 19, partition 28 / 18 | `signoff --only mutants`, both levels |
| partition cells at synthesis | plan 23,500, ceiling 47,000 | 19,425 (CAND_DEPTH 32) | runs/capture_depth.rst |
| top cells at synthesis | plan 16,000, ceiling 32,000 | 21,638 | runs/top_place_interim.rst |
| partition setup at SS, placed, scan in | WNS no worse than -47 ps | +88.5 ps | runs/top_place.rst |
| top setup at SS, placed, scan in | WNS no worse than -47 ps | +0.9 ps after placement repair, -281.4 ps at global placement | runs/top_place.rst |
| write-back loop (design review, R7) | positive slack | +0.9 ps, ideal clocks | runs/top_place.rst |
| partition utilization, aspect | 53% start, about 1.3:1 | 53% start, 57.7% placed, 1.288 | runs/capture_scan_place.rst |
| channels between partitions | at most 12 um | 8.04 um | runs/top_place_interim.rst |
| SLVT share | at most 32% | 5.1% partition, 9.3% top | runs/capture_scan_place.rst, runs/top_place_interim.rst |
| clock insertion, skew | 600 ps (715 ps divided), 100 ps | not measured: no clock tree yet | |
| static IR drop | 2.5% per rail, 1.5% at the sensor | not measured: not routed yet | |
| setup and hold with parasitics, flat timing | no negative slack | not measured: not routed yet | |

Known weak points, found by the runs or by reasoning:
- The table's write-back loop meets the period by 0.9 ps with ideal clocks. The bank skew that
  its budget allows (about 15 ps) is not yet in, so the clock tree may push it negative.
- Under an insert-heavy load bank 0's sweep slows (review row D5), so entries of way 0 can
  expire later than their lifetime in rounds suggests. No fix is made yet.
- The sweep's rule that drops a write-back after a lookup wrote the same entry has no bench run
  that reaches it from the ports.
- At the top, paths from the partitions' views show more slack than a period, which is not
  explained yet.
- The partition is 17% under its planned cell count at the largest allowed queue depth, and the
  top 35% over its plan (within its ceiling).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It took 17 min 43 s on a 15-core development machine (commit e894381, with an empty HOME). It
runs the sign-off command's `lock`, `design`, `bench` and `mutants` checks at both levels, the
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
