Runs
====

Setup and hold are at the SS corner with the functional constraints, 5% derates and 30 ps of setup
uncertainty. Placement rows are on ideal clocks, so their hold is not measured. Rows from the
clock tree on are propagated, with estimated parasitics up to global route and the sign-off
command's extraction for the routed rows. Area is the flow's design area: standard cells and
macros, and at the top the four partitions too. Hold figures of the flow's stages include its
10 ps repair margin; sign-off figures do not.

============================== ================== ======== ======== ===== ======== === ======== ======================
level, variant                 stage reached      WNS (ps) TNS (ps) hold  overflow DRC area um2 record
============================== ================== ======== ======== ===== ======== === ======== ======================
dmc_capture, depth 8/16/32     synthesis          -        -        -     -        -   -        capture_depth.rst
dmc_capture, depth 16, no scan global placement   +118.8   0        -     -        -   6,115    capture_scan_place.rst
dmc_capture, depth 32, no scan global placement   +76.0    0        -     -        -   6,528    capture_scan_place.rst
dmc_capture, depth 32, scan    global placement   -118.5   -151     -     -        -   6,947    capture_scan_place.rst
dmc_capture, depth 32, scan    detailed placement +63.9    0        -     -        -   6,947    capture_scan_place.rst
dmc_capture, base, ab542c5     detailed placement +88.5    0        -     -        -   6,944    top_place.rst
dmc_top, interim abstract      global placement   -269.3   -13,356  -     -        -   68,101   top_place_interim.rst
dmc_top, interim abstract      placement repair   -86.6    -4,648   -     -        -   68,116   top_place_interim.rst
dmc_top, base, ab542c5         global placement   -281.4   -2,440   -     -        -   71,693   top_place.rst
dmc_top, base, ab542c5         placement repair   +0.9     0        -     -        -   71,751   top_place.rst
dmc_capture, LVT tree          clock tree         met      0        -     -        -   -        clock_trees.rst
dmc_capture, LVT tree          global route       -        -        -     failed   -   -        clock_trees.rst
dmc_capture, gates 2 ahead     clock tree         met      0        +9.1  -        -   7,677    clock_trees.rst
dmc_capture, gates 2 ahead     global route       +7.2     0        -     0        -   7,677    capture_signoff.rst
dmc_capture, 854cb4d           sign-off, routed   +29.7    0        -3.6  0        0   7,608    capture_signoff.rst
dmc_top, 2db655f               clock tree         -49.7    -200     -3.2  -        -   -        top_signoff.rst
dmc_top, 2db655f               global route       -        -        -     0        -   -        top_signoff.rst
dmc_top, 2db655f               sign-off, routed   -242.3   -        -66.7 0        194 -        top_signoff.rst
both levels, flat              sta, routed        -238.8   -        -67.9 -        -   -        top_signoff.rst
dmc_capture, p1 (no leads)     clock tree         met      0        +8.1  -        -   -        clock_trees.rst
dmc_capture, p1e (clusters 30) global route       met      0        -     0        -   -        clock_trees.rst
dmc_capture, rc1               sign-off, routed   -12.4    -        +0.4  0        0   -        closure_second_run.rst
dmc_capture, rc2 (base)        sign-off, routed   +10.1    0        +2.7  0        0   7,503    closure_second_run.rst
dmc_top, t2 (old views)        clock tree         -24.1    -55      -27.5 -        -   -        clock_trees.rst
dmc_top, base (fe9ad81 RTL)    global route       -2.3     -2       -     0        -   -        hold.rst
dmc_top, base (fe9ad81 RTL)    sign-off, routed   -14.5    -        -6.6  0        1   -        closure_second_run.rst
both levels, flat, second run  sta, routed        -12.7    -        +2.8  -        -   -        closure_second_run.rst
dmc_capture, ECO (base)        sign-off, PASS     +12.6    0        +3.6  0        0   -        closure_second_run.rst
dmc_top, base + ECO partition  sign-off, routed   -17.8    -        -12.7 0        1   -        closure_second_run.rst
both levels, flat, ECO part.   sta, routed        -16.0    -        -3.3  -        -   -        closure_second_run.rst
dmc_top, t6 (third pass)       clock tree         -1.5     -3       +7.9  -        -   -        clock_trees.rst
dmc_top, t4 (channel cells)    routed, flow       -82.8    -        +6.5  -        0   -        clock_trees.rst
dmc_capture, make signoff      sign-off, PASS     +12.6    0        +3.6  0        0   -        closure_third_run.rst
dmc_top, make signoff          global route       +0.6     0        +10.0 0        -   -        closure_third_run.rst
dmc_top, make signoff (ECO)    sign-off, routed   -160.1   -        -6.0  0        0   -        closure_third_run.rst
both levels, flat, 3rd run     sta, routed        -157.3   -        +2.2  -        -   -        closure_third_run.rst
dmc_top, eco3 (3rd run + ECO)  sign-off, routed   -74.0    -        +5.2  0        -   -        closure_fourth_run.rst
dmc_top, eco4 (keep guides)    sign-off, routed   -57.7    -        +3.3  0        -   -        closure_fourth_run.rst
dmc_capture, make signoff 4th  sign-off, routed   -8.1     -        +2.2  0        0   -        closure_fourth_run.rst
dmc_capture, peco (ECO trial)  sign-off, routed   +24.3    -        +5.2  0        -   -        closure_fourth_run.rst
dmc_top, make signoff (4th)    sign-off, routed   -6.7     -        +4.6  0        1   -        closure_fourth_run.rst
both levels, flat, 4th run     sta, routed        -22.9    -        +3.5  -        -   -        closure_fourth_run.rst
dmc_capture, make signoff 5th  sign-off, PASS     +24.3    -        +5.2  0        0   -        closure_fifth_run.rst
dmc_capture, make signoff 6th  sign-off, PASS     +24.3    -        +5.2  0        0   -        closure_sixth_run.rst
dmc_top, make signoff 6th      pre-ECO, routed    -41.4    -        -4.0  0        -   -        closure_sixth_run.rst
dmc_top, make signoff 6th      sign-off, PASS     +4.4     -        +4.3  0        0   -        closure_sixth_run.rst
both levels, flat, 6th run     sta, routed        -17.2    -        +4.3  -        -   -        closure_sixth_run.rst
dmc_capture, make signoff 7th  sign-off, PASS     +24.3    -        +5.2  0        0   -        closure_seventh_run.rst
dmc_top, make signoff 7th      pre-ECO, routed    -45.7    -        -2.0  0        -   -        closure_seventh_run.rst
dmc_top, make signoff 7th      sign-off, routed   -13.0    -        +5.0  0        0   -        closure_seventh_run.rst
both levels, flat, 7th run     sta, routed        -9.8     -        +5.0  -        -   -        closure_seventh_run.rst
dmc_top, 7th + swap stage      sign-off, PASS     +22.1    -        +5.0  0        0   -        closure_seventh_run.rst
both levels, flat, 7th + swaps sta, routed        +20.2    -        +5.0  -        -   -        closure_seventh_run.rst
dmc_capture, make signoff 8th  sign-off, PASS     +24.3    -        +5.2  0        0   -        closure_eighth_run.rst
dmc_top, make signoff 8th      pre-ECO, routed    -45.7    -        -2.0  0        -   -        closure_eighth_run.rst
dmc_top, make signoff 8th      sign-off, PASS     +22.1    -        +5.0  0        0   -        closure_eighth_run.rst
both levels, flat, 8th run     sta, routed        +20.2    -        +5.0  -        -   -        closure_eighth_run.rst
dmc_capture, ECO 1.1 try 1     sign-off, routed   +26.5    -        +4.9  -        0   -        eco1_layout.rst
dmc_capture, ECO 1.1 try 2     detailed route     -        -        -     18,923   -   -        eco1_layout.rst
dmc_capture, ECO 1.1 try 3     detailed route     -        -        -     10,691   -   -        eco1_layout.rst
dmc_top, ECO 1.1 step 1        detailed route     -        -        -     1,724    -   -        eco1_layout.rst
dmc_capture, ECO 1.1 try 5     detailed route     +15.7 e  -        +3.2e 2,726    86  -        eco1_layout.rst
dmc_capture, try 5 + halo      sign-off, part     -1283.3  -227200  +7.3  183      7   -        eco1_layout.rst
dmc_top, ECO 1.1 try 5         detailed route     +10.1 e  -        +4.2e 45       -   -        eco1_layout.rst
dmc_capture, ECO 1.1 try 6     detailed route     -1001.6  -50616   +1.7  99       0   -        eco1_layout.rst
dmc_capture, try 6 repair 1    sign-off, part     -505.7   -12770   +2.0  80       0   -        eco1_layout.rst
dmc_capture, try 6 repair 2    sign-off, part     -321.9   -5228    +2.0  -        0   -        eco1_layout.rst
dmc_top, try 6, 45% and pads   detailed route     -829.0 e -        -8.7e 0        36  -        eco1_layout.rst
dmc_capture, try 7 (make)      detailed route     -664.5   -29980   +1.0  0        0   -        eco1_layout.rst
dmc_capture, try 7 repair 1    detailed route     -315.9   -3930    +1.5  -        0   -        eco1_layout.rst
dmc_capture, try 7 repair 2    sign-off, FAIL     -113.7   -2291    +2.2  -        0   4119.7   eco1_layout.rst
dmc_capture, try 7 repair 3    sign-off, OPEN     -136.9   -2917    +2.2  -        0   4123.6   eco1_layout.rst
dmc_capture, try 8 r3, moves   sign-off, part     -368.3   -6608    +2.1  -        0   -        eco1_layout.rst
dmc_capture, try 8 r3, trial   sign-off, part     -83.7    -1520    +2.5  -        0   -        eco1_layout.rst
dmc_capture, try 8 repair 3    sign-off, OPEN     -81.4    -1404    +2.3  -        0   4123.3   eco1_layout.rst
dmc_capture, try 8, sweeps     sign-off, part     -254.3   -4015    +2.2  0        0   -        eco1_layout.rst
dmc_top, try 8 step 1          detailed route     -954.5   -83923   -1.4  -        0   -        eco1_layout.rst
dmc_top, try 8 repair 1        detailed route     -895.1   -57302   -1.6  -        0   -        eco1_layout.rst
dmc_top, try 8 repair 2        detailed route     -618.1   -31526   -1.8  -        0   -        eco1_layout.rst
dmc_top, try 8 repair 3        sign-off, part     -606.1   -19040   -0.4  -        0   -        eco1_layout.rst
dmc_capture, e179f7c           routed ECO, views  +25.9    0        -     -        -   -        defects_run.rst
dmc_top, e179f7c..823677f      clock tree, crash  -        -        -     -        -   -        defects_run.rst
dmc_capture, 54ba1d0           sign-off, FAIL     +8.7     0        -8.5  -        0   -        defects_second_run.rst
dmc_capture, 1c6e7e1 hold      sign-off, part     +8.7     0        +3.4  -        -   -        defects_second_run.rst
dmc_capture, 5112cdc           sign-off, PASS     +8.9     0        +3.5  -        0   -        defects_second_run.rst
dmc_top, 29caf6a               sign-off, PASS     +21.1    0        +3.1  -        0   -        defects_second_run.rst
dmc_capture, 06de1ad make      sign-off, PASS     +8.9     0        +3.5  -        0   -        defects_second_run.rst
dmc_top, 06de1ad make          sign-off, PASS     +21.1    0        +3.1  -        0   -        defects_second_run.rst
both levels, flat, 06de1ad     sta, routed        +5.5     -        +3.1  -        -   -        defects_second_run.rst
dmc_capture, 06de1ad release   release, PASS      +8.9     0        +3.5  -        0   -        defects_second_run.rst
dmc_top, e26b059 release       release, PASS      +21.1    0        +3.1  -        0   -        defects_second_run.rst
dmc_top, 908e32b from empty    electrical, part   -        -        -     -        -   -        empty_build_run.rst
dmc_capture, aff31c6 empty     sign-off, PASS     +8.9     0        +3.5  -        0   -        empty_build_run.rst
dmc_top, aff31c6 empty         sign-off, PASS     +20.4    0        +3.8  -        0   -        empty_build_run.rst
both levels, flat, aff31c6     sta, routed        +8.5     -        +3.8  -        -   -        empty_build_run.rst
============================== ================== ======== ======== ===== ======== === ======== ======================

The e179f7c rows are the first run of both levels with the counters and three mends in the RTL; the
partition's WNS is the flow's final report (``defects_run.rst``).
The 54ba1d0 rows are the second run, from an empty build; "1c6e7e1 hold" is the same partition after
the hold stage, read by the sign-off command's slack check alone (``defects_second_run.rst``).
The 06de1ad rows are ``make signoff`` as one command on the final databases of both levels (the second
run finished by the stages of 5112cdc to 49b9c87); every step passed.
The 908e32b row is the top of a build from an empty folder, read by the sign-off command's electrical
check alone (``_25632_/A2`` 0.3248 ns against 0.32 at SS). The aff31c6 rows are ``make signoff`` on a
build from an empty folder with the top's routed ECO at a 20% slew margin; the top's row is its sign-off
run after two pending rows that nothing failed under were removed (``empty_build_run.rst``).

Release 1.0 is the eighth run: ``make signoff`` from an empty build of commit 96c8929 passed every
step, and the ``--release`` runs of both levels on its layouts pass (``closure_eighth_run.rst``).
The ECO rows of release 1.1 are trials on the eighth run's databases. The first try's slack leaves out
3,691 open nets, and no ECO'd database is routed clean yet (``eco1_layout.rst``). The fifth try's slack
figures (marked e) are the apply step's, on placement estimates for the new nets, before any route; its
markers are those left after twelve detailed passes. From the sixth try on, the slack of a routed ECO
database is OpenROAD's or the sign-off's on the sign-off command's extraction (the two agreed to the
picosecond on the sixth try's first repair); "repair N" is the database after the N-th round of the
repair stage on the routed database. The seventh try's second round failed its sign-off run only on
checks that are administrative (a drc pending row under which nothing failed, and no record row) besides
its open rows; its third round gave SIGNOFF OPEN. In the eighth try, "r3, moves" and "r3, trial" are third
rounds from the seventh try's second-round database that were not kept (the moves of failing cells, and
a trial without them with one setup pass); "repair 3" is the kept third round. The top's rows are read
by the repair stage on the sign-off command's extraction, the last by the sign-off run itself.
"sweeps" is step 1 alone with the apply step's placement sweeps, before any repair round.
