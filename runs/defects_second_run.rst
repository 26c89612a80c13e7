New run of both levels for the counters and three mends (second attempt)
========================================================================

The first attempt (``defects_run.rst``) built the partition at e179f7c, failed its sign-off on gatesim
and the die area goal, and crashed in the top's clock-tree stage. Two commits mend what it found:

- 81967de: the partition's outline is fixed at release 1.0's 100.326 x 129.224 um (``DIE_AREA``,
  ``CORE_AREA``; the floorplan check holds settings and database to it, bad case
  ``tests/cases/capture_outline.mk``), and the sensor controller takes a code only while a conversion that
  it started is running, so the code of a conversion that the sensor powered up in, or that a reset cut,
  is dropped (specification, Sensor controller and Resets).
- 54ba1d0: the scan reorder of the top's clock-tree stage collects every chain's hop buffers and removes
  them with the resizer before any chain changes (``flow/scripts/scan_reorder.tcl``).

The bench at 54ba1d0: runs ``functions``, ``resets``, ``review`` and ``counters`` pass; the new case in
``resets`` (a conversion cut by the control reset, the unit reset and both) fails on the controller that
takes every ``code_valid`` (``SENSOR_CODES reads 82bc03ff after a conversion cut by the control reset``).

Not tested: a start that software causes within 32 control cycles of the release, while a conversion
from before the reset still runs. The sensor ignores that start and the controller takes the older
conversion's code in its place, as the specification (Resets) says; no bench case drives it.

Runs
----

``make signoff SIGNOFF_FLAGS=--record`` from an empty build at 54ba1d0, 8 threads for both levels,
started at 16:45 UTC.

Beside it, and slowing it: continuous integration on a fresh clone of 54ba1d0 with an empty HOME
(``.ci/run``, 16:46 to 17:21, passed in 35 min 35 s, against 17 min 53 s alone at 823677f), and a trial of the
top on 4 threads against the placed partition's views from that clone (synthesis to clock tree, 17:21 to
18:32; its route was stopped at 19:17 to free the machine). The trial's clock-tree stage::

    [INFO FLW-0952] scan_reorder: 4 chains, 1 hop buffers removed, wire 10511 um before and 17520 um after, leaf changes 4205 before and 842 after
    repair_timing: 80 endpoints, WNS -201.1 ps before repair
    wns max -13.47   tns max -31.00   (after the stage, ideal-clock partition views)

Steps and times
---------------

==================================================== ===============
step (from the flow's log files)                     time, UTC
==================================================== ===============
partition: synthesis to the flow's finish            16:45 to about 19:00
partition: routed ECO (every signal net routed       about 19:00 to 20:37
again, 9 detailed passes, 0 markers)
partition: timing views (slow, typical, fast)        to 20:40
top: synthesis to clock tree                         20:40 to about 21:30
top: global route, detailed route                    running at 22:00
==================================================== ===============

The partition took about 1 h 55 min to its views against 1 h 35 min in release 1.0's eighth run, with
CI and the top's trial beside it until 19:17.

Partition
---------

The flow's final report after the routed ECO (23 cells new or resized, 2,004 nets changed, 25,041 wires
destroyed and routed again) gave setup +9.9 ps and hold -11.1 ps at its report corner. A sign-off run of
that database beside the top's flow (``signoff run signoff/dmc_capture.toml -j 6``, its own ``--out``,
without ``--record``)::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.008466 ns (at least 0), u_ring/buffer_data[154]$_DFF_P_/QN to u_ring/u_header_hi/u_ram/wd_in[26]; 1 of 10620 endpoints miss
            fail hold/shift/FF: -0.008466 ns (at least 0), the same path
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 70.16 ps (at most 60), g_source[2].u_source/held_data[383]$_DFF_P_/CLK; 1 of 5115 pins over
            fail slew/shift/TT: 70.16 ps (at most 60), the same pin
    FAIL  gatesim      22 of 23 items passed
            fail pending/*: nothing fails under the pending row dmc_capture:gatesim: remove the row
    FAIL  goals        1 of 2 items passed
            fail pending/*: nothing fails under the pending row dmc_capture:goals: remove the row
    figures: bench_lookups_per_kcycle=500 bench_cycles=21185 bench_busy_percent_2_in_100=4.07 synth_cells=20309 die_area_um2=12965 core_area_um2=12029 cell_area_um2=4009.3 wire_length_um=1.9483e+05 power_mw=23.023 period_ns=0.941 setup_slack_ns=0.008665 hold_slack_ns=-0.008466 timed_endpoints=22086
    SIGNOFF FAIL dmc_capture (not signed off): 25 passed; failed: gatesim, slack, clocks, goals; open: record

Gate-level simulation from all ones now passes (the controller drops the code of a conversion that it did
not start), and the die is 12,965 um2 against the goal of at most 12,970; both pending rows are removed.
Passing among the 25: equiv, rtl, lvs, drc, routing, parasitics, electrical, power, ir, bench (14 of 14),
coverage, mutants, faults, sdc, crossings.

Hold. The path is the flop's QN through one INVx1 (already the R flavour) into the ring macro's data
pin, whose typical-only view asks 50 ps of hold, and whose clock arrives late through its lead buffer.
The ECO had read it at -7.5 ps with its 5 ps margin and its hold repair made no change; routing every net
again then left -8.5 ps. A new stage after the ECO (``flow/scripts/eco_hold_vt.tcl``, 1c6e7e1) swaps the
data-path cells of hold misses to a slower flavour in place. On this database, by ``make
capture-eco-hold`` at 21:03 to 21:06 during the top's clock-tree stage::

    [INFO FLW-0942] eco_hold_vt: before, worst hold -8.5 ps at corner fast
    [INFO FLW-0943] eco_hold_vt: u_ring/buffer_data[154]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    [INFO FLW-0948] eco_hold_vt: 1 threshold swaps, worst hold 0.1 ps at corner fast
    [INFO FLW-0940] eco_hold_vt: check of .../6_1_fill.odb at corner slow, worst setup 9.5 ps

The final netlist, DEF and SPEF differ from the ECO's only in that master's name (``diff``). Read with
the sign-off command's FF extraction and its SDC helper in OpenROAD, the path has +3.4 ps after the swap.
The flop ends scan chain 0, so ``scan_out[0]``'s clock-to-output in the partition's slow view grew by
42 ps; its slack against the partition's 550 ps output budget went from 145.4 to 101.2 ps (same reading at
SS). ``make capture-views`` then wrote the views again from the swapped database (7.5 min); the LEF and
the latency files are unchanged, and in each Liberty view only the ``scan_out[0]`` arc changed. The top's
flow had read the views before the swap up to its clock-tree stage, and reads the new ones from global
route on. ``make hold-vt-cases`` refused a resize (FLW-0946) and an unmeetable setup floor (FLW-0941).
The sign-off command's timing of the swapped database (``signoff run signoff/dmc_capture.toml --only
slack,clocks -j 4``, its own ``--out``, 21:55 to 21:58)::

    PASS  slack        36 of 36 items passed, 130 s
    FAIL  clocks       fail slew/func/TT and slew/shift/TT: 70.16 ps (at most 60), g_source[2].u_source/held_data[383]$_DFF_P_/CLK; 1 of 5115 pins over
    figures: period_ns=0.941 setup_slack_ns=0.008665 hold_slack_ns=0.003426


Clock-pin slew. The partition's clock tree left ``held_data[383]`` and ``held_force`` of
``g_source[2].u_source`` on ``clknet_2_0_0`` of the hold gate's tree, which drives 15 leaf buffers through
18.7 fF of wire; the far pin's slew is 70.2 ps at TT. A stage that moves such register pins to the nearest
leaf of the same net was tried on a copy and stopped: it found 4 pins, but for ``held_force`` the nearest
leaf is 45 um away. A second try with a bound (move only when the leaf's buffer is nearer than half the
distance to the net's driver) moved ``held_data[383]`` alone (30.3 um from its driver, 3.7 um from
``clkbuf_leaf_0``) and kept the other three. Its detailed route of the two changed nets still walks every
tile of the partition (the 0th pass was at 10% after 3 min on 4 threads beside the top's route), and it
was stopped at 40% of that pass with 69 violations (22:22). The next session finished it as a stage of
the flow (below).

@@COMPLETION@@
