Eighth routed run: one make signoff of the committed flow, and release 1.0
==========================================================================

The seventh run (``runs/closure_seventh_run.rst``) signed off both levels and passed every project check,
but only after its top had been given a threshold-swap stage by hand, once its own ``make signoff`` had
failed. This run is the whole ``make signoff`` of the committed flow, with that stage in it, from an
empty build. Nothing in the flow, the constraints or the RTL changed between the seventh run's last
flow commit (9fa64cb) and this run's commit; the commits between them change the README, the integration
notes, the top's layout picture, ``runs/`` (the recorded figures among them) and ``signoff/pending``
(emptied) only.

Command and commit
------------------

::

    git clone <repository> repo && cd repo && ln -s <empty folder> build
    make signoff SIGNOFF_FLAGS=--record

Commit 96c8929, an empty build folder, 8 threads for both levels. Started at 15:06 UTC, ended at 19:31
(4 h 25 min) with::

    make signoff: every step passed

Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) ran beside it at 96c8929 and
passed in 17 min 20 s.

Steps and times
---------------

==================================================== ===============
step (from the flow's log files)                     time, UTC
==================================================== ===============
partition: synthesis to global route                 15:06 to 15:17
partition: detailed route, fill                      to 15:49
partition: routed ECO, final report                  to 16:38
partition: timing views (slow, typical, fast)        16:38 to 16:41
top: synthesis to global route                       16:41 to 17:00
top: detailed route, fill                            to 17:38
top: routed ECO                                      to 18:29
top: threshold-swap stage and its fast-corner check  18:29 to 18:34
top: final report, GDS                               to 18:37
partition sign-off (``--record``)                    18:37 to 18:44
top sign-off (``--record``)                          18:44 to 19:13
project scripts and their bad cases                  19:13 to 19:31
==================================================== ===============

Both levels came out as in the seventh run: the partition's ``6_final.def``, ``6_final.v`` and LEF, and
the top's ``6_final.def`` and ``6_final.v``, have the seventh run's checksums (the top's after its 17
swaps). The ODB files of the top differ only in the absolute paths of the Liberty files read, which
name the clone's folder. The sign-off figures written by the two ``--record`` runs equal the committed
``runs/signoff.csv`` to the digit (the file did not change).

Partition
---------

::

    liberty_slew_tables: .../dmc_capture_slow.lib: 5576 constraints as tables over 8 slews, max_transition 320 on 1422 inputs
    figures: ... power_mw=22.89 period_ns=0.941 setup_slack_ns=0.024348 hold_slack_ns=0.005189 timed_endpoints=22026 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmc_capture: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top
---

The routed ECO read as in the seventh run (pre-ECO setup -45.7 ps and hold -2.0 ps on the routed SPEF;
20 slew buffers; 206 cells resized, 12 buffers, +18.6 ps after its repair), and the threshold-swap
stage then logged::

    [INFO FLW-0980] eco_vt: before, worst setup -8.5 ps, worst hold 16.8 ps
    [INFO FLW-0987] eco_vt: round 1, 3 endpoints under the margin, 17 swaps, worst setup 22.1 ps
    [INFO FLW-0984] eco_vt: 17 threshold swaps, worst setup 22.1 ps
    [INFO FLW-0985] eco_vt: worst hold 16.8 ps at corner slow
    [INFO FLW-0988] eco_vt: check of .../6_1_fill.odb, worst setup 180.1 ps
    [INFO FLW-0985] eco_vt: worst hold 5.0 ps at corner fast

Sign-off in make signoff::

    PASS  equiv        6 of 6 items passed, 78 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  slack        36 of 36 items passed, 107 s
    PASS  lvs          7 of 7 items passed, 374 s
    PASS  routing      6 of 6 items passed, 384 s
    PASS  ir           2 of 2 items passed, 597 s
    PASS  rtl          6 of 6 items passed, 1038 s
    figures: ... synth_cells=21450 die_area_um2=1.0238e+05 ... power_mw=142.37 period_ns=0.941 setup_slack_ns=0.022145 hold_slack_ns=0.004993 timed_endpoints=34842 exceptions=8 excepted_endpoints=8 max_delays_ns=0.941
    SIGNOFF PASS dmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Top figures: setup +22.1 ps at SS, hold +5.0 ps at FF (the output FIFO macro's ``wd_in``), 0 router and
DRC markers, LVS passes, IR 1.12% VDD and 1.66% VSS with the partitions' load, 142.4 mW at TT, clock-pin
slew 47.0 ps at TT, port-register skew at most 21.8 ps.

Project scripts in make signoff
-------------------------------

Every script and every bad case passed (each bad case refused its input as it must)::

    check_top: PASS
    flat timing func ss: setup  core_clk             20.2  u_capture1/g_source[1].u_source/u_hold_gate/u_icg/ENA
    flat timing func ss: setup  u_capture0           60.6  u_capture0/u_regs/cfg_rdata[20]$_SDFF_PN0_/D
    flat timing func ss: hold   core_clk             16.8  u_table/grant_hash[16]$_DFF_P_/SI
    flat timing func ss: PASS
    flat timing shift ss: PASS
    flat timing func ff: hold   core_clk              5.0  u_fifo/u_ram/u_ram/wd_in[180]
    flat timing func ff: hold   u_capture0            7.2  u_capture0/u_ring/u_header_hi/u_ram/wd_in[93]
    flat timing func ff: PASS
    flat timing shift ff: hold   scan_clk              7.6  u_table/u_bank0/u_ram/addr_in[6]
    flat timing shift ff: PASS
    clock insertion ss: core_clk insertion min 431.8 max 512.2 mean 484.3 ps over 25748 sinks (limit 600)
    clock insertion ss: ctrl_clk insertion min 450.0 max 473.1 mean 456.4 ps over 176 sinks (limit 715)
    clock insertion ss: core_clk skew 80.4 ps (limit 100), earliest u_capture1/u_ring/buffer_data[172]$_DFF_P_/CLK 431.8, latest u_capture2/u_arbiter/line_count[107]$_SDFFE_PP0P_/CLK 512.2
    clock insertion ss: ctrl_clk skew 23.1 ps (limit 100)
    clock insertion tt: core_clk skew 69.7 ps (limit 100)
    clock insertion ff: core_clk skew 65.3 ps (limit 100)
    loop report func ss: bank read data to bank inputs    worst setup slack 22.1 ps
    loop report func ss: sensor outputs                   worst setup slack 1081.0 ps
    loop report func ss: sensor inputs                    worst setup slack 1191.3 ps
    loop report func ff: sensor inputs                    worst hold slack 50.8 ps
    flat timing func ff: hold   u_capture1         -217.5  u_capture1/u_ring/verdict_valid_q$_SDFF_PN0_/D   (bad case, refused)
    clock insertion ss: FAIL (15312 clock pins over the SDC's 20 ps slew limit)                              (bad case, refused)
    PASS  VDD at u_sensor: 0.417% of 0.7 V (at most 1.5%)
    PASS  VSS at u_sensor: 0.606% of 0.7 V (at most 1.5%)
    sensor-ir: PASS
    scan_shift: PASS     (partition: 8 chains; top: 36 chains)
    four-state: PASS in 3 s, 622004 checks from edge 7 to 2429, 186 clock gates, 24 packets, 1 register read
    scan_chains: 5100 scan flops, 8 chains, 2 failures                                                     (bad case, refused)
    make signoff: every step passed

Release runs
------------

Both in the development checkout, whose ``build/`` points at this run's databases, with the locked
limits compared (``lock`` passes) and ``signoff/pending`` empty. The partition's ran once its views were
written, the top's once its final database was; the top's release run compared ``record`` with the
committed figures before this run's ``--record`` pass had written its own, which turned out equal.

Partition, ``signoff run signoff/dmc_capture.toml --release -j 4`` (16:53 to 17:06)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=22.89 period_ns=0.941 setup_slack_ns=0.024348 hold_slack_ns=0.005189 timed_endpoints=22026 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmc_capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/dmc_top.toml --release -j 6`` (18:40 to 19:14)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 283 s
    PASS  drc          3 of 3 items passed, 2073 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=142.37 period_ns=0.941 setup_slack_ns=0.022145 hold_slack_ns=0.004993 timed_endpoints=34842 exceptions=8 excepted_endpoints=8 max_delays_ns=0.941
    SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off views
--------------

``make handoff`` in the run's checkout after make signoff (19:35 to 19:53), then ``make images``::

    liberty_slew_tables: .../dmc_top_slow.lib: 21700 constraints as tables over 8 slews, max_transition 320 on 5523 inputs
    READ .../dmc_top/dmc_top_func.sdc: worst setup 22.1 ps, worst hold 16.8 ps at SS, clocks core_clk ctrl_clk
    READ .../dmc_capture/dmc_capture_func.sdc: worst setup 22.9 ps, worst hold 19.6 ps at SS, clocks core_clk
    READ .../budgets/u_capture3.sdc: worst setup 60.6 ps, worst hold 24.5 ps at SS, clocks core_clk
    8 of 112 setup budgets (port group and instance) exceed the specification's share
    handoff check: PASS, 34 files read

The top's LEF and its slow and fast Liberty views, the budget table (``budgets.txt``) and the four layout
pictures are the seventh run's to the byte. Mean register latency from the clock pin: top 479.40 ps at
SS, 372.95 ps at TT, 315.52 ps at FF; partition 224.05, 172.21 and 144.32 ps.

What this run shows, and what it does not
-----------------------------------------

It shows that the committed flow rebuilds both levels from an empty build, that the sign-off command
passes at both levels (also under the release bars, with the locked limits compared) and that every
project check passes, all in one ``make signoff``. It repeats the seventh run's layouts exactly, so the
layout figures of that run's record stand for this one too. It does not widen any margin: the weak
points listed below (thin hold, the routed ECO's reroute, the flow's timing of ``scan_out``,
the view tables' end at 480 ps, the measured balance offset) are the same.

Weak points of release 1.0
--------------------------

As the README listed them while release 1.0 was the signed-off design, each with the run that shows it:

- The routed ECO moves slack after it has judged it, because it routes every signal net again
  (routing only the touched nets stopped with DRT-1231 at both levels in the second run). Its own
  routing took 27.2 ps in the fourth run, 26.6 ps in the sixth and about 20 ps in the seventh. The
  eighth run rebuilt the seventh's layout to the byte, so its loss is the seventh's. The threshold-swap
  stage after the ECO judges on the final wires, but can only speed up cells that have a faster flavour.
- The top's flow SDC times ``scan_out`` by the scan clock, while sign-off's functional constraints give
  it the core clock's 470 ps budget. The flow's repair therefore never saw ``scan_out[33]``, which missed
  by 13.0 ps in the seventh run's sign-off before the threshold-swap stage. That stage reads sign-off's
  constraints for this reason, but the earlier stages don't, and the eighth run used the same flow SDC.
- The partition view's slew tables end at 480 ps. On the sixth run's top, the top's timing with these
  views read the sixth run's failing path with 24 ps more slack than flat timing, at a 434 ps edge
  (seventh run record, changes before the run). The 320 ps pin limit bounds that error, and no pin is
  over it in the eighth run, but only flat timing measures what is left below the limit.
- Hold margins are thin in the eighth run's sign-off at FF, +5.0 ps at the top (the output FIFO macro's
  input, an estimate on the macro's typical-only view) and +5.2 ps in the partition.
- The top's clock balance carries a fixed offset (``DMC_CLOCK_BALANCE_OFFSET``, 40 ps), set from the
  37 ps measured once in the second run (run record "Clock trees", third pass). No later run measured
  the offset again. The eighth run's core skew, 80.4 ps of 100 at SS, was reached with it.
- 1.0 has no spare cells, so any later change to its logic needs new cells in the base layers.
  No stage of the flow places spares, and no run has counted them. The release 1.1 ECO that added them (at
  f6605ce) is not part of the current build.
