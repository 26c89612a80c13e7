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

Completion in a second session
------------------------------

The next session (2026-12-29) found this run's build folder as the first session left it: the partition
to its views, with the hold stage; the top routed clean by the flow (detailed route 21:28 to 22:57, 0
markers), through the flow's finish and GDS; the top's routed ECO stopped by the session's end in its
detailed route. The RTL, constraints and flow scripts that built them are those of 54ba1d0 and 1c6e7e1;
the commits since then changed documents and records only, so the databases were kept and the stages
below were run on them with make's own targets. The commits of this session that changed the flow:

- 5112cdc: the partition's clock-pin stage (``flow/scripts/eco_clock_pins.tcl``) runs after the routed
  ECO and before the hold stage; bad case ``make clock-pins-cases``.
- 02c7b24: at the top, the partition's hold stage (``flow/scripts/eco_hold_vt.tcl``, margin 2 ps) runs
  after the setup swaps, in place of the setup stage's fast-corner check.
- 29caf6a: the top's setup stage first swaps the driver of each clock pin over its slew limit to a faster
  flavour in place; bad case ``make vt-clock-slew-cases``.

Partition. The copy of the database from before the hold stage (made at 21:04 by the first session) was
put back, so that the stages ran in make's order: routed ECO, clock pins, hold. ``make
capture-eco-clock-pins``, ``make capture-eco-hold`` and ``make capture-views``, 8 threads, beside the
top's ECO::

    [INFO FLW-0975] eco_clock_pins: moved to clknet_leaf_0_g_source\[2\].u_source\/hold_clk: g_source\[2\].u_source\/held_data\[383\]$_DFF_P_/CLK on clknet_2_0_0_g_source\[2\].u_source\/hold_clk, 30.3 um from its driver, nearest leaf clkbuf_leaf_0_g_source\[2\].u_source\/hold_clk 3.7 um
    [INFO FLW-0977] eco_clock_pins: 1 clock pins moved, 2 nets routed again
    detailed route: 224, 205, 205, 0 violations in four passes, 55 min (02:50 to 03:49)
    [INFO FLW-0942] eco_hold_vt: before, worst hold -8.3 ps at corner fast
    [INFO FLW-0943] eco_hold_vt: u_ring/buffer_data[154]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    [INFO FLW-0948] eco_hold_vt: 1 threshold swaps, worst hold 0.2 ps at corner fast
    [INFO FLW-0940] eco_hold_vt: check of .../6_1_fill.odb at corner slow, worst setup 10.0 ps

The three other pins that the stage looks at (``held_force`` of sources 1 and 2, ``u_ring/buffer_slot[0]``)
have no leaf within half the distance to their driver and stay. A first try of the stage, with the filler
cells left in place, read the same 224 and 205 violations in its first two passes and was stopped; the
fillers were not the cause, and the router walks the whole partition in its first three passes whatever
changed. The views (03:57 to 04:01): LEF unchanged; clock latency 218.00 / 167.26 / 140.04 ps before and
217.82 / 167.10 / 139.90 ps after (slow, typical, fast).

Partition sign-off (``make capture-signoff SIGNOFF_FLAGS=--record``, 04:11 to 04:31): 28 checks passed,
and clocks and record failed only because their pending rows had nothing left to fail under. With the two
rows removed, the second run (04:31 to 04:51)::

    figures: bench_lookups_per_kcycle=500 bench_cycles=21185 bench_busy_percent_2_in_100=4.07 synth_cells=20309 die_area_um2=12965 core_area_um2=12029 cell_area_um2=4009.3 wire_length_um=1.9484e+05 power_mw=23.023 period_ns=0.941 setup_slack_ns=0.008926 hold_slack_ns=0.003543 timed_endpoints=22086 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmc_capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Top. ``make top-eco`` (02:01 to 04:16, 8 threads) on the flow's final database::

    worst slack max -61.72   worst slack min -5.97   (before, the flow's SDC)
    repair: 22 buffers on 23 slew nets; setup: 166 resized, 8 buffers; hold: 31 buffers
    [INFO FLW-0995] eco_repair: 167 cells new or resized
    [INFO FLW-0997] eco_repair: wires of 30487 nets destroyed
    detailed route: 11702, 1287, 836, 25, 6, 6, 0 violations in seven passes, 1 h 56 min

``make top-eco-vt`` as it stood at 5112cdc swapped 15 cells on setup (-38.1 to +21.1 ps at SS) and then
stopped in its fast-corner check: hold -3.2 ps at FF, under its floor of 2 ps, at
``u_fifo/mirror_tlast``'s D pin, a miss that the ECO's reroute left (the ECO's own repair had read hold
+5.1 ps on the old wires). At 02c7b24 the stage ends with the partition's hold swaps::

    [INFO FLW-0942] eco_hold_vt: before, worst hold -3.2 ps at corner fast
    [INFO FLW-0944] eco_hold_vt: round 1, 3 endpoints under the margin, 4 swaps, worst hold -1.2 ps
    [INFO FLW-0944] eco_hold_vt: round 2, 1 endpoints under the margin, 2 swaps, worst hold 2.4 ps
    [INFO FLW-0948] eco_hold_vt: 4 threshold swaps, worst hold 2.4 ps at corner fast
    [INFO FLW-0940] eco_hold_vt: check of .../6_1_fill.odb at corner slow, worst setup 21.1 ps

(six swap steps on four cells: two hold buffers and two input buffers, SL or L to R.) The top's sign-off
of that database (04:40, stopped at 05:31 in its DRC) failed electrical alone among the checks that had
ended: the sensor's clock pin had 31.1 ps of slew at SS against 30 ps, behind its own gate
(``u_clock_reset/u_sensor_gate/u_icg``, ICGx1 in the R flavour). On a probe the L flavour gives 25.5 ps and
SL 22.8 ps, and hold into the sensor grows (``u_sensor/start`` +39.3 to +44.0 ps at FF). At 29caf6a the
setup stage swaps such drivers first; ``make top-eco-vt`` was run again on the top's final database as it
then stood (after the setup and hold swaps above, so in a different order from make's from an empty
build)::

    [INFO FLW-0925] eco_vt: clock pin u_sensor/clk over its slew limit, u_clock_reset/u_sensor_gate/u_icg ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L
    [INFO FLW-0984] eco_vt: 1 threshold swaps, worst setup 21.1 ps
    [INFO FLW-0948] eco_hold_vt: 0 threshold swaps, worst hold 2.4 ps at corner fast
    [INFO FLW-0940] eco_hold_vt: check of .../6_1_fill.odb at corner slow, worst setup 21.1 ps

Top sign-off of that database (``make top-signoff SIGNOFF_FLAGS=--record``, 05:31 to about 06:20, beside
the project scripts and continuous integration)::

    SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

(drc took 2,949 s of it.) The partition's and the top's figures are in ``runs/signoff.csv``.

Project scripts on the same databases (each make target in turn, 05:36 to 06:21): top-check (SLVT 11.0%
of 31,531 cells, channels 8.04 um), vt-share (partition 9.9% of 26,301, top 11.0% of 31,531, unit 10.2%
of 136,735 cells), flat-timing (func and shift at SS and FF), loop-report, reset-timing (SS and FF),
sensor-ir, scan-shift, four-state, capture-check and every bad case passed, except:

- clock-insertion: FAIL, skew across both levels 100.4 ps at SS and 101.2 ps at FF (limit 100): the
  sensor's gate in L put its clk pin earliest. The setup stage now also puts the buffer that feeds such a
  gate alone in the R flavour; ``make top-eco-vt`` applied it to the top's final database
  (``clkbuf_1_1_0_ctrl_clk`` BUFx12f SL to R, no other change, hold swaps 0, setup 21.1 ps), and ``make
  clock-insertion`` on that database passed: 99.6 ps at SS, 96.4 ps at FF, 91.1 ps at TT. **The top's
  sign-off and the other project scripts were not run again on that database** (``signoff/pending``).
- reset-timing-cases: FAIL, because the case did not read its own netlist (``FLAT_STA`` set
  ``FLAT_TOP_NETLIST`` after the case's assignment, so the case timed the real top and passed). With the
  order mended it fails as it should (sensor clock at 941 ps, ports setup -781.4 ps, hold -216.5 ps).
- sensor-ir and sensor-ir-cases each took about one second in this list; their logs were not read.

``make vt-clock-slew-cases`` (run alone) refused a 5 ps limit with FLW-0927. ``make signoff`` as one
command was not run on these databases; its steps were run one by one as above.

Continuous integration (``.ci/run`` in a fresh clone, empty HOME) ran to its end at 5112cdc (32 min 57 s)
and at a974d08 (34 min 40 s), each beside the layout runs.

Sign-off of the final databases
-------------------------------

A third session (2026-12-29, from 14:31) found the build folder as the second left it, with the top's
final database (the lead-buffer swap included). ``make signoff SIGNOFF_FLAGS=--record`` at 06de1ad
(commits after 29caf6a change records, documents and one bad case's variable order only), one command,
8 threads, 14:32 to 16:22 (110 min), beside continuous integration for its first 30 minutes. Make had
nothing to build: the databases and views were newer than their inputs, and the run executed the steps
alone. Its last line::

    make signoff: every step passed

Partition::

    figures: bench_lookups_per_kcycle=500 bench_cycles=21185 bench_busy_percent_2_in_100=4.07 synth_cells=20309 die_area_um2=12965 core_area_um2=12029 cell_area_um2=4009.3 wire_length_um=1.9484e+05 power_mw=23.023 period_ns=0.941 setup_slack_ns=0.008926 hold_slack_ns=0.003543 timed_endpoints=22086 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmc_capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Top (drc 2,668 s of 2,694)::

    figures: ... synth_cells=22249 die_area_um2=1.0238e+05 core_area_um2=1.01e+05 cell_area_um2=4637.4 wire_length_um=4.7597e+05 power_mw=142.35 period_ns=0.941 setup_slack_ns=0.021109 hold_slack_ns=0.003083 timed_endpoints=35064 exceptions=8 excepted_endpoints=8 max_delays_ns=0.941
    SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The swap moved no recorded figure but the top's power in the last digit (142.349 to 142.348 mW,
``runs/signoff.csv``). Project scripts, from the same log:

- top-check: channels 8.04 um, SLVT 11.0% of 31,531 cells; vt-share: partition 9.9% of 26,301, top
  11.0% of 31,531, unit 10.2% of 136,735 cells.
- flat-timing: setup +5.5 ps at SS (``u_capture3``, a ``held_data`` register of source 1; the partition
  alone reads +8.9), control clock +104.0 ps; hold +3.1 ps at FF (``u_fifo`` macro input), worst inside a
  partition +3.9 ps at FF; shift mode hold +6.5 ps at FF.
- clock-insertion: core 437.1 to 536.7 ps at SS (limit 600), control 450.1 to 507.3 ps (limit 715);
  skew across both levels 99.6 ps at SS, 96.4 at FF, 91.1 at TT (limit 100).
- loop-report: write-back loop setup +21.1 ps at SS; sensor interface setup +1,113.1 ps at SS, hold
  +38.8 ps at FF.
- reset-timing: SS and FF pass (``ctrl_clken`` held low, sensor clock stopped).
- sensor-ir: 0.417% VDD, 0.607% VSS (limit 1.5%).
- scan-shift: partition 8 chains, 5,115 stages; top 36 chains, 5,563 stages.
- four-state: 623,222 checks from edge 7 to 2,429.
- capture-check (synthesis to global placement again, as on every new checkout): utilization 58.5%,
  SLVT 6.8% of 23,826 cells at global placement, 8 chains.
- every bad case was refused as it should be: top-check-cases, vt-share-cases, loop-report-cases,
  reset-timing-cases (sensor clock at 941 ps, ports setup -781.4 ps), flat-timing-cases,
  clock-insertion-cases, sensor-ir-cases, scan-shift-cases, four-state-cases, capture-check-cases,
  hold-vt-cases, clock-pins-cases, vt-clock-slew-cases.

Margins that are thin: the core skew across both levels is 99.6 ps of 100 at SS; the partition's worst
clock-pin slew at TT is 59.8 ps of 60 (``u_cand_queue``); flat setup inside ``u_capture3`` is 3.4 ps
under the partition's own figure; flat hold at the top's output FIFO macro is +3.1 ps, on the macro's
typical-only view.

Continuous integration (``.ci/run`` in a fresh clone of 06de1ad, empty HOME) passed in 30 min 35 s, beside
the run above.

Release runs and hand-off, on the same databases:

- ``signoff run signoff/dmc_capture.toml --release`` at 06de1ad (-j 4, 16:28 to 16:56)::

      SIGNOFF PASS dmc_capture: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- The top's sign-off configuration loaded each partition with release 1.0's 22.89 mW; the partition now
  reads 23.02 mW, and e26b059 sets that. ``signoff run signoff/dmc_top.toml --release`` at e26b059 (-j 6,
  16:40 to 17:54)::

      power total 142.9 mW; ir drop/VDD 1.1241 %, drop/VSS 1.6707 % (at most 2)
      SIGNOFF PASS dmc_top: 31 passed; not applicable: frozen, antenna, rebuilt

  Its record check compared 26 figures with ``runs/signoff.csv`` and passed (power 142.87 mW against
  142.348).
- ``make handoff`` (16:28 to 16:52): the top's timing views (mean register latency 480.41 / 374.41 /
  317.35 ps at slow / typical / fast), the package, the partition budgets (9 of 112 setup budgets over the
  specification's share: ``return_valid`` of all four, ``cand_valid`` and ``cfg_rdata`` of ``u_capture0``,
  ``scan_in`` of ``u_capture0`` to ``u_capture2``; smallest flat slack through a port group +5.5 ps,
  ``adm_data`` of ``u_capture3``) and the check::

      handoff check: PASS, 34 files read

Continuous integration at e26b059 (fresh clone, empty HOME) passed in 35 min 40 s, beside the top's release
run.

Not done
--------

A rebuild of these databases from an empty build folder: the databases were made by the stages of three
sessions, in the order that the record above gives, and ``make signoff`` at 06de1ad ran on them with
nothing left to build. No tag was made.
