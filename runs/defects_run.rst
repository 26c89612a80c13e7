New run of both levels for the counters and three mends (first attempt)
=======================================================================

The head's RTL is release 1.0's with the saturating, loadable counters (eco/counters_*.patch, now in
``rtl/``, ``model/`` and ``tb/``) and three mends: the sensor controller's interval count held at its limit
while disabled, the output stage's first port rule taking an arriving beat, and the control clock,
``ctrl_clken`` and the sensor's clock during the unit reset (``dmc_clock_reset``). Since all of them change
RTL of a laid-out design, both levels are built again from an empty build, not by an ECO.

Tests before the layout
-----------------------

``tb/run_bench.sh`` at 0024147, all 12 runs pass. Each new check was run on copies of the tree with the
RTL before e179f7c::

    resets   BENCH FAIL: thermal_alarm did not change to 0 at edge 22106 after an enable that follows a disable
    (with the earlier steps made lenient in the copy, the alarm came 556, 678 and 756 edges late)
    stalls   BENCH FAIL: long stalls: 8 of 12 stalls failed
    resets   a control output changed at edge 2490, edge 5 of the unit reset with ctrl_clken high in the cycle after it
    resets   BENCH FAIL: the sensor clock rose at two consecutive core edges

On the head's RTL the twelve long stalls (400 to 800 cycles at full load, 74 or 75 beats owed) gave the
first grant 64 cycles after R six times and 65 cycles six times, counted to the edge that ends cycle 0.
The R4 check of ``test=review`` had counted to the edge that starts cycle 0 and still accepted 64 or 65;
the old output stage's extra write added the missing cycle. It now counts as the interface specification
does.

The stall sweep of ``test=stalls`` (one stall of L cycles every 150 cycles at full load, every lookup
mirrored) gave these idle cycles with ``mirror_tready`` high while beats stored before the stall were owed:

============ === === === === === === === === === === === === === === === === === === === ======
L            1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  16  17  18  19  20-100
head's RTL   10  11  11  11  9   7   5   11  11  10  9   8   7   6   5   4   3   2   1   0
before       11  11  12  9   11  9   8   5   12  11  10  9   8   7   6   5   4   3   2   1
============ === === === === === === === === === === === === === === === === === === === ======

With ``mirror_tready`` low in 2 of every 100 cycles at full load, 204 of 5,012 lookups were refused as
``BUSY`` (``FIGURE busy_percent_2_in_100 4.07``; 4.19% before). ``make four-state`` passed
(``four-state: PASS in 4 s, 623222 checks from edge 7 to 2429``) with both bad cases refused.

Reset timing on synthesized tops
--------------------------------

``constraints/dmc_top_reset.sdc`` holds u_clock_reset's registers at their values in the unit reset.
``scripts/reset_timing.tcl`` was run at SS on tops synthesized by the flow against the partition's placed
views, without parasitics, so both runs also fail on the missing SPEF. Before e179f7c::

    control clock gate enable 1, ctrl_clk period 941 ps
    ctrl_clken register data input 1
    sensor clock: gate enable none, period 941 ps
    ports: worst setup slack -14698.2 ps

The port slacks of these runs are not meaningful, since the synthesized clock net has no tree (the clock
arrives 14.6 ns late at the reference pin). On the head's RTL::

    ctrl_clken register data input 0
    sensor clock: gate enable 0, stopped
    ports: ctrl_clken held low, so no receiver acts during the reset

Layout
------

``make capture-views`` (8 threads) from 07:56 to 09:42 UTC built the partition at e179f7c: the routed ECO
found 4 setup endpoints and 22 hold endpoints (1 cell swapped, 22 hold buffers, 1,035 nets routed again),
and the flow's final report gives setup +25.9 ps at SS. The partition's sign-off run on that database
(``signoff run signoff/dmc_capture.toml -j 12``, without ``--record``) gave::

    figures: ... setup_slack_ns=0.025878 hold_slack_ns=0.004671 timed_endpoints=22086
    FAIL  gatesim      20 of 22 items passed, 352 s
            fail synth/test=functions: fails from ones: BENCH FAIL: SENSOR_CODES is valid before any conversion
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 13151 (at most 12970)
    SIGNOFF FAIL dmc_capture (not signed off): 27 passed; failed: gatesim, goals, record

From all ones the sensor model starts in a conversion. Its clock now stops during the unit reset, so that
conversion ends after the reset, and the controller keeps the code, as the interface specification says
for a conversion that spans a reset, while the bench's check takes any valid code before a start as a
fault. Before e179f7c the core-rate clock of the reset ran the model on through the reset. The die grew
because the partition's flow sizes it from its synthesized cells at 53% utilization, and the counters
raised them from 19,430 to 20,309. Both stand in ``signoff/pending``.

``make signoff`` then built the top. A trial at the same RTL with the partition's placed views had found
the sensor's new clock gate placed 200 um south of the sensor, so ``clock_trunk.tcl`` now puts a macro's
own gate below its clock pin (c7d6f51; the trial's second clock tree had it at (177.1, 235.2) um with 6 um
of gated wire). In the real run the clock-tree stage crashed twice::

    [INFO FLW-0952] scan_reorder: 4 chains, 2 hop buffers removed, wire 10629 um before and 17449 um after ...
    Signal 11 received
     2# odb::dbModITerm::getParent() const
     5# rsz::RepairDesign::repairDriver(...)

The trial had removed no hop buffer. scan_reorder destroyed the buffers and their nets in the database,
which left module pins behind for ``repair_design``. It now removes them with ``remove_buffers``. The top
was not run again in this session, so no top of the head's RTL is routed and none of the project's layout
scripts has run on it.

Not done
--------

The top's layout and sign-off, flat timing, clock insertion, the loop report and its bad case on real
layouts, reset timing on a routed top and its bad case, the SLVT share of both final databases, the drop at
the sensor, scan shift, the hand-off views and the release runs. The partition's SLVT share was read only on
its clock-tree database (9.9%).
