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
