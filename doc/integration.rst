=================================
DOLORES-DMC integration notes
=================================

The chip places DOLORES-DMC once, as the hard macro ``dmc_top`` of 352.728 x 290.250 um in ASAP7. Inside it
the four capture partitions sit in the corners and the top's logic, the suppression table and the thermal
sensor fill the center column (specification, Floorplan). The unit routes its signals on M1 to M7 and its
supply on M8 and M9, and its abstract blocks every layer from M1 to M9 over the whole outline, so the chip
routes nothing across it. The chip connects the signal pins on the four edges and the VDD and VSS straps on
M9.

Layout figures below are from the current routed databases, the partition's layout of commit 854cb4d and
the top's of commit 2db655f. Timing, clock and power figures name the run they come from, in the run
records "Partition routed and signed off, first whole run" and "Top routed, first whole sign-off run and
flat timing". The release run rebuilds both levels, and these figures will then be refreshed.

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
beside them (``dmc_top_<corner>_latency.txt``, 448.0 ps at SS, 353.6 ps at TT and 303.7 ps at FF). The flat
clock report over both levels (``make clock-insertion``, recorded in the top's run record) gives:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mean insertion from the ``core_clk`` pin (ps)
     - SS
     - TT
     - FF
   * - all 25,746 core-clock registers and macros
     - 496.7
     - 393.7
     - 339.5
   * - the top's registers
     - 453.0
     - 356.8
     - 305.8
   * - partition registers, per partition
     - 499.6 to 514.3
     - 395.6 to 409.0
     - 340.9 to 353.7
   * - control-clock registers
     - 469.6
     - 361.6
     - 303.7

The earliest sink is the output FIFO macro at 313.7 ps (SS) and the latest are the framer's header registers
at up to 690.4 ps, which break the 600 ps cap and the 100 ps skew limit (see What is not signed off).

The control clock is the core clock divided by two inside the unit, and its rising edges fall on every
second core edge. ``ctrl_clken`` is a registered core-clock output that is high in every core cycle that ends
with a rising control edge, so an AXI4-Lite master or an alarm receiver on the core clock can use it as a
clock enable. Such a master updates its AXI4-Lite outputs and samples the slave's only at the core edges that
end a cycle with ``ctrl_clken`` high. Every transfer then has the whole control period of 1,882 ps, of which
850 ps are the master's. While the unit reset is asserted, ``ctrl_clken`` is high in every cycle, and after
``core_rst_n`` rises it is low in the cycle after edge 3 and alternates from there (interface specification,
Resets at the ports).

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
straps of each rail are 12.5 um apart, with a VSS strap 3.2 um west of every VDD strap. M8 straps of the same size cross them, and M7 straps reach down
to the partitions' M6 supply pins. The grid is written by the top's power-grid script.

The unit's IR analysis feeds each rail from bumps of 16 um pads on a 50 um grid, 35 bumps per rail: VDD at x
= 12.5 + 50k um, VSS at x = 37.5 + 50k um (k = 0 to 6), both at y = 50, 100, 150, 200 and 250 um. The
bumps next to the sensor are the VDD bump at (162.5, 250) um and the VSS bump at (187.5, 250) um. Each bump
is modelled by three feed points on every strap of its rail under its pad, 210 points for VDD and 105 for
VSS, which the bump script writes into the top's sign-off configuration. The drop figures below hold only
for a chip that feeds the M9 straps at least as densely, with a bump of each rail beside the sensor.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (whole sign-off runs)
     - Value
     - Limit
   * - top power, bench workload at TT, without the partitions
     - 52.9 mW
     -
   * - partition power, same workload, each
     - 22.8 mW
     -
   * - current per rail at 0.7 V, both levels, estimate
     - about 206 mA
     -
   * - static drop at the top, VDD / VSS, without the partitions' load
     - 0.82% / 1.32%
     - 2.0%
   * - static drop inside a partition, VDD / VSS
     - 0.49% / 0.52%
     - 0.5%
   * - static drop at the sensor's pins, VDD / VSS (``make sensor-ir``)
     - 0.42% / 0.59%
     - 1.5%

The current per rail adds the two runs, since the top's run carried no power for the partitions, so
91 mW of the 144 mW rest on the partition's own run.

Thermal sensor
==============

``u_sensor`` is fixed by the chip's thermal map at x = 164.36 to 188.36 um and y = 241.25 to 259.25 um of the
unit, with its center on the unit's vertical center line and 40 um below the north edge. The unit is
built to be placed at R0, with the clock entering at its southwest corner, so the chip places it where
this puts the sensor on the thermal map's spot.

Inside the unit the sensor's 4 um keep-out (x = 160.36 to 192.36 um, y = 237.25 to 263.25 um) is free of
cells, routing blockages keep every signal from crossing it, leaving only a corridor in front of its pins on
the south edge, and no clock net crosses it on any layer. The sensor is fed from M6 straps at 2.7 um pitch over it, down to its M5 bars,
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
   * - ``scan_in[8p+k]``, ``scan_out[8p+k]``, k = 0, 1, 2, 4
     - chain k of partition p (``u_capture<p>``)
     - 637, inverted
   * - ``scan_in[8p+k]``, ``scan_out[8p+k]``, k = 3, 5, 6, 7
     - chain k of partition p
     - 638, not inverted
   * - ``scan_in[32]``, ``scan_out[32]``
     - top, control-clock registers
     - 175, inverted
   * - ``scan_in[33]`` and ``[35]``, ``scan_out[33]`` and ``[35]``
     - top, core-clock registers
     - 1,776, not inverted
   * - ``scan_in[34]``, ``scan_out[34]``
     - top, core-clock registers
     - 1,777, inverted

An inverted chain returns the complement of what was shifted in, because the kit's scan flops drive an
inverted output. The lengths come from the project's scan shift simulation (``make scan-shift``) on the final
netlists, recorded in both run records. The partition chains were shifted in the partition's own netlist, and
at the top through stubs of one stage. Scan ports have 2,000 ps of input and output delay on ``scan_clk`` in
the shift mode, and in the functional mode they keep the drop and stream budgets, so that their hold is
timed.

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
example ``dmc_capture_slow``), so corners can be loaded side by side. The constraint files take their port
budgets from the mean clock arrival through the sign-off command's helper (``at_mean_arrival``), while the
budget files are plain SDC.

``make handoff-check`` opens every view once in fresh tool sessions as an integrator would. OpenROAD reads
the LEF and Liberty files, the top's DEF and SPEF and its database, sta times the top at SS against the
partition's Liberty and times the partition alone under each of its own constraint files and budgets,
KLayout reads both GDS and compares their outlines with the LEF, and Icarus compiles the sensor model. The
check fails on a missing, empty or unreadable view, or a view that no session opened, and
``make handoff-check-cases`` shows it refusing a package whose partition Liberty is cut off half way. On the
current databases it passes and reads 34 files. It reports worst setup and hold at SS of -242.3 and -11.8 ps
for the top in the functional mode, +29.7 and -3.6 ps for the partition alone.

Partition budgets
-----------------

``make partition-budgets`` derives each partition's port budgets at SS from the routed top, with the partition
by its timing view. Port delays count from the arrival at the partition's clock pin, taken midway between
its early and late arrival, because the flat run credits back the derate on the trunk that the partition
shares with the top's registers. An input delay leaves out the top driver's own delay, which the partition's
timing adds again for the driving cell, and each port's load is the top's capacitance on its net. Ports that
the top does not time in the functional mode (``scan_en``) keep the specification's share.

``budgets.txt`` compares each port group with the specification's share (Partition budgets) and with the
worst slack through those ports in the flat run. On the current databases 9 of the 112 setup budgets exceed
the share:

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Ports
     - Share (ps)
     - Top's budget (ps)
     - Flat setup slack (ps)
   * - ``return_valid``, all four
     - 550
     - 787 to 927
     - -57 to -239
   * - ``return_data``, ``u_capture0``, ``u_capture1``
     - 550
     - 626, 642
     - +106, +83
   * - ``cfg_rdata``, ``u_capture2``
     - 550
     - 599
     - +51
   * - ``adm_data``, ``u_capture0``, ``u_capture1``
     - 450
     - 460, 460
     - +246, +247

The ``return_valid`` budgets carry the top's worst setup path into the framer. Timed alone under its budgets
at SS, the partition's worst setup is -46.1, -163.8, -137.4 and -271.5 ps for ``u_capture0`` to
``u_capture3``, and its worst hold -75.6, -70.4, -66.1 and -59.7 ps. Port by port, the inner ports agree
with the flat run within about 50 ps. The drop and scan inputs come out about 80 ps better for setup and
40 ps worse for hold than in the flat run, since their delays come from the chip, and the top's constraints
count them from the mean clock arrival. With the partitions by their timing views that is the mean of the top's registers. The flat run
takes a register nearest the mean of all registers, which lies about 80 ps later.

Estimates
=========

These figures rest on views that are not signed-off models and are estimates:

* Every SRAM has one typical timing view, read at every corner with a derate of 10% instead of 5%. This
  covers the ring macros in the partitions, the table banks and the output FIFO at the top, and with them
  the suppression write-back loop and the macros' hold.
* The SRAMs have no layout in the GDS (the cells are empty), so DRC and LVS around them rest on their LEF
  abstracts.
* The IR analysis loads each SRAM with the power estimates of the requirements (3 mW per 256x128, 2 mW per
  256x64, 4 mW per 2048x39 and 3 mW for the 64x256), so every drop figure above is an estimate.
* The sensor's views are written from the sensor team's figures, the same at every corner.
* The current per rail adds two runs, as described under Supply.

What is not signed off
======================

Neither level has a run of the sign-off command that ends in SIGNOFF PASS. The open items stand in the
project's pending list with their figures. The table reflects the current state and will be updated at
release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State and cause
   * - partition IR drop
     - VSS 0.52% against 0.5%, beside the ring macros' clock stage; the grid is not reinforced yet
   * - partition hold
     - 3.6 ps short at SS on ``scan_in[2]``, which reaches its first scan flop without a port buffer
   * - partition port registers
     - up to 65 ps before the mean against 47 ps, because the source hold gates run two levels ahead
   * - top setup and hold
     - setup -242 ps at SS from ``u_capture3/return_valid`` into the framer, behind the framer's late header
       clock; hold -67 ps at FF on 4,673 endpoints, since repair at global route was skipped
   * - top slew
     - 112 pins over the 320 ps limit at SS, worst the control gate's test enable (``scan_mode`` unbuffered)
   * - top routing, DRC and LVS
     - 194 router markers at the east partitions' edge and at the sensor's M5 pins, among them one M6 short of
       VSS to a signal at (346.9, 223.1) um
   * - top clocks
     - clock-pin slew up to 345 ps at TT against 60 ps on the framer's header registers
   * - flat timing
     - setup -238.8 ps at SS, hold -67.9 ps at FF across both levels
   * - clock insertion and skew
     - 690.4 ps against 600 ps and 376.7 ps against 100 ps at SS, from the framer's header registers; each
       partition alone spreads 100 ps
   * - levels
     - the partition's own run is open, so the top's check of its levels stays open
