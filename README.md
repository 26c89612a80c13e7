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

**Status: not signed off.** Both levels are built from committed files through clock trees,
routing, fill and GDS, and each has had a whole run of the sign-off command. The RTL is frozen
(specification, introduction). What is closed: at the partition, 24 of the sign-off command's checks
pass (its run ends SIGNOFF OPEN), among them bench, coverage, mutants, gate-level runs, equivalence, crossings, routing, DRC,
LVS, power and corners; setup at every corner; the project's scan shift and four-state checks.
What is open: at the partition, a 0.52% VSS drop against 0.5%, a 3.6 ps hold miss at one scan
input and 65 ps of port-register skew (all three from choices recorded in `runs/`); at the top,
setup (-242 ps) and hold (-67 ps at FF) with parasitics, 194 routing markers and one short at the
east partitions' edge and at the sensor's pins, clock slew on the framer's header registers, and
across both levels the flat timing (-239 ps setup, -68 ps hold), the 600 ps insertion cap (690 ps)
and the 100 ps skew limit (377 ps). Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

Partition figures are from the sign-off run of commit 854cb4d (`runs/capture_signoff.rst`), top
figures from the layout of commit 2db655f (`runs/top_signoff.rst`), bench and mutant figures from the runs named.

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1000 cycles (workload) | at least 495 | 500 | bench, run `test=workload` |
| bench runs on RTL | all pass | 10 of 10 | `signoff` bench, both levels |
| coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.7% | `signoff` coverage, both levels |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 26 / 19, partition 28 / 18 | `signoff` mutants, both levels |
| partition cells at synthesis | plan 23,500, ceiling 47,000 | 19,422 | partition sign-off run |
| top cells at synthesis | plan 16,000, ceiling 32,000 | 21,638 | top sign-off run |
| partition setup / hold, SS, routed | no negative slack | +29.7 / -3.6 ps (one scan input) | partition sign-off run |
| top setup / hold, routed | no negative slack | -242 ps (SS) / -67 ps (FF) | top sign-off run |
| flat setup / hold across both levels | no negative slack | -238.8 ps (SS) / -67.9 ps (FF) | `make flat-timing` |
| clock insertion, core / control | 600 / 715 ps | 690.4 / 494.3 ps at SS (partitions 434 to 549 ps) | `make clock-insertion` |
| skew across both levels | 100 ps | 376.7 ps core, 38.2 ps control (SS) | `make clock-insertion` |
| port-register skew, partition | 47 ps (5%) | 65 ps at SS | partition sign-off run |
| static IR drop, partition / top | 0.5% / 2.0% | 0.52% (VSS) / passes, without the partitions' own load | sign-off runs |
| IR drop at the sensor's pins | 1.5% | 0.42% VDD, 0.59% VSS | `make sensor-ir` |
| partition utilization, aspect | 53% start, about 1.3:1 | 53% start, 63.8% routed, 1.288 | partition sign-off run |
| channels between partitions | at most 12 um | 8.04 um | `make top-check` |
| SLVT share | at most 32% | partition 7.3% (2,149 of 29,443 cells, routed), top 9.3% (43,635 cells) | count on the routed database, `make top-check` |
| DRC, LVS | clean | partition clean; top 25 judged DRC markers and one short (VSS to a signal, M6) | sign-off runs |

Known weak points, found by the runs or by reasoning:
- The framer's header registers hang on tree buffers that the tree builder put into the east edge
  strip and the flow moved back, so they arrive up to 690 ps with 352 ps of slew. They cause the
  top's worst setup, hold and insertion figures.
- The top skips repair at global route (it stalled on those header registers), so hold at FF misses
  at 4,673 endpoints.
- Routing leaves markers where the east partitions' drop pins meet the edge strip and at the
  sensor's M5 pins under its blockage; the west partitions have none.
- The top's IR run carries no partition load (the sign-off command takes a hardened block's power
  from its own run only once that passes); the partition's 22.8 mW is now given in
  `signoff/dmc_top.toml` for the next run.
- The partition inserts 4,641 hold buffers (23% of its synthesized cells) and the top 8,670. The worst
  endpoints before repair were scan inputs and the ring macros' data inputs; the rest is not sorted
  by cause yet.
- `make signoff` and plain `make` have not run from a clean checkout in one go. Their steps were run
  one by one in the session recorded in `runs/`, and `make handoff` ran on that build.
- The write-back loop (review R7) is not read out term by term on the routed top, and the flow does
  not yet keep hold padding off the bank pins.
- The partition's source hold gates run two buffer levels ahead of its tree, which keeps the drop
  inputs' hold buffers off the outer edge but puts their registers 65 ps before the mean, more
  than the 47 ps allowed for port registers.
- Ties in the victim choice now rotate over the ways (review row D5), and the bench's `inserts` run
  holds sweep rounds and entry lifetimes to the specification's bound. The routed timing of the
  write-back loop with this change has not been run.
- The bench's `table` run reaches the sweep's rule that drops a write-back after a lookup wrote the
  same entry with send times found on the RTL, so they must be found again when the RTL's timing
  changes.
- Synthesis of the same RTL gave 19,425 and 19,433 cells in two runs, so a rebuild from scratch
  can differ slightly from the recorded layout.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It took 17 min 38 s on a 15-core development machine (commit 302bb23, with an empty HOME). It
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
partition's flow runs on 4 threads (`NUM_CORES`), the top's on 8 (`TOP_NUM_CORES`); its detailed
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
