Build of both levels from an empty build folder, and the top's slew miss
========================================================================

``make signoff`` from an empty build at 908e32b, run from a clean checkout, failed at the top on two
items: ``dmc_top:electrical`` (slew at SS in both modes, ``_25632_/A2`` 0.3248 ns against 0.32) and
``dmc_top:record`` (wire length 4.8903e+05 um against 4.7597e+05 recorded, tolerance 9.52e+03). The
databases signed off at 06de1ad had been built by stages across three sessions
(``defects_second_run.rst``), so neither they nor ``runs/signoff.csv`` were what ``make`` rebuilds.

Reproduction
------------

A fresh clone of 908e32b, empty build folder, 8 threads: ``make capture-views``, then ``make
build/flow/results/asap7/dmc_top/base/6_final.odb``. An earlier session's stop ended it in the top's
routed ECO (``6_eco``), after the flow's ``finish``. Its recipe's remaining lines, the routed ECO and the
threshold-swap stage, were then run in the same folder at ac7f0fd as ``make top-eco`` and ``make
top-eco-vt`` (16:16 to 17:19 UTC). ac7f0fd differs from 908e32b only in the bench, ``signoff/pending``,
``runs/`` and the README, none of which the flow reads. The router's counts in the ECO's first pass
(2,671, 2,857, 5,030, 5,172 markers at 20% to 60%) equalled those of the stopped session.

``signoff run signoff/dmc_top.toml --only electrical`` on the result::

    OPEN  electrical   11 of 13 items passed, 89 s
            fail slew/func/SS: 1 pins over; worst _25632_/A2 0.3248 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _25632_/A2 0.3248 ns (at most 0.32)

The same item and figure as in the failing run above. The flow's own timing at SS on the final database and its SPEF (an
OpenROAD session outside the repository, reading the same files) gives the pin 324.8 ps as well.

Cause
-----

``_25632_/A2`` (AO22x2, R) is the one load of ``return_data[44]``, driven by the output pin of
``u_capture0`` at (106, 184) um; the load stands at (168, 101) um.

==================================== ============ ============= ===================================
database                             wire (fF)    slew at A2    state
==================================== ============ ============= ===================================
after ``finish``, before the ECO     33.7         283.7 ps      under the ECO's 288 ps target
after the ECO and both swap stages   39.0         324.8 ps      over the 320 ps limit
==================================== ============ ============= ===================================

The ECO's slew repair ran with a 10% margin (288 ps), found 22 pins over that target and put 21 buffers
in 22 nets; this net was not among them. The ECO then routes every signal net again from new guides
(``DMC_ECO_REROUTE_ALL``), and the net came out with 5.3 fF more wire. The threshold-swap stage could
change no cell on it (its driver is the partition), and the hold stage made no swap at all. No stage
after the reroute repairs data-pin slew.

Fix (aff31c6)
-------------

``flow/scripts/eco_repair.tcl`` takes its slew margin from ``DMC_ECO_SLEW_MARGIN`` (10 unless set), and
the top sets it to its ``SLEW_MARGIN`` of 20, the margin that the flow's own repair already keeps
(target 256 ps at SS). The partition's ECO keeps 10%.

Run at aff31c6
--------------

In the same folder, the top's ``finish`` outputs were moved aside and the flow's ``finish`` run again from
``5_route.odb`` (17:40 to 17:43): its ``6_final.odb`` is byte for byte the one of the first pass (MD5
076a6ac9...). Then ``make top-eco`` (17:43 to 18:38) and ``make top-eco-vt`` (18:38 to 18:45), 8 threads:

- ECO: 67 pins over the 256 ps target, 64 buffers in 66 nets and 1 cell resized; setup repair 294 cells
  resized and 12 buffers; 35 hold buffers; 286 cells new or resized, the wires of 28,278 nets destroyed;
  detailed route ended with 0 markers (46 min 33 s).
- Threshold-swap stage: setup -38.4 ps before, 93 swaps, +20.4 ps at the flow's slow corner; hold +11.5 ps
  at SS; the hold stage made 0 swaps, hold +3.8 ps at FF on the flow's SPEF.
- ``_25632_/A2`` is now driven by the new buffer ``wire12724`` (BUFx12f, R) over 17.2 fF: 53.9 ps at SS
  in the flow's timing, and no pin is over 300 ps there.

Final database MD5: ``6_final.odb`` 20f834db..., ``6_final.def`` 39f76c4e..., ``6_final.v`` 2ee1b1d1....

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the final databases of both levels in that folder, 8 threads,
18:47 to 20:16 UTC, beside the second build below and CI::

    SIGNOFF PASS dmc_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    FAIL  electrical   13 of 14 items passed, 210 s
            fail pending/*: nothing fails under the pending row dmc_top:electrical: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row dmc_top:record: remove the row
    SIGNOFF FAIL dmc_top (not signed off): 28 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt
    make signoff: failed: top-signoff

Every other step of it passed, and every bad case was refused. The ``--record`` runs wrote
``runs/signoff.csv``: the partition's rows are unchanged; the top's now read setup 0.020355 ns, hold
0.003778 ns, wire length 487,120 um, cell area 4,651.08 um2 and power 142.859 mW. With the two rows
removed from ``signoff/pending``, ``signoff run signoff/dmc_top.toml -j 8`` on the same database (19:41 to
20:13)::

    SIGNOFF PASS dmc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``lock`` is not applicable in a folder outside the project's workspace; ``signoff lock`` in the workspace
gave LOCK PASS.

Figures of the top's run: ``electrical`` 0 pins over at every corner and mode, worst the sensor's clock pin
0.02535 ns of 0.03 at SS; setup +20.4 ps at SS (``u_capture0/return_valid`` to ``u_framer/header[80]``),
hold +3.8 ps at FF (``u_fifo`` stage 3 entry 225 to the FIFO macro's ``wd_in[225]``), ``scan_out[33]``
+21.6 ps at SS; clock-pin slew at TT 52.9 ps of 60; port-register skew at SS 15.9 ps (core) and 20.4 ps
(control); drop 1.12% VDD, 1.67% VSS; 0 router violations, DRC and LVS pass. Project scripts: flat setup
+8.5 ps at SS inside ``u_capture1``, flat hold +3.8 ps at FF; write-back loop +26.1 ps; clock insertion
at SS 427.5 to 511.4 ps (core) and 438.2 to 496.2 ps (control), skew across both levels 83.9 ps at SS,
83.1 at FF, 78.1 at TT; SLVT share partition 9.9%, top 11.7% of 31,464 cells, unit 10.3%; scan shift 8
chains (5,115 stages) and 36 chains (5,563 stages).

Hand-off
--------

``make handoff`` on the same databases (20:22 to 20:35 UTC): ``handoff check: PASS, 34 files read``;
partition budgets at SS with the clock pins of ``u_capture0`` to ``u_capture3`` at 257.3, 253.5, 268.7 and
256.9 ps, 8 of 112 setup budgets (port group and instance) over the specification's share; the top's
functional SDC read back with worst setup +20.4 ps and hold +11.5 ps at SS.

Second build
------------

A second fresh clone, built from an empty folder with ``make capture-views`` (at ac7f0fd) and then ``make
build/flow/results/asap7/dmc_top/base/6_final.odb`` (at aff31c6, pulled before the top's first step),
8 threads, from 16:17 UTC beside the runs above. Its partition database and all three timing views are
byte for byte those of the build above (MD5 of ``6_final.odb`` e67c200d...; views 544bc58f...,
95af0643..., 77bd0e89...). Its top ended at 20:40 UTC. Its ``6_final.def`` and ``6_final.v`` are byte for
byte those of the build above (MD5 39f76c4e..., 2ee1b1d1...); its ``6_final.spef`` differs only in the
``*DATE`` line; its GDS has the same size and differs in 1,458 bytes, the first of them in the
header's date fields, the rest not traced; its ``6_final.odb`` has the same size
and differs in 395 bytes, which were not traced (the DEF, netlist and SPEF written from it agree).
