Seventh routed run: slew tables in the partition views, and a threshold-swap stage
===================================================================================

The sixth run (``runs/closure_sixth_run.rst``) signed off both levels, but flat timing missed setup by
17.2 ps on ``u_capture3/u_regs/request_valid``: the top drove the partition pin ``cfg_valid`` with a
434 ps edge, and the partition's timing view had a scalar setup constraint and no slew limit on its
inputs, so neither the top's flow nor its sign-off saw the cost. This run rebuilds both levels from an
empty build with that cause removed, and records what the rebuild then showed.

Changes before the run
----------------------

- ``flow/scripts/block_views.tcl`` writes each corner's view once for each of eight input slews (10,
  20, 40, 80, 160, 240, 320 and 480 ps, set on every data input; the functional SDC leaves the data
  inputs undriven under ``DMC_TIMING_VIEW``), and ``flow/scripts/liberty_slew_tables.py`` joins the
  parts: each scalar setup and hold constraint becomes a table over ``constrained_pin_transition``,
  and every input pin gets ``max_transition : 320``, the standard cells' own limit. The join refuses
  parts that differ in anything but their constraint values (``make view-cases``, in CI: the good case
  joins, a part with another pin capacitance is refused).
- On the sixth run's partition, ``cfg_valid``'s setup constraint (rise) reads -26.9 ps at 10 ps and
  +111.8 ps at 480 ps; the scalar view had -22.2 ps at every slew. With these views, the top's own
  timing of the sixth run's failing path reads +7.1 ps at the pin (it read +129.1 ps), against
  -17.2 ps flat; 24 ps of the difference stay, which the slew limit is there to bound. The sign-off
  command's ``electrical`` check on the sixth run's top with these views flags the 23 pins over
  320 ps.

Command and commits
-------------------

::

    git clone <repository> repo && cd repo && ln -s <empty folder> build
    make signoff SIGNOFF_FLAGS=--record

Started at commit bc42a8a on an empty build (09:01 UTC), 8 threads for both levels, ended at 13:44
(4 h 42 min) with ``make signoff: failed: top-signoff flat-timing flat-timing-cases``. Continuous
integration (``.ci/run`` in a fresh clone with an empty HOME) ran beside it at bc42a8a and passed in
17 min 41 s. The steps after it are in `After make signoff`_: the checkout was fast-forwarded to
2b98bac for the new threshold-swap stage, to 4f08276 for the flat check's partition lines, and to
9fa64cb for the top's hand-off views; the record says which step ran at which commit.

Partition
---------

Synthesis to the pre-ECO database 09:01 to 09:46, ECO to 10:38, views 10:41 to 10:43. The partition
is the sixth run's to the byte: ``6_final.def``, ``6_final.v`` and the LEF have the same checksums,
the SPEF differs only in its date line, and the clock latency from the pin is 224.05 ps at SS,
172.21 ps at TT and 144.32 ps at FF. Its three views now carry tables::

    liberty_slew_tables: .../dmc_capture_slow.lib: 5576 constraints as tables over 8 slews, max_transition 320 on 1422 inputs

Sign-off in make signoff (``--record``)::

    figures: ... power_mw=22.89 period_ns=0.941 setup_slack_ns=0.024348 hold_slack_ns=0.005189 timed_endpoints=22026 ...
    SIGNOFF PASS dmc_capture: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release run in the development checkout, whose ``build/`` points at this run's partition
(``signoff run signoff/dmc_capture.toml --release -j 4``, 13:31 to 13:45, lock compared)::

    SIGNOFF PASS dmc_capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's flow began at 10:43. Against the sixth run, with the new views:

============================================ =================== ===================
step                                         sixth run           seventh run
============================================ =================== ===================
placement repair: slew violations found      178                 163
placement repair: buffers inserted (nets)    326 (161)           351 (162)
global route: setup before repair            -150.1 ps           -129.8 ps
global route: setup after repair             +0.3 ps             +0.1 ps
global route: hold buffers                   74                  67
pre-ECO (routed SPEF): setup / hold          -41.4 / -4.0 ps     -45.7 / -2.0 ps
pre-ECO: pins over the slew limit            25                  2 (both top cells)
ECO: slew buffers                            21                  20
ECO: setup reading after its repair          +31.0 ps            +18.6 ps
ECO: cells new or resized                    224                 212
============================================ =================== ===================

No partition input pin was over its new 320 ps limit before the ECO. The ECO resized 206 cells (56
up, 150 to a faster threshold), inserted 12 buffers, cloned 7 cells and swapped pins on 26 for setup,
and left 5 endpoints under its 40 ps margin (worst ``u_framer/beat_data[210]``, +18.6 ps); 5 hold
buffers. It destroyed the wires of 29,299 nets and routed them along its own guides to 0 violations
(11:53 to 12:46).

The top's sign-off in make signoff (13:05 to 13:35) failed on ``slack`` alone; every other check passed
(27)::

    FAIL  slack        34 of 36 items passed, 192 s
            fail setup/func/SS: -0.001285 ns (at least 0), u_capture0/return_valid to u_framer/beat_data[225]$_DFF_P_/D; 1 of 17087 endpoints miss, by 0.001285 ns in all
            fail output_setup/func/SS: -0.012977 ns (at least 0), u_fifo/g_stage[1].entry[202]$_DFF_P_/QN to scan_out[33]; 1 of 334 endpoints miss, by 0.01298 ns in all
    SIGNOFF FAIL dmc_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Two causes. The ECO's reading of +18.6 ps lost about 20 ps to its own rerouting, as in the fourth and
sixth runs (27.2 and 26.6 ps). And ``scan_out[33]`` is a path that the flow never saw: the top's flow
SDC times ``scan_out`` by the scan clock, while sign-off's functional constraints give it the core
clock's 470 ps output budget; its register in the output FIFO drives the port through seven
``BUFx4f`` repeaters across the die.

Project scripts in make signoff
-------------------------------

Flat timing failed on that port alone (-9.8 ps flat at SS, functional mode); the sixth run's partition
miss is gone (the worst endpoint in ``u_capture3`` meets). Clock insertion passed with the core clock's
skew at 80.4 ps at SS (90.1 ps in the sixth run), insertion 431.8 to 512.2 ps; the write-back loop met
with +19.0 ps (+5.5 ps in the sixth run). ``top-check``, ``sensor-ir`` (0.417% / 0.606%), ``scan-shift``,
``four-state``, ``capture-check`` and their bad cases passed. ``flat-timing-cases`` failed: the check
refused its bad input (u_capture1's clock 300 ps late) as it must, but the case looked for a
``u_capture1`` endpoint on the core clock's line, and the worst core-clock hold miss was now an output
port, ``mirror_tdata[220]`` (-256.4 ps), whose budget's reference register lies in ``u_capture1``.

After make signoff
------------------

Threshold-swap stage (commits 3619760, 2b98bac). ASAP7's R, L and SL flavours of a cell share their
footprint and pins (the LEF macros differ only in the implant layers), so swapping flavours on the
routed database moves no cell and no wire, and the routed parasitics stay exact.
``flow/scripts/eco_vt.tcl`` runs after the routed ECO in a session with the slow corner alone and
sign-off's functional SDC alone: on every endpoint under 20 ps it swaps each cell of the worst path
that has a faster flavour (R to L, L to SL; cells barred by ``DONT_USE_CELLS``, dont_touch cells and
clock cells excepted), refuses any change that is not a swap in place, fails if hold falls under 2 ps,
and writes the filled database; a second session with the fast corner alone checks hold on it, and the
flow's final report and GDS follow (``make top-eco-vt``; ``top-final`` and the top's final database
now include it). Earlier tries, on the sixth run's top: the resizer's own ``repair_timing -sequence
vt_swap`` crashed in ``replaceCell`` with the SPEF loaded; a session with both flow corners and the
flow's SDC read -46.0 ps where sign-off read -13.0 ps (the port budgets taken from the mean clock
arrival mixed the corners), and sign-off's SDC on top of the flow's crashed sta
(``enqueueRefPinInputDelays``). Bad cases seen to fail: a hold floor of 10 ps (FLW-0986), a forced
``BUFx2`` to ``BUFx4`` resize (FLW-0982), and a fast-session floor of 6 ps (FLW-0986).

In this run's checkout at 2b98bac, ``make top-eco-vt`` (13:45 to 13:48)::

    [INFO FLW-0980] eco_vt: before, worst setup -8.5 ps, worst hold 16.8 ps
    [INFO FLW-0987] eco_vt: round 1, 3 endpoints under the margin, 17 swaps, worst setup 22.1 ps
    [INFO FLW-0984] eco_vt: 17 threshold swaps, worst setup 22.1 ps
    [INFO FLW-0985] eco_vt: worst hold 16.8 ps at corner slow
    [INFO FLW-0988] eco_vt: check of .../6_1_fill.odb, worst setup 180.1 ps
    [INFO FLW-0985] eco_vt: worst hold 5.0 ps at corner fast

Flat check (commit 4f08276). ``scripts/flat_timing.tcl`` now also reports setup and hold at the worst
register or macro data pin inside each partition, and fails if a partition has none or misses; its
bad case looks for the miss on ``u_capture1``'s own line.

Then, at 4f08276 on the swapped top: ``make top-signoff SIGNOFF_FLAGS=--record`` and the top's project
scripts (``top-check``, ``flat-timing``, ``clock-insertion``, ``loop-report``, their bad cases,
``sensor-ir``, ``scan-shift`` and cases), side by side, from 13:48.

Top sign-off (``--record``, 13:48 to 14:17)::

    PASS  equiv        6 of 6 items passed, 75 s
    PASS  electrical   13 of 13 items passed, 190 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  routing      6 of 6 items passed, 388 s
    PASS  ir           2 of 2 items passed, 489 s
    PASS  rtl          6 of 6 items passed, 931 s
    PASS  mutants      2 of 2 items passed, 1322 s
    PASS  drc          3 of 3 items passed, 1541 s
    PASS  clocks       13 of 13 items passed, 1700 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=21450 die_area_um2=1.0238e+05 ... power_mw=142.37 period_ns=0.941 setup_slack_ns=0.022145 hold_slack_ns=0.004993 timed_endpoints=34842 exceptions=8 excepted_endpoints=8 max_delays_ns=0.941
    SIGNOFF PASS dmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Top figures: setup +22.1 ps at SS (the 17 swaps took it from -13.0 ps), hold +5.0 ps at FF (the output
FIFO macro's ``wd_in``), 0 slew or capacitance pins over, clock-pin slew 47.0 ps at TT, port-register
skew at most 21.8 ps (core, SS) and 9.5 ps (control), IR 1.12% VDD and 1.66% VSS with the partitions'
load, 142.4 mW at TT, 0 router and DRC markers.

Project scripts on the swapped top::

    flat timing func ss: setup  core_clk             20.2  u_capture1/g_source[1].u_source/u_hold_gate/u_icg/ENA
    flat timing func ss: setup  u_capture3           60.6  u_capture3/u_regs/cfg_rdata[20]$_SDFF_PN0_/D
    flat timing func ss: hold   core_clk             16.8  u_table/grant_hash[16]$_DFF_P_/SI
    flat timing func ss: PASS
    flat timing shift ss: PASS
    flat timing func ff: hold   core_clk              5.0  u_fifo/u_ram/u_ram/wd_in[180]
    flat timing func ff: hold   u_capture0            7.2  u_capture0/u_ring/u_header_hi/u_ram/wd_in[93]
    flat timing func ff: PASS
    flat timing shift ff: hold   scan_clk              7.6  u_table/u_bank0/u_ram/addr_in[6]
    flat timing shift ff: PASS
    clock insertion ss: core_clk insertion min 431.8 max 512.2 mean 484.3 ps over 25748 sinks (limit 600)
    clock insertion ss: core_clk skew 80.4 ps (limit 100), earliest u_capture1/u_ring/buffer_data[172]$_DFF_P_/CLK 431.8, latest u_capture2/u_arbiter/line_count[107]$_SDFFE_PP0P_/CLK 512.2
    clock insertion ss: ctrl_clk skew 23.1 ps (limit 100)
    clock insertion tt: core_clk skew 69.7 ps (limit 100)
    clock insertion ff: core_clk skew 65.3 ps (limit 100)
    loop report func ss: bank read data to bank inputs    worst setup slack 22.1 ps
    loop report func ss: sensor outputs                   worst setup slack 1081.0 ps
    loop report func ss: sensor inputs                    worst setup slack 1191.3 ps
    loop report func ff: sensor inputs                    worst hold slack 50.8 ps
    flat timing func ff: hold   u_capture1         -217.5  u_capture1/u_ring/verdict_valid_q$_SDFF_PN0_/D   (bad case, refused)

Every other script and bad case passed on the swapped top: ``top-check`` (channels 8.04 um, SLVT
11.5% of 30,562 cells) and its case, ``flat-timing-cases`` (the check refuses the late partition with
the miss on ``u_capture1``'s line, above), ``clock-insertion-cases``, ``sensor-ir`` (0.417% VDD,
0.606% VSS) and its case, ``scan-shift`` (the partition's 8 chains, 5,100 stages; the top's 36 chains,
5,538 stages) and its cut and inverted cases. ``four-state`` and ``capture-check`` with their cases
passed in make signoff and read nothing that the swaps changed.

Hand-off views
--------------

``make handoff`` in the run's checkout (first at 4f08276, where the top's slow view failed: in the
functional mode ``scan_clk`` is no clock and reaches the root mux, so the slew sweep moved the view's
clock arcs by up to 2.9 ps and the join refused the parts, as it must; then at 9fa64cb, which leaves
``scan_clk`` and ``scan_mode`` out of the sweep, 14:04 to 14:16)::

    liberty_slew_tables: .../dmc_top_slow.lib: 21700 constraints as tables over 8 slews, max_transition 320 on 5523 inputs
    READ .../dmc_top/dmc_top_func.sdc: worst setup 22.1 ps, worst hold 16.8 ps at SS, clocks core_clk ctrl_clk
    READ .../dmc_capture/dmc_capture_func.sdc: worst setup 22.9 ps, worst hold 19.6 ps at SS, clocks core_clk
    READ .../budgets/u_capture3.sdc: worst setup 60.6 ps, worst hold 24.5 ps at SS, clocks core_clk
    handoff check: PASS, 34 files read

The top's mean register latency from its clock pin is 479.40 ps at SS, 372.95 ps at TT and 315.52 ps
at FF. ``make images`` then drew the top for the README (the partition's picture is unchanged).

Release runs
------------

Both in the development checkout, whose ``build/`` points at this run's databases of both levels, with the
locked limits compared (``lock`` passes) and ``signoff/pending`` empty.

Partition, ``signoff run signoff/dmc_capture.toml --release -j 4`` (13:31 to 13:45)::

    SIGNOFF PASS dmc_capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, on the swapped layout, ``signoff run signoff/dmc_top.toml --release -j 8`` (14:17 to 14:47, commit
40a012c, after ``runs/signoff.csv`` took the top's figures of its ``--record`` run)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 495 s
    PASS  clocks       13 of 13 items passed, 1802 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=142.37 period_ns=0.941 setup_slack_ns=0.022145 hold_slack_ns=0.004993 timed_endpoints=34842 exceptions=8 excepted_endpoints=8 max_delays_ns=0.941
    SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration ran beside it at 40a012c and passed in 17 min 41 s.

What this run does and does not show
------------------------------------

It shows both levels signed off (also under the release bars) and every project check passing on one set
of layouts built from an empty build. It does not show that one ``make signoff`` of the committed flow
gives that: the top's threshold-swap stage came after the run's own ``make signoff`` had failed, and was
run by hand in its checkout. The flow before that stage repeats from committed files (the partition came
out byte for byte as in the sixth run), so the next whole run should reproduce this top and then add the
same 17 swaps, but that has not been run. Release 1.0 waits for it.

Next
----

- One ``make signoff SIGNOFF_FLAGS=--record`` of the current commit from an empty build, started first in
  a session (about 4 h 45 min here), then ``--release`` at both levels; if it passes, declare release 1.0.
- Time ``scan_out`` in the top's flow SDC as sign-off's functional mode does, so that the flow's own
  repair sees the output budget, not only the last stage.
