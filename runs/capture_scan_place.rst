Capture partition: scan insertion and placement at CAND_DEPTH 32
================================================================

Run: ``make capture-check capture-check-cases capture-timing`` (variant ``scan32``, 4
threads), after the scan scripts were added to the partition's hooks.

First attempt
-------------
The floorplan check failed on two items::

   FAIL   supplies     2 supply pins on no net scan_enable_buffer/VDD scan_enable_buffer/VSS
   FAIL   pin_sides    1836 ports, 2 off their edge {return_slot[0] (100.23, 41.04)} {return_valid (100.23, 41.15)}

The scan enable buffer is dont_touch, and ``global_connect`` skips such cells (ODB-0383). The
inner-edge pins were spread up to 2 um below the core top less the macro height, but the
ring macros snap to the row grid up to 2.1 um lower, so the last two pins fell level with
the header macros. A first fix that connected the buffer's pins directly stopped with
``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance scan_enable_buffer``.

Fix: ``connect_supplies.tcl`` lifts the dont_touch mark for the moment it joins a cell's
supply pins, and the pin span keeps 4 um clear of the macros.

Result
------
All checks pass, the two bad cases (a mirrored macro, M7 in the settings) and the cut chain
fail as they should. 5,100 scan flops in 8 chains of 637 or 638.

================================== ============= ============= =========
stage (SS, func constraints)       WNS           TNS           area um2
================================== ============= ============= =========
global placement, no scan (16)     +118.8 ps     0             6,115
global placement, no scan (32)     +76.0 ps      0             6,528
global placement, scan (32)        -118.5 ps     -151 ps       6,947
detailed placement, scan (32)      +63.9 ps      0             6,947
================================== ============= ============= =========

At global placement the two failing endpoints were scan outputs whose chains end far from
their ports; the repair ahead of detailed placement buffers them. Die 100.3 x 129.2 um,
height to width 1.288, 57.7% utilization, 5.1% SLVT. Clocks are ideal, so hold and the
clock tree's share are not in these figures; no global route was run on this variant.
