Top routed, first whole sign-off run and flat timing
====================================================

The top was built by ``make top-final`` (the layout of commit 2db655f) from synthesis, against the routed partition's views, on
8 threads from detailed routing on (its earlier stages ran on 4). Its tree stage is described in
runs/clock_trees.rst. Repair at global route was switched off for this run, after one attempt
spent over 20 minutes on hold endpoints of the framer's header registers without moving the worst
(-37.7 ps).

=================== ============ ===========================================================
stage               time         result
=================== ============ ===========================================================
clock tree, repair  4 min 27 s   8,670 hold buffers; setup -49.7 ps, TNS -200 ps; hold -3.2 ps
global route        5 min 53 s   no overflow after 10 extra iterations, no repair
detailed route      100 min      11,896 markers after the first pass, 194 after the 64th
final report, GDS   3 min 28 s   GDS merged with the partition's GDS; the sensor is a black box
=================== ============ ===========================================================

The balance stage measured the partitions' registers at 517.6 ps and the top's at 507.8 ps at SS,
so it added no pad stage. The control registers came 34.7 ps after the core ones.

Detailed routing left 194 markers in two places, which iterations 20 to 64 did not reduce:

- along the east die edge, metal spacing on M4 and M6 between the partitions' drop pins
  (``u_capture2`` and ``u_capture3``, turned MY and R180) and the wires and VSS straps that reach
  them. The west partitions, turned R0 and MX, have none;
- around the sensor, at (170 to 190, 240 to 250) um, on M5, M6 and V5, where the sensor's M5 pins
  lie under its routing blockage.

Flat timing and clock insertion
-------------------------------

``make flat-timing`` and ``make clock-insertion`` read both levels' final netlists and SPEF in
sta (``scripts/flat_design.tcl``). Both fail:

=============== ======== ============== ==============================================
mode, corner    check    worst (ps)     endpoint
=============== ======== ============== ==============================================
func, SS        setup    -238.8         ``u_framer/beat_data[218]$_DFF_P_/D``
func, SS        hold     -42.0          ``u_capture0/u_cand_queue/g_entry[10].stored[37]$_DFF_P_/SI``
func, FF        hold     -67.9          ``u_framer/header[202]$_DFF_P_/D``
shift, SS       hold     -1.4           ``u_rate_limiter/tokens[15][2]$_SDFF_PN0_/SI``
shift, FF       hold     -32.7          ``u_rate_limiter/tokens[11][7]$_SDFF_PN0_/SI``
=============== ======== ============== ==============================================

The control clock meets setup (+51.1 ps) and hold (+35.0 ps at SS, +6.9 ps at FF).

Clock insertion at SS, over 25,746 core and 176 control sinks::

    clock     level         sinks      min      max     mean
    core_clk  macros           17    313.7    536.4    494.5
    core_clk  top            5334    313.7    690.4    453.0
    core_clk  u_capture0     5103    448.8    548.7    514.1
    core_clk  u_capture3     5103    434.4    534.2    499.6
    ctrl_clk  top             176    456.2    494.3    469.6

The partitions land where the balance put them, and the control tree is within 38 ps. The core
clock misses its cap (690.4 ps against 600) and its skew (376.7 ps against 100) on a few
registers of the framer's header, which arrive at 627 to 690 ps with up to 352 ps of slew. Their
tree buffers had been put into the east edge strip by the tree builder's long-wire repair, and
``clock_balance.tcl`` moved them back into the lookup strip. That cured the routing, but left the
registers behind them on long unbuffered wires. Without them, the top's registers would start at
403 ps. Each partition spreads by 100 ps on its own (434 to 549 ps), which takes up the whole skew
limit, so the flat skew cannot pass until the partition's tree is tighter. At FF the core skew is
291.5 ps, at TT 320.9 ps.

The top's scan shift check (``scripts/scan_shift.py``, partitions as stubs) passes: chains of 175
(control clock), 1,776, 1,777 and 1,776 flops, and each partition chain through its stub.
``scripts/check_top.tcl`` passes: partitions R0, MX, MY, R180, channels 8.04 um, SLVT 9.3% of
43,635 cells.

Sign-off
--------

``signoff run signoff/dmc_top.toml -j 8 --record``, with the partition's routed views, took 33
minutes (drc on 216 of the die's 1,080 windows). Every check ran. Pass: lock, size, design, bench,
coverage, mutants (26 of 30 and 19 of 20), gate-level runs, equivalence, rtl, placement, macros,
grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals (500 lookups per 1000
cycles); some of these were reported as failed only because their pending rows had nothing left
under them, and those rows are gone. The top's static drop passes with the bump feed points of
``scripts/bump_sources.tcl``, but without the partitions' load (below). The misses:

- slack: setup -242.3 ps at SS, ``u_capture3/return_valid`` to ``u_framer/beat_data[218]``
  (209 endpoints), and hold at SS (-11.8 ps, 20 endpoints), TT (-43.5 ps, 532) and FF (-66.7 ps,
  4,673), mostly into scan inputs of the framer's header registers;
- electrical: 112 pins over the 320 ps slew limit at SS, worst the control gate's test enable
  (575 ps, ``scan_mode`` with no buffer tree) and ``u_framer/beat_data[218]/D`` (559 ps);
- routing and lvs: the 194 markers above, among them an M6 short of VSS to ``net15502`` at
  (346.9, 223.1) um;
- clocks: clock-pin slew up to 345 ps at TT against 60 ps (93 of 5,504 pins, the framer's header
  registers), and one port register, ``u_framer/header[251]``, 87 ps after the mean at SS against 47;
- drc: 25 judged markers, all where the router left its markers (V5 spacing and M5 bends at the
  sensor's pins, M6 spacing and bends at the east partitions' edge); 132,007 markers in 17 rules
  that stock blocks break too are not judged;
- levels: the partition's own run is open, and its GDS was written again after that run;
- structure: ``csr_bresp[0]`` and ``csr_rresp[1:0]`` are constant (the slave answers OKAY or SLVERR);
  crossings: the two reset synchronizers had no entry. Both are now listed in
  ``signoff/dmc_top.toml`` with their reasons.

Figures of the run (``runs/signoff.csv``): 21,628 cells at synthesis, 5,386 um2 of cells, 474 mm of
wire, 52.9 mW on the bench workload at TT (without the partitions' own power), setup -242.3 ps and
hold -66.7 ps, 34,834 timed endpoints.

The power run notes that the partitions' power was only what their Liberty states, because the
command takes a hardened block's power from its own run once that run passes. The partition's
22.8 mW is now given under ``[power]`` for the next run. ``make sensor-ir`` on this run's ir output
passes: 0.42% on VDD and 0.59% on VSS at ``u_sensor``.
