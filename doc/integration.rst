=================================
DOLORES-DMC integration notes
=================================

The chip places DOLORES-DMC once, as the hard macro ``dmc_top`` of 352.728 x 290.250 um in ASAP7. Inside it
the four capture partitions sit in the corners and the top's logic, the suppression table and the thermal
sensor fill the center column (specification, Floorplan). The unit routes its signals on M1 to M7 and its
supply on M8 and M9, and its abstract blocks every layer from M1 to M9 over the whole outline, so the chip
routes nothing across it. The chip connects the signal pins on the four edges and the VDD and VSS straps on
M9.

Every layout, timing, clock and power figure below is from the final databases of both levels at the head
of ``main`` (run record "New run of both levels for the counters and three mends (second attempt)",
section "Sign-off of the final databases"): ``make signoff`` at commit 06de1ad, which passed the sign-off
command at both levels and ran every project script on them; the ``--release`` runs of both levels on the
same layouts; and the hand-off package that ``make handoff`` built from them. The record gives the stages
that built the databases.

The head's layouts are now those that ``make`` builds from an empty build folder (run record "Build of both
levels from an empty build folder, and the top's slew miss", sections "Run at aff31c6" and "Sign-off"):
``make signoff`` at aff31c6 and the top's sign-off run after it pass. Their partition gives the same
sign-off figures as the one above (``runs/signoff.csv`` rows unchanged); their top was built with a 20%
slew margin in its routed ECO and differs. The figures below are still those of the databases above; for
the head's top they read: setup +20.4 ps at SS (above +21.1), hold +3.8 ps at FF (+3.1), flat setup +8.5 ps
inside ``u_capture1`` (+5.5 ps inside ``u_capture3``), flat hold +3.8 ps (+3.1), write-back loop +26.1 ps
(+21.1), core clock insertion 427.5 to 511.4 ps at SS (437.1 to 536.7) with 83.9 ps of skew over both
levels (99.6), control clock 438.2 to 496.2 ps (450.1 to 507.3), clock-pin slew at TT 52.9 ps in the top
(50.8), ``scan_out[33]`` +21.6 ps at SS, top power 142.86 mW at TT, drop 1.12% VDD and 1.67% VSS
(unchanged). ``make handoff`` on the head's layouts: handoff check PASS, 34 files read, 8 of 112 setup
budgets over the specification's share, worst setup +20.4 ps and hold +11.5 ps at SS in the top's
functional constraints. The ``--release`` runs were not made on the head's layouts.

Pins
====

The port list, directions and widths are in the interface specification, Top-level ports. Budgets are the
part of the cycle used outside the unit, counted from the mean clock arrival at the unit's port registers,
with minimum delays of 0. Outputs drive 2 fF and inputs are driven like ``BUFx2_ASAP7_75t_R``. Positions are
the pin centers along their edge, from the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 17 27 22 10 24

   * - Interface
     - Ports
     - Side, position (um)
     - Layers
     - Budget
   * - drops of pipe 0
     - ``drop0_{ing,adm,egr}_valid``, ``_data[447:0]``, 1,347 pins
     - west, y = 151.4 to 276.3
     - M4, M6
     - input 400 ps
   * - drops of pipe 1
     - ``drop1_*``
     - west, y = 14.0 to 138.9
     - M4, M6
     - input 400 ps
   * - drops of pipe 2
     - ``drop2_*``
     - east, y = 151.4 to 276.3
     - M4, M6
     - input 400 ps
   * - drops of pipe 3
     - ``drop3_*``
     - east, y = 14.0 to 138.9
     - M4, M6
     - input 400 ps
   * - mirror stream
     - ``mirror_tvalid``, ``mirror_tlast``, ``mirror_tdata[255:0]``, ``mirror_tready``
     - south, x = 140.5 to 190.3
     - M5, M7
     - output 470 ps, ``tready`` input 470 ps
   * - AXI4-Lite
     - ``csr_*``
     - south, x = 112.5 to 138.3
     - M5, M7
     - input and output 850 ps on the control clock
   * - control-clock phase
     - ``ctrl_clken``
     - south, x = 8.5
     - M5
     - output 470 ps
   * - thermal alarm
     - ``thermal_alarm``
     - north, x = 196.9
     - M5
     - output 940 ps on the control clock
   * - clocks
     - ``core_clk``, ``scan_clk``
     - south, x = 2.5 and 3.5
     - M5, M7
     - 941 ps and 10 ns periods
   * - test controls
     - ``scan_mode``, ``scan_en``
     - south, x = 4.5 and 5.5
     - M5, M7
     - static in each mode
   * - resets
     - ``core_rst_n``, ``ctrl_rst_n``
     - south, x = 6.5 and 7.5
     - M5, M7
     - asynchronous, see Resets
   * - partition scan chains
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - west and east, among the drops of their pipe
     - M4, M6
     - 2,000 ps in shift
   * - top scan chains
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - north, x = 148.6 to 152.1
     - M5, M7
     - 2,000 ps in shift

The pins of a group alternate between their two layers. The drop pins face their partition's own pins across
the 6 um edge strip, so the chip's drop wiring must arrive on the same layers and tracks.

Clocks
======

``core_clk`` enters at the southwest corner, where the chip's spine delivers it. Inside, the root mux
``u_clock_mux`` picks ``scan_clk`` when ``scan_mode`` is high, and a trunk runs along the south strip to the
center column and north to a hub at the die center, from which an H reaches the four partition clock pins.

The chip's tree must treat the ``core_clk`` pin as a sink with the unit's own insertion delay behind it. The
unit's timing views carry that insertion in their arcs, and the mean over the top's registers is written
beside them (``dmc_top_<corner>_latency.txt``, 480.4 ps at SS, 374.4 ps at TT and 317.4 ps at FF). The flat
clock report over both levels (``make clock-insertion``, in the same run) gives:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mean insertion from the ``core_clk`` pin (ps)
     - SS
     - TT
     - FF
   * - all 25,833 core-clock registers and macros
     - 494.0
     - 393.1
     - 339.8
   * - the top's 5,361 registers
     - 483.8
     - 376.6
     - 318.9
   * - the 17 macros of both levels
     - 487.0
     - 389.6
     - 337.8
   * - partition registers and macros, per partition
     - 484.0 to 515.1
     - 385.4 to 415.0
     - 333.5 to 362.5
   * - control-clock registers and the sensor
     - 482.7
     - 370.2
     - 309.6

Every sink is under the 600 ps cap. The earliest are ``held_force`` registers of ``u_capture3`` at 437.1 ps (SS) and
the latest are candidate-queue registers of ``u_capture0`` at 536.7 ps, so the core clock spreads 99.6 ps
against the 100 ps skew limit (83.8 ps at TT, 82.2 ps at FF). The control clock spreads 57.2 ps, from the
sensor's clock pin at 450.1 ps; over both clocks the spread is 99.6 ps at SS, 91.1 ps at TT and 96.4 ps at
FF. The clock's slew on the tree is at most 160.0 ps at SS (``clkbuf_2_1_0_u_table/pending_clk/A``), and at
every register's clock pin at most 50.8 ps at TT in the top and 59.8 ps in the partition (sign-off runs).

The control clock is the core clock divided by two inside the unit, and its rising edges fall on every
second core edge. ``ctrl_clken`` is a registered core-clock output that is high in every core cycle that ends
with a rising control edge, so an AXI4-Lite master or an alarm receiver on the core clock can use it as a
clock enable. Such a master updates its AXI4-Lite outputs and samples the slave's only at the core edges that
end a cycle with ``ctrl_clken`` high. Every transfer then has the whole control period of 1,882 ps, of which
850 ps are the master's. While the unit reset is asserted, ``ctrl_clken`` is low from the cycle after the third
core edge that samples ``core_rst_n`` low, so such a master or receiver neither drives nor samples the ports
from then on and has nothing to sample. The slave's outputs and ``thermal_alarm`` are settled at their reset
values when ``ctrl_clken`` next rises, in the cycle after the fourth core edge that samples the pin high
(interface specification, Resets at the ports).

Resets
======

``core_rst_n`` resets the whole unit and ``ctrl_rst_n`` only its control domain. Both are asynchronous,
active low, and synchronized inside on the core clock by two flops and one more register. They must be held
low for at least 16 core cycles at the pin, alone or together, and may be asserted in any cycle
(specification, Minimum reset length). The constraints bound each reset pin to the first synchronizer
stage by one core cycle and give it no hold check. What each output does during and after a reset is
tabled in the interface specification, Resets at the ports.

The stream receiver must discard a partial packet, beat 0 without its beat 1, when ``core_rst_n`` is
asserted, and it must drop every beat that it accepts while ``core_rst_n`` is low. Because the reset is
synchronized first, beats can still transfer at the first four core edges that sample the pin low, and
``mirror_tvalid`` falls at the fourth. It then stays low for at least the 2,048 cycles of the table clear
after the reset is released, and the first packet afterwards starts with beat 0 and sequence number 0.

Supply
======

VDD and VSS are the unit's M9 straps, 1.6 um wide, running north to south from y = 1.07 to 289.18 um. The
straps of each rail are 12.5 um apart, with a VSS strap 3.2 um west of every VDD strap. M8 straps of the
same size cross them, and M7 straps reach down to the partitions' M6 supply pins. The grid is written by the
top's power-grid script.

The unit's IR analysis feeds each rail from bumps of 16 um pads on a 50 um grid, 35 bumps per rail: VDD at x
= 12.5 + 50k um, VSS at x = 37.5 + 50k um (k = 0 to 6), both at y = 50, 100, 150, 200 and 250 um. The
bumps next to the sensor are the VDD bump at (162.5, 250) um and the VSS bump at (187.5, 250) um. Each bump
is modelled by three feed points on every strap of its rail under its pad, 210 points for VDD and 105 for
VSS, which the bump script writes into the top's sign-off configuration. The drop figures below hold only
for a chip that feeds the M9 straps at least as densely, with a bump of each rail beside the sensor.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``--release`` runs of the final databases)
     - Value
     - Limit
   * - unit power, bench workload at TT, with the partitions
     - 142.9 mW
     -
   * - partition power, same workload, each
     - 23.0 mW
     -
   * - current per rail at 0.7 V, estimate
     - about 204 mA
     -
   * - static drop at the top, VDD / VSS, with the partitions' load
     - 1.12% / 1.67%
     - 2.0%
   * - static drop inside a partition, VDD / VSS
     - 0.47% / 0.46%
     - 0.5%
   * - static drop at the sensor's pins, VDD / VSS (``make sensor-ir``)
     - 0.42% / 0.61%
     - 1.5%

The top's run loads each partition with 23.02 mW, the partition's own figure from its passing run, set in
the top's sign-off configuration so that it also holds for a top run made before the partition's.

Thermal sensor
==============

``u_sensor`` is fixed by the chip's thermal map at x = 164.36 to 188.36 um and y = 241.25 to 259.25 um of the
unit, with its center on the unit's vertical center line and 40 um below the north edge. The unit is
built to be placed at R0, with the clock entering at its southwest corner, so the chip places it where
this puts the sensor on the thermal map's spot.

Inside the unit the sensor's 4 um keep-out (x = 160.36 to 192.36 um, y = 237.25 to 263.25 um) is free of
cells, routing blockages keep every signal from crossing it, leaving only a corridor in front of its pins on
the south edge, and no clock net crosses it on any layer. The sensor's own clock arrives through that
corridor. The sensor is fed from M6 straps at 2.7 um pitch over it, down to its M5 bars,
and draws 1.5 mA. Since the unit's abstract blocks every layer, the chip cannot route over the sensor, and
its own M9 connections above the unit carry only supply. Views and their figures are in the package folder
``thermal_sensor``.

Scan
====

``scan_mode`` high selects ``scan_clk`` at the root mux and opens the control clock gate, so every register
of both levels shifts on ``scan_clk`` (10 ns, 100 MHz, from a test pin). ``scan_en`` is the shift enable and
the test enable of every payload clock gate. Both are held at 0 in the functional mode. No chain mixes
clock domains or levels.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Pins
     - Chain
     - Flops, inverted
   * - ``scan_in[8p+k]``, ``scan_out[8p+k]``, k = 0, 4, 5, 6, 7
     - chain k of partition p (``u_capture<p>``)
     - 639, inverted
   * - ``scan_in[8p+k]``, ``scan_out[8p+k]``, k = 1, 2, 3
     - chain k of partition p
     - 640, not inverted
   * - ``scan_in[32]``, ``scan_out[32]``
     - top, control-clock registers
     - 175, inverted
   * - ``scan_in[33]``, ``scan_out[33]``; ``scan_in[35]``, ``scan_out[35]``
     - top, core-clock registers
     - 1,785 each, inverted
   * - ``scan_in[34]``, ``scan_out[34]``
     - top, core-clock registers
     - 1,786, not inverted

An inverted chain returns the complement of what was shifted in, because the kit's scan flops drive an
inverted output. The lengths come from the project's scan shift simulation (``make scan-shift``) on the final
netlists of both levels, which passed. The partition chains were shifted in the
partition's own netlist, and at the top through stubs of one stage. Scan ports have 2,000 ps of input and
output delay on ``scan_clk`` in the shift mode, and in the functional mode they keep the drop and stream
budgets, so that their hold is timed.

Hand-off package
================

``make handoff`` writes the package into ``build/handoff`` (``HANDOFF`` names another folder). Plain ``make
handoff`` first writes the timing views if they are older than their databases.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Folder
     - Contents
   * - ``dmc_top``
     - routed database (ODB) and its DEF, netlist with the partitions as instances of ``dmc_capture``, SPEF per
       corner, GDS with the partitions' layout merged in, constraints by mode (``func``, ``shift``), LEF
       abstract, Liberty per corner (``slow``, ``typical``, ``fast``) and the mean register latency per corner
   * - ``dmc_capture``
     - LEF abstract, Liberty per corner, netlist, SPEF per corner, GDS, constraints by mode and latency per
       corner
   * - ``budgets``
     - one SDC per partition instance (``u_capture0.sdc`` to ``u_capture3.sdc``) and the comparison with the
       flat run (``budgets.txt``)
   * - ``thermal_sensor``
     - LEF, Liberty at SS, TT and FF, the simulation model with its code package, and the figures they rest on
   * - ``check.log``
     - what the hand-off check read and what it did not

ASAP7 has one set of extraction rules, so one extraction serves every corner and the SPEF files of a level
are the same file under each corner's name. Each Liberty view names its library after its corner (for
example ``dmc_capture_slow``), so corners can be loaded side by side. In each Liberty view of either level,
the setup and hold constraints of the input pins are tables over the pin's own transition, measured at 10,
20, 40, 80, 160, 240, 320 and 480 ps (``flow/scripts/block_views.tcl`` writes the model once per slew and
``flow/scripts/liberty_slew_tables.py`` joins the parts), and every input pin carries a ``max_transition``
of 320 ps, the standard cells' own limit. Drive each input within that limit: a slower edge costs time in
the block's input cells, which the table accounts for only up to 480 ps. The constraint files take their port
budgets from the mean clock arrival through the sign-off command's helper (``at_mean_arrival``), while the
budget files are plain SDC.

``make handoff-check`` opens every view once in fresh tool sessions as an integrator would. OpenROAD reads
the LEF and Liberty files, the top's DEF and SPEF and its database, sta times the top at SS against the
partition's Liberty and times the partition alone under each of its own constraint files and budgets,
KLayout reads both GDS and compares their outlines with the LEF, and Icarus compiles the sensor model. The
check fails on a missing, empty or unreadable view, or a view that no session opened, and
``make handoff-check-cases`` shows it refusing a package whose partition Liberty is cut off half way. On the
final databases it passes and reads 34 files. It reports worst setup and hold at SS of +21.1 and +15.1 ps
for the top in the functional mode, +8.9 and +14.1 ps for the partition alone.

Partition budgets
-----------------

``make partition-budgets`` derives each partition's port budgets at SS from the routed top, with the partition
by its timing view. Port delays count from the arrival at the partition's clock pin, taken midway between
its early and late arrival, because the flat run credits back the derate on the trunk that the partition
shares with the top's registers. An input delay leaves out the top driver's own delay, which the partition's
timing adds again for the driving cell, and each port's load is the top's capacitance on its net. Ports that
the top does not time in the functional mode (``scan_en``) keep the specification's share.

``budgets.txt`` compares each port group with the specification's share (Partition budgets) and with the
worst slack through those ports in the flat run. On the final databases 9 of the 112 setup budgets exceed
the share (``scan_en`` keeps the share):

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Ports
     - Share (ps)
     - Top's budget (ps)
     - Flat setup slack (ps)
   * - ``return_valid``, all four
     - 550
     - 674.8 to 708.6
     - +38.1 to +74.6
   * - ``cand_valid``, ``u_capture0``
     - 550
     - 563.4
     - +86.7
   * - ``cfg_rdata``, ``u_capture0``
     - 550
     - 578.7
     - +126.0
   * - ``scan_in``, ``u_capture0`` to ``u_capture2``
     - 500
     - 544.0 to 571.6
     - +88.5 to +118.1

The ``return_valid`` budgets carry the top's worst setup paths into the framer. No flat slack through any
port group is negative; the smallest is +5.5 ps through ``adm_data`` of ``u_capture3``. Timed alone under
its budgets at SS, the partition's worst setup is +64.7, +55.9, +46.8 and +44.1 ps for ``u_capture0`` to
``u_capture3``, and its worst hold +14.3 ps for each.

Estimates
=========

These figures rest on views that are not signed-off models and are estimates:

* Every SRAM has one typical timing view, read at every corner with a derate of 10% instead of 5%. This
  covers the ring macros in the partitions, the table banks and the output FIFO at the top, and with them
  the suppression write-back loop and the macros' hold.
* The SRAMs have no layout in the GDS (the cells are empty), so DRC and LVS around them rest on their LEF
  abstracts.
* The power and IR analyses add the estimates of the requirements (3 mW per 256x128, 2 mW per 256x64, 4 mW
  per 2048x39, 3 mW for the 64x256 and 1.05 mW for the sensor) to the power that each macro's Liberty view
  gives for the workload. A 2048x39 bank is loaded with about 7.0 mW in the top's sign-off run (3.0 mW from its view and 4 mW
  estimated), for example. The
  unit's and each partition's power and every drop figure above are therefore estimates, on the high side.
* The sensor's views are written from the sensor team's figures, the same at every corner.
* The top's run loads each partition with the fixed 23.02 mW of its own passing run, as described under
  Supply.

What is not signed off
======================

Nothing that the sign-off command or a project script checks is open. Both levels end in SIGNOFF PASS on
the final databases, and every project check passes: flat timing at SS and FF in both modes (worst setup
+5.5 ps, worst hold +3.1 ps), clock insertion and skew, the write-back loop (+21.1 ps) and the sensor's
interface, the ports and the sensor's clock during the unit reset, the drop at the sensor's pins, scan shift
and the four-state run. The run record named at the top has the tool's lines. Weak points that the
integrator should know:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State and cause
   * - margins
     - hold meets by +3.1 ps at the top (the output FIFO macro's input) and +3.5 ps in the partition;
       setup by +21.1 ps at the top and +8.9 ps in the partition, and by +5.5 ps in flat timing inside
       ``u_capture3``; the core skew over both levels is 99.6 ps of 100 at SS, and the partition's worst
       clock-pin slew at TT 59.8 ps of 60
   * - estimates
     - the SRAM and sensor views are typical-only or abstract (see above), so paths through them and
       the power and drop figures rest on estimates
   * - partition views
     - the partition's slew tables end at 480 ps and pins are limited at 320 ps; only flat timing
       measures the error between 320 ps and the table's end
