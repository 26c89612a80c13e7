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

The same miss as the reported one. The flow's own timing at SS on the final database and its SPEF (an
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

``make signoff SIGNOFF_FLAGS=--record`` on the final databases of both levels in that folder, started at
18:47 UTC: running.
