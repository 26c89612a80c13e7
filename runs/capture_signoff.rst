Partition routed and signed off, first whole run
================================================

The partition was built by ``make capture-final`` from the placed database through the clock tree
(runs/clock_trees.rst), global and detailed routing, fill and GDS, on 4 threads, and then judged by
``signoff run signoff/dmc_capture.toml -j 8 --record`` (commit 4cf3449 for the configuration; the
layout is the same as that of commit 854cb4d).

=================== ============ ===========================================================
stage               time         result
=================== ============ ===========================================================
clock tree, repair  2 min 50 s   4,295 hold buffers, setup met, hold +9.05 ps with the 10 ps margin
global route        6 min 7 s    no overflow, 346 more hold buffers, slack +7.2 ps
detailed route      71 min       7,534 markers after the first pass, 0 after the last
final report, GDS   2 min 11 s   setup +26.9 ps at SS in the flow's own report
=================== ============ ===========================================================

Detailed routing was most of the run, as on other blocks of this size.

Sign-off
--------

The first whole run failed on items of its own that the pending list did not yet name: the
gate-level runs from random register values (seed 3 and all ones) stopped at time 0 on the
assertion of the table, which fired before any reset had been seen::

    fail synth/test=workload: fails from seed3, ones: %Error: dmc_suppress_table.sv:134:
    Assertion failed in dmc_tb.dut.u_table: 'assert' failed.

The three assertions of the RTL (table, ring, candidate queue) are now checked only once a reset
has been seen, outside synthesis, so the netlists do not change. The 17 register-bus inputs that
the partition does not read (address bits 1:0 and data bits 30:16) are listed with their reason.
The second run gave:

============== ========================================================================
result         checks
============== ========================================================================
pass (23)      lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
               crossings, size, placement, macros, grid, routing, power, drc, lvs,
               corners, parasitics, sdc, constrained, exceptions
open (4)       ir, slack, clocks, electrical
not applicable antenna (no rules in the kit), frozen, rebuilt, levels, goals, faults
============== ========================================================================

The open items, each with its row in ``signoff/pending``:

- ir: VSS drops 0.52% against 0.5% (3.65 mV), at the ring macros' clock stage at (54.3, 124.7) um,
  in the corner where the three macros stand. VDD passes.
- slack and electrical: hold misses by 3.6 ps at SS in both modes on ``scan_in[2]``, which meets the
  SI pin of its chain's first flop with no port buffer. Every other port has one.
- clocks: the port registers behind the source hold gates arrive 65 ps before the mean at SS and
  51 ps at TT, against 47 ps (5% of the period). That is the two-level lead of those gates, which
  keeps the drop inputs' hold buffers off the outer edge.

Figures of the run (``runs/signoff.csv``):

============================ ===========
figure                       value
============================ ===========
setup slack, SS / TT / FF    +29.7 / +154.8 / +218.6 ps
hold slack, SS / TT / FF     -3.6 / +4.5 / +3.7 ps
mean clock arrival, SS / FF  274.6 / 160.5 ps
clock skew                   100.0 ps
port-register skew           65.3 ps
clock-pin slew               33.6 ps
placed cells                 29,443
utilization                  63.8%
power (bench workload, TT)   22.8 mW (17.2 mW of it in the ring macros)
static drop                  0.52%
DRC                          0 judged markers (13,213 in rules that stock blocks break too)
============================ ===========

A third run, after the GDS had been merged again by a later 'finish' of the flow, ends SIGNOFF OPEN:
24 checks pass (record too) and the same four are open. ``make capture-views`` and the top's steps
now take the final database as it stands, so they no longer merge the partition's GDS again behind
its sign-off run.

The scan shift check (``scripts/scan_shift.py``) passes on the final netlist: 8 chains of 637 and
638 flops, 5,100 in all, and refuses the cut and inverted cases. Not run on the partition alone:
the flat timing and the clock insertion checks, which read both levels.
