Clock trees
===========

The partition's tree comes from the stock tree builder, run from the clock pin in the middle of the
inner edge. The ring macros come off the clock for the build and go back on the tree afterwards, and
the constraints are read again once the tree exists, so that the port budgets count from the mean
clock arrival (``flow/scripts/cts_pre.tcl``, ``cts_macros.tcl``, ``cts_repair.tcl``). The top's
trunk, H and hub are built by ``flow/dmc_top/clock_trunk.tcl``, and ``clock_balance.tcl`` pads its
own trees to the partitions' mean latency. Latencies below are at SS on estimated parasitics
(``set_wire_rc -clock -layer M5``), from a scratch analysis of each tree stage's database that
groups the register clock pins by the clock gate above them.

Partition
---------

The first tree used LVT buffers, put each macro on the register leaf nearest to it and repaired with
the flow's default allowance. The register groups spread from 311 to 383 ps, which the tree builder
reached by four delay buffers ahead of the ungated registers (110 ps) to meet the gated branches.
The macros came 55 ps after the registers around them, at 412 to 418 ps, since their nearest leaf
buffer stood 45 to 73 um away::

    GROUP u_ring/u_buffer_gate/u_icg  n= 328 min= 311.3 mean= 355.6 max= 364.2
    GROUP ungated                     n=1180 min= 345.7 mean= 360.0 max= 383.1
    GROUP macro:ungated               n=   3 min= 412.5 mean= 415.6 max= 417.9

Hold repair then stopped at its buffer limit (``RSZ-0060`` after 4,816 buffers, worst
``u_ring/u_header_hi/u_ram/wd_in[0]`` at -93 ps). With the limit raised to half the instances it
inserted 10,084 hold buffers, and global routing did not converge: every overflowed cell lay
within 10 um of the outer edge, where 3,860 of the hold buffers stood in front of the 1,300 drop
input pins. Those inputs count their hold from the mean clock arrival with no outside delay, and
their first registers (behind the three source hold gates) came at or after the mean, so each input
took two to four buffers.

The changes, each for its cause:

- Macros go one buffer level ahead of their nearest leaf, on a stage of their own beside the pin, which
  pays for most of their 50 ps input hold. Paths from a macro back to itself (the ring's read and
  write of one entry) see no skew.
- The source hold gates run two levels ahead of the tree, so that the drop inputs' first registers
  meet their hold from the port without buffers. The input paths have 450 ps of their budget
  outside and use little of the rest.
- SLVT clock buffers, since the partition's latency comes on top of the top's trunk within the
  600 ps cap.

============================= ============ ============= =================
tree                          hold buffers at outer edge global route
============================= ============ ============= =================
LVT, macros on their leaf     10,084       3,860         overflow, stopped
SLVT, gates one level ahead   6,781        2,569         not run
SLVT, gates two levels ahead  4,295        not counted   no overflow
============================= ============ ============= =================

With SLVT buffers the ungated registers' mean fell from 360 to 318 ps. The mean latency over all
registers from an undriven clock pin, which the views now carry for the top, is 226.8 ps at SS on
the tree stage's estimate.

Top
---

The first trial of the trunk ran on the old placed partition view, whose clock pin still had the
unbuffered clock net's 702 fF, so its H legs took 340 ps. Its other figures held: the root mux drove
the first trunk stage 87 um away in 162 ps, so the trunk now starts beside the mux. With the
tree-stage views the stages read (SS, estimated)::

    clock_balance: clk_trunk_1  at (   6.2,    3.8)   72.0 ps
    clock_balance: clk_trunk_5  at ( 176.4,  145.5)  227.6 ps
    clock_balance: clk_h_west   at ( 109.8,  145.3)  267.1 ps
    clock_balance: clk_h_u_capture0 at ( 109.8,  213.8)  306.9 ps
    clock_balance: core registers 507.2 ps, partition registers 535.8 ps (internal 226.8 ps)
    clock_balance: 1 stages, core registers 538.0 ps, partition registers 535.2 ps

The four H legs arrive within 0.1 ps of each other. One pad stage brings the top's core registers
onto the partitions' mean.

The first global route of the top overflowed in the 7 um channels between the partitions and the
outer banks, where the placer had pulled about 360 return muxes and 150 registers of each side
next to the partitions' 900 inner pins. Soft placement blockages now keep those channels for
buffers and the H (``flow/dmc_top/floorplan.tcl``).

The second overflowed along one row across both east and west partitions, where no horizontal track
is left: the tree builder's long-wire repair had put a buffer of the framer's gated clock into the
east edge strip. Without that repair, the control tree came 135 ps after the core registers
(678 ps against 543 ps), and hold repair stopped at -123 ps on the control registers. The repair
stays on, and ``clock_balance.tcl`` moves any tree buffer that stands outside the partitions'
inner edges into the lookup strip at its own height.

Second pass: balanced partition tree, framer registers in one place
--------------------------------------------------------------------

The first routed runs missed the clock targets at both levels. Each partition spread its
registers over 100 ps on its own (434 to 549 ps flat), because the source hold gates ran two
levels ahead and the macros one level ahead, and the framer's 256 header registers came up to
690 ps, on long leaf wires behind tree buffers that ``clock_balance.tcl`` had moved after the tree
was built. The runs below are the tree stage of scratch variants at SS on estimated parasitics.
Latencies are from the partition's clock port, driven by ``BUFx2`` as in the flow's constraints, and
the latency script groups the registers by the clock gate above them.

Partition
~~~~~~~~~

With both leads taken out (gate lead none, macro lead 0) the stock tree hung every clock gate on a
tree three levels deep and delayed the ungated registers by four buffers to meet them (CTS-0036,
14 delay buffers). The registers then spread from 270.8 to 357.6 ps, with 1% to 99% between 290.5
and 328.5 ps, mean 314.3 ps. The macros came last, at 340 to 358 ps, since the leaf buffer nearest
to each macro's clock pin stood 46 to 73 um away.

Three ways of lowering the latency at the same balance failed:

- ``-delay_buffer_derate 0`` and ``-balance_levels`` changed nothing (the same 14 delay buffers,
  identical latencies).
- Taking the delay buffers out and moving each gate up the tree by the levels its registers came
  late (a scratch ``cts_balance.tcl``) loaded the upper levels with long wires: the ungated
  registers went from 226.3 to 365.7 ps and the gated groups to 325 to 412 ps. The script was
  dropped.

Leaf clusters of at most 30 registers within 60 um, with BUFx16f added to the buffer list, gave the
tightest spread: 284.4 to 339.5 ps (1% to 99%: 292.9 to 334.9 ps), mean 315.8 ps, macros 334.5 to
339.5 ps. These settings went into the partition's configuration.

Hold was then padded with the kit's delay cells, which the flow's bar on ``*xp*`` cells had kept
out (``flow/scripts/hold_cells.tcl``), and the scan chains were stitched again in clock-leaf order
after the tree (``flow/scripts/scan_reorder.tcl``). Counts are cells inserted by hold repair after
the tree, by cause (``flow/scripts/hold_census.tcl``):

=========================== ============ =========== ============= =========== ==============
cause                        BUFx2, no    HB cells,   HB, chains    HB, -40 ps  rc1 at global
                             reorder      no reorder  reordered     drop hold   route
=========================== ============ =========== ============= =========== ==============
drop input                   4,431        1,347       1,408         2,751       2,816
scan shift hop               3,191        2,872       428           428         431
register to register         980          303         336           341         413
macro (ring SRAM) input      720          192         232           232         299
other input port             77           38          48            48          49
total                        9,399        4,752       2,452         3,800       4,008
=========================== ============ =========== ============= =========== ==============

The reorder kept every chain's flops and ends and cut the changes of leaf along the chains from
3,514 to 595, for 8.4 mm more scan wire (16.8 mm in all). Global routing of the tree stage had no
overflow with 2,452 cells and none with 3,800. The fourth column asks 40 ps more hold of the drop
inputs: a trial top on the old views put about 5,000 hold cells in its edge strips in front of the
partitions' drop pins, one for each input, for the trunk and H derates that no common clock path
takes back. That padding now goes on the registers' legs inside the partition.

Top
~~~

The trial tops ran on the old partition views, so their partition latencies are the old ones.

- 41 cells stood in the east edge strip after global placement, 12 of them framer header registers.
  They go to the centre of their nets now (``flow/dmc_top/place_strips.tcl``), and
  ``clock_balance.tcl`` only reports a tree buffer outside the center column.
- The header registers still spread over the whole center column (x 130 to 346 um), between the
  west and east return pins, and their gate stood in the east channel: the header group came at 555
  to 631 ps against a core mean of 508 ps, with an 84 ps leaf wire. Drawing the framer's header and
  beat registers and their gates into the lookup strip south of the die centre, after global
  placement, brought the group to 468.6 to 481.5 ps against a core mean of 486 ps.
- The root mux (AO22x2 RVT) takes 35 to 43 ps. Its SLVT twin took the H legs from 304.5 to 287.5 ps.

Third pass: the top's tree against the final partition views
------------------------------------------------------------

The second routed top was balanced to the partition views of the first partition run (210.2 ps
internal latency) and routed against them; the final partition gives 220.1 ps. Its flat clock
insertion (``runs/closure_second_run.rst``) showed four causes, each read from the routed top with
the slow corner alone loaded (a scratch probe of arrival and slew at every clock pin):

- The FIFO macro's clock came 150 ps before the registers (354.5 ps routed, registers 490.4 ps mean).
  ``cts_macros.tcl`` hung it on the nearest leaf of the core tree, and that leaf belonged to the
  shallow tree on which the tree builder hangs the top's 22 clock gates (``clknet_leaf_2`` drove
  four ICG cells), one gated tree ahead of the registers.
- The four bank clocks each hung on their own leaf, 448.6 to 469.9 ps routed: bank 0 was clocked
  21 ps before bank 3, on separate branches below ``clkbuf_1_1_0``, and the write-back loop (bank 3
  read data to bank 0 write data) missed by 9.2 ps at SS.
- The top's registers came 20 ps earlier routed than ``clock_balance.tcl`` had estimated (509.9 ps
  at the tree stage, 490.4 ps routed), and in flat timing the partitions' registers came about
  18 ps later than their views' mean says; the top's registers were 37 ps before the partitions'.
- Clock-pin slew over 60 ps: 71 register pins at SS routed (102.6 ps worst), on the leaves of the
  small gated trees of ``u_table`` (``request_clk``, ``pending_clk``) and of the control tree. The
  tree builder put their leaf buffers beside the root, and one leaf spanned 45 x 56 um of M2 and M3.
  The reset synchronizers of ``u_clock_reset`` stood beside their ports at the southwest corner, on
  a branch 300 um long, 45 ps after the mean on estimates.

Changes (all top only; the partition's path through ``cts_macros.tcl`` is unchanged):

- ``DMC_MACRO_REGISTER_LEAVES``: a macro goes on the nearest leaf that drives registers.
- ``DMC_MACRO_CLOCK_GROUP = *u_bank*``: one BUFx12f stage at the centre of the four bank clock pins,
  one level above the other macros' lead, and one BUFx8 stage beside each pin. The banks share every
  stage but the last.
- ``flow/scripts/clock_leaf_split.tcl`` (``DMC_LEAF_SLEW = 45``): a leaf whose estimated slew at SS
  is over 45 ps is cut along its sinks' longer side into as many groups as its slew is over, each
  with a copy of the leaf buffer at its centre from the same parent net; up to three passes.
- ``place_strips.tcl`` draws the registers of ``u_clock_reset`` into the lookup strip with the
  framer's (resets have a one-cycle bound and no hold check; ``ctrl_clken`` has a 470 ps budget).
- ``DMC_CLOCK_BALANCE_OFFSET = 40``: the balance aims the top's registers 40 ps after the
  partitions' estimate, the measured 37 ps of the second run.
- ``SLEW_MARGIN = 20`` in the top's repair, since 60 pins came over 320 ps after routing.
- After t4 was routed: ``DMC_BALANCE_UNGATED``, which pads the register tree's root (the sink of
  ``clk_core_root`` that drives ``clk_core_root_net_regs``) until the registers behind clock gates
  and the ungated ones meet, and ``DMC_GATE_CLOCK_LEAD`` for the table's pending and request gates
  (one level ahead), whose small three-level trees came last.

Tree stage of trial variants at SS, estimated wires, from the same synthesis and floorplan (third
pass); the second run's row is its tree stage on the same probe:

================== ================= ============== ============ ========= ================
variant            top registers     banks          FIFO macro   slew > 60 worst pin slew
                   mean (min-max)                                 pins      (ps)
================== ================= ============== ============ ========= ================
second run         509.9 (461-555)   475.5-494.9    369.3        53        95.0
t3a: groups,       539.1 (504-612)   523.9-529.4    529.7        55        138.7
register leaves,
offset 40
t3b: + clusters    548.8 (504-602)   529.0-534.5    514.9        -         133.3
of 12 within 30 um
t3c: + leaf split  539.6 (504-611)   523.9-529.4    529.7        1         67.9
(one pass)
t4: + reset regs   544.6 (489-597)   491.0-496.5    487.1        0         37.5
in the strip,
3 passes, margin
t5: + pending and  550.9 (489-587)   491.0-496.5    487.1        0         37.5
request gates one
level ahead
t6: + ungated      546.3 (503-572)   543.8-549.3    540.0        0         37.5
registers padded
to the gated ones
================== ================= ============== ============ ========= ================

t4 routed (before its ECO, slow corner, the flow's SPEF): register clock-pin slew at most 45.7 ps
(none over 60); the four bank clocks 467.7 to 471.5 ps and the FIFO macro 474.1 ps; the top's
registers 473.7 to 584.4 ps, mean 524.2 ps, in two groups: 1,447 at 470 to 520 ps (on the register
tree, no clock gate) and the rest at 530 to 585 ps (behind gates), with the table's pending and
request registers last (560 to 584 ps). The partitions' clock pins came at 301 to 305 ps routed
against 283 to 285 ps estimated. In t6 the first pass of the balance read the gated registers at
489.4 ps (4,065) and the ungated at 423.3 ps (1,442) and put three stages ahead of the register
tree (gated 489.3, ungated 501.6 ps), then two ahead of ``clk_core_root``.

The tree builder's own cluster settings (t3b, ``-sink_clustering_size 12
-sink_clustering_max_diameter 30``) left the same leaves and put 953 hold cells in the tree
stage's repair against 14 for t3a; they were not kept. The partitions' clock pins stood at 283 to
285 ps in every variant. t4's tree stage ended at setup -1.1 ps and hold +3.3 ps (flow's margin 10
ps), and its global route had no overflow, with setup -29.9 ps on ``u_framer/beat_data[230]`` after
the repair there. t6's tree stage ended at setup -1.5 ps and hold +7.9 ps.

t4 routed with 0 violations after detailed routing, but its setup was -82.8 ps (31 endpoints of
the framer's header and beat registers) and one beat register's data pin had 468.8 ps of slew: 28
framer cells that global placement had put in the 8 um channels between the east and the west
partitions were legalized into the east edge strip, and their nets ran 240 um. ``place_strips.tcl``
now moves every cell west of the west partitions' inner edge or east of the east ones' into the
center column, as it did for the strips alone.
