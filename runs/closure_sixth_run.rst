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
along its own guides to 0 violations in 42 minutes (07:09).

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
