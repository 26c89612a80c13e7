Sixth routed run: make signoff on an empty build, on a new machine
===================================================================

This run repeats the fifth (``runs/closure_fifth_run.rst``), whose machine was shut down while the
top was in detailed route. It builds both levels from committed files with ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone whose ``build/`` is an empty folder, on a new machine of
the same kind (15 cores, 47 GB). No flow setting changed against the fifth run.

Command and commits
-------------------

::

    git clone <repository> repo && cd repo && ln -s <empty folder> build
    make signoff SIGNOFF_FLAGS=--record

Started at commit f87d697 on an empty build (03:45 UTC). The checkout was fast-forwarded to 758728b
(five minutes in) and to later commits that change only documents, ``signoff/pending`` and
``runs/signoff.csv``; the Makefile, the flow and the sources are those of f87d697 throughout. Both
levels run on 8 threads. Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) ran
beside it at 758728b and passed in 16 min 40 s.

Partition
---------

The partition's flow took 34 minutes from synthesis to its pre-ECO database (03:45 to 04:29) and read
as in the fourth and fifth runs: setup +10.05 ps, hold +2.73 ps, 4 slew violations. Its ECO inserted
4 slew buffers, 3 setup buffers and 2 hold cells, routed 1,141 nets again around the new cells,
destroyed the wires of 25,090 signal nets and routed along its own guides to 0 violations (detailed
route 44 minutes); its views were written at 05:18. Its clock latency from the pin is 224.05 ps at SS,
172.21 ps at TT and 144.32 ps at FF, the fifth run's to the hundredth of a picosecond.

A release run of this partition in the development checkout, with its ``build/`` pointing at this
run's partition (``signoff run signoff/dmc_capture.toml --release -j 4``, lock compared), passes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  lvs          7 of 7 items passed, 74 s
    PASS  routing      6 of 6 items passed, 257 s
    PASS  rtl          7 of 7 items passed, 300 s
    PASS  electrical   13 of 13 items passed, 325 s
    PASS  slack        36 of 36 items passed, 325 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lookups_per_kcycle=500 bench_cycles=21097 synth_cells=19430 die_area_um2=12961 core_area_um2=12029 cell_area_um2=3924.7 wire_length_um=1.8686e+05 power_mw=22.89 period_ns=0.941 setup_slack_ns=0.024348 hold_slack_ns=0.005189 timed_endpoints=22026 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmc_capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal the fifth run's (``runs/signoff.csv``), so the partition's layout repeats from an
empty build.

Top
---

The top's flow began at 05:19, once the partition's views were written, and reached its pre-ECO
database at 06:21 (synthesis to the tree 13 minutes, global route 6, detailed route 38, with 0
overflow at global route). The flow's figures at SS before the ECO (the ECO's read of the routed
parasitics): setup -41.4 ps (276 endpoints, ``u_framer/header[172]``), hold -3.95 ps
(``u_capture0/scan_in[0]``), 25 slew pins over the limit; the fourth run read -63.7 ps with the fourth
run's partition.

The ECO (``flow/scripts/eco_repair.tcl``, setup margin 40 ps since 7b2cccb) inserted 21 slew buffers
in 24 nets; for setup it resized 199 cells (33 up, 166 to a faster threshold), inserted 7 buffers,
cloned 2 cells and swapped pins on 20, and read +31.0 ps on its own reading (4 endpoints stayed under
the 40 ps margin, the worst ``u_capture2/adm_valid``); 12 hold buffers took hold to +5.0 ps. With 224
cells new or resized, it destroyed the wires of 28,599 signal nets, kept the clock wires and routed
along its own guides to 0 violations in 42 minutes (07:07).

Before ``make signoff`` reached the top's sign-off, the sign-off command's ``slack``, ``routing`` and
``equiv`` checks were run on this top in the development checkout (``--only slack,routing,equiv -j 4``),
to know which pending rows still had a miss under them::

    PASS  equiv        6 of 6 items passed, 76 s
    FAIL  slack        36 of 37 items passed, 163 s
            fail pending/*: nothing fails under the pending row dmc_top:slack: remove the row
    FAIL  routing      6 of 7 items passed, 316 s
            fail pending/*: nothing fails under the pending row dmc_top:routing: remove the row
    figures: wire_length_um=4.7523e+05 period_ns=0.941 setup_slack_ns=0.00439 hold_slack_ns=0.004345

Both rows were removed (commit 12fb485) and pulled into the run's checkout before its top sign-off
began. The ECO's reading of +31.0 ps became +4.4 ps at sign-off: its own new routing took 26.6 ps,
against 27.2 ps in the fourth run, which is what the margin of 40 ps was set for. ``equiv`` passes on
the routed top for the first time since the third run, with the scan reorder's fix.

Sign-off of both levels in make signoff
---------------------------------------

Partition (``--record``), 07:10 to 07:23::

    SIGNOFF PASS dmc_capture: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top (``--record``), 07:23 to 07:50. It began a minute before the commit that removed its two stale
pending rows reached the checkout, so it read them and failed on them alone::

    PASS  equiv        6 of 6 items passed, 49 s
    PASS  electrical   13 of 13 items passed, 76 s
    FAIL  slack        36 of 37 items passed, 77 s
            fail pending/*: nothing fails under the pending row dmc_top:slack: remove the row
    PASS  lvs          7 of 7 items passed, 370 s
    FAIL  routing      6 of 7 items passed, 477 s
            fail pending/*: nothing fails under the pending row dmc_top:routing: remove the row
    PASS  gatesim      22 of 22 items passed, 485 s
    PASS  ir           2 of 2 items passed, 525 s
    PASS  rtl          6 of 6 items passed, 994 s
    PASS  drc          3 of 3 items passed, 1600 s
    PASS  clocks       13 of 13 items passed, 1616 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dmc_top (not signed off): 26 passed; failed: routing, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Top figures: setup +4.4 ps (SS; +112.4 ps TT, +166.6 ps FF), hold +4.3 ps at FF in both modes (the
output FIFO macro's ``wd_in[46]``), 0 slew or capacitance pins over, clock-pin slew 50.7 ps at TT,
port-register skew at most 14.0 ps (core, at FF) and 13.6 ps (control), IR 1.12% VDD and 1.66% VSS with the
partitions' load, 142.4 mW, 30,733 placed cells, 71.5% utilization, 0 router and DRC markers.
``make top-signoff SIGNOFF_FLAGS=--record`` was run again in the same checkout after ``make signoff``
ended (08:03 to 08:32), with the pending list of commit ff1321e (the flat timing row alone), on the
same databases::

    SIGNOFF PASS dmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures, written to that checkout's ``runs/signoff.csv``, equal the committed file's.

Project scripts in make signoff
-------------------------------

``make flat-timing`` (fails)::

    flat timing func ss: setup  core_clk            -17.2  u_capture3/u_regs/request_valid$_SDFF_PN0_/D
    flat timing func ss: setup  ctrl_clk             24.8  u_csr/cfg_wdata[1]$_DFF_P_/SI
    flat timing func ss: hold   core_clk             12.4  u_fifo/mirror_tdata[96]$_DFF_P_/SI
    flat timing func ss: FAIL (setup core_clk -17.2 ps)
    flat timing shift ss: PASS
    flat timing func ff: hold   core_clk              4.3  u_fifo/u_ram/u_ram/wd_in[46]
    flat timing func ff: PASS
    flat timing shift ff: PASS

``make clock-insertion`` (passes)::

    clock insertion ss: core_clk insertion min 439.7 max 529.8 mean 494.5 ps over 25748 sinks (limit 600)
    clock insertion ss: ctrl_clk insertion min 452.2 max 474.2 mean 459.3 ps over 176 sinks (limit 715)
    clock insertion ss: core_clk skew 90.1 ps (limit 100), earliest u_capture2/u_ring/buffer_data[172]$_DFF_P_/CLK 439.7, latest u_capture0/u_arbiter/line_count[107]$_SDFFE_PP0P_/CLK 529.8
    clock insertion tt: core_clk skew 77.3 ps (limit 100)
    clock insertion ff: core_clk skew 71.9 ps (limit 100)

``make loop-report``::

    loop report func ss: bank read data to bank inputs    worst setup slack 5.5 ps
    loop report func ss: sensor outputs                   worst setup slack 1073.5 ps
    loop report func ss: sensor inputs                    worst setup slack 1185.4 ps
    loop report func ff: sensor inputs                    worst hold slack 28.4 ps

Every other step passed: ``top-check`` (orientations, channels 8.04 um, SLVT 11.5% of 30,730 cells)
and its bad case, ``flat-timing-cases``, ``clock-insertion-cases``, ``sensor-ir`` (0.417% VDD, 0.607%
VSS) and its case, ``scan-shift`` (the partition's 8 chains, 5,100 stages; the top's 36 chains, 5,538
stages) and its cut and inverted cases, ``four-state`` (622,004 checks) and its cases,
``capture-check`` and its cases. ``make signoff`` ended at 08:03 with ``make signoff: failed:
top-signoff flat-timing`` (exit 2), 4 h 18 min after it began.

The flat miss
-------------

One endpoint fails (a search of every setup endpoint below 0 ps at SS in the functional mode, in sta
with the flat design of ``scripts/flat_design.tcl``, found only this one). Its path, from the flat
report::

     1   26.9  424.2  209.4 1035.7 ^ _35407_/Y (AND3x1_ASAP7_75t_R)
     1    0.8   48.6  247.4 1283.1 ^ u_capture3/hold7090/Y (HB4xp67_ASAP7_75t_R)
     1   11.4   77.0   54.3 1337.4 ^ u_capture3/input467/Y (BUFx2_ASAP7_75t_L)
                18.9    0.1 1395.8 ^ u_capture3/u_regs/request_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                             -17.2   slack (VIOLATED)

``u_csr/cfg_addr[12]`` (control clock) decodes through ``_35407_`` into ``partition_cfg_valid[3]``, a
net of 25.9 fF of wire from the top's center to ``u_capture3``'s pin ``cfg_valid``; the pin sees a 434 ps
slew. The partition's hold cell on that input then takes 247 ps. The same path in the top's own
timing, with the partition by its Liberty view, meets by +129.1 ps at the pin: the view's setup
constraint on ``cfg_valid`` is a scalar (-22.2 ps rise), written from the partition's own constraints
with a ``BUFx2`` driving each input, so the slow edge costs nothing, and the view gives the pin no
``max_transition``, so neither the top's repair nor the sign-off command's ``electrical`` check sees a
slew limit there. In the top's timing, 23 of the 5,660 partition input pins get more than 320 ps (the
kit's limit on a cell input) and 173 more than 150 ps, the worst ``verdict_slot`` at 450 ps. The fix
is to give the partition's views a slew limit on their input pins (the top's repair then buffers
those nets), or to drive each partition input in the top with a buffer placed at the pin; it needs a
new top build and has not run.

A probe showed that the sign-off command sees these pins once the view carries a limit: copies of this
run's three partition views with ``max_transition : 320;`` added to each of their 1,415 input pin
groups (a script outside the repository; the flow's views are unchanged), given to ``signoff run
signoff/dmc_top.toml --only electrical -D capture_views=<copies>``::

    FAIL  electrical   7 of 13 items passed, 118 s
            fail slew/func/SS: 23 pins over; worst u_capture3/verdict_slot[2] 0.4495 ns (at most 0.32), u_capture1/verdict_slot[1] 0.449 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; ...
            fail slew/func/FF: 4 pins over; ...

Whether a limit of 320 ps is enough to close the flat miss was not measured: ``cfg_valid`` of
``u_capture3`` arrives at 434 ps, and the hold cell's delay at 320 ps was not read.

Release runs
------------

Both in the development checkout, whose ``build/`` points at this run's databases of both levels, with
the locked limits compared (``lock`` passes) and the pending list holding only the flat timing row.

Partition, ``signoff run signoff/dmc_capture.toml --release -j 4`` (05:20 to 05:33)::

    SIGNOFF PASS dmc_capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/dmc_top.toml --release -j 8`` (07:49 to 08:18), after
``runs/signoff.csv`` took this run's top figures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 555 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=142.35 period_ns=0.941 setup_slack_ns=0.00439 hold_slack_ns=0.004345 timed_endpoints=34842 exceptions=8 excepted_endpoints=8 max_delays_ns=0.941
    SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off by the sign-off command. Release 1.0 of the unit is not declared, because the
project's flat timing fails (above).

Hand-off package
----------------

``make handoff`` ran in the run's checkout once the top's database was final (07:24 to 07:30, beside
the sign-off steps): it wrote the top's three timing views, the package and the partition budgets, and
its check passed::

    handoff check: PASS, 34 files read
    READ .../dmc_top/dmc_top_func.sdc: worst setup 4.2 ps, worst hold 12.4 ps at SS, clocks core_clk ctrl_clk
    READ .../dmc_capture/dmc_capture_func.sdc: worst setup 22.9 ps, worst hold 19.6 ps at SS, clocks core_clk
    READ .../budgets/u_capture3.sdc: worst setup 3.2 ps, worst hold 24.5 ps at SS, clocks core_clk

The top's mean register latency from its clock pin is 485.33 ps at SS, 378.39 ps at TT and 320.69 ps
at FF. ``make images`` then drew both routed levels for the README.

Next
----

- Give the partition's timing views a slew limit on their input pins (``max_transition`` in each input
  pin of the view that ``flow/scripts/block_views.tcl`` writes), so that the top's repair buffers the
  nets into the partitions; check that the sign-off command's ``electrical`` check then sees the 23
  pins over 320 ps on this run's top, rebuild the top and run flat timing again.
- The top's margins (setup +4.4 ps, hold +4.3 ps, loop +5.5 ps) and the flat skew (90.1 of 100 ps)
  leave little for such a change: read them again in that build.
