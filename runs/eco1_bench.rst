Counter testbench of release 1.1
================================

Release 1.1 makes every event counter stop at 0xFFFF_FFFF and load the value that a write with a full strobe
carries. The rule is in the interface specification, Registers. The model and testbench changes are the
patches ``eco/counters_model.patch`` and ``eco/counters_tb.patch``, which ``make eco-sources`` applies to the
copy in ``build/eco1/src`` together with the RTL patch.

The new run ``test=counters`` covers every kind of counter. Each kind is loaded with 0xFFFF_FFFD, driven one
event at a time to the limit and three events past it, loaded with 0xFFFF_FFFE and with 0, and loaded with
0x5A5A_A5A5 and its complement. A write with a partial strobe must be refused and leave the counter as it was.
We drive ``LOSS`` while the table is cleared after the reset, when every pipe's candidate queue is full and
each further event is lost. The model predicts the single events of the other kinds, and ``BUSY`` is driven
with the output stage full. Every ``LOSS``, ``INHIBITED``, ``ACCEPTED`` and ``DOWNSCALED`` counter of every pipe
is then loaded with 0xFFFF_FFFE and read at the limit, once while events still come and once after they stop.

Loads in mid-traffic are checked edge by edge. The bench logs each load at the edge at which it takes effect
(AW + 5), each read at the edge at which it is sampled (AR + 4) and each event at the edge at which it counts.
It then replays them through the model's edge-level counter. ``LOSS_EGR`` and ``INHIBITED_EGR`` of pipe 0 get
events at half rate, and at full rate in the rounds that aim a read at 0xFFFF_FFFE with an event pending. ``MIRRORED`` and ``LOOKUPS`` take their events from the packets' cycle times at full
load, where every lookup is mirrored. The other kinds are loaded 8 below the limit and with 0 under traffic,
and must reach the limit and then count again from 0.

The conservation check now skips a pair of snapshots with a counter load between them or a counter at
0xFFFF_FFFF, and fails if that happens where the test does not expect it. The bench no longer takes the ring's
next write slot from ``ACCEPTED`` modulo 256 (see Second review of the test below). The ``functions`` and
``lines`` runs expected any write to clear a counter. They now expect the written value and then 0, and
``lines`` loads each counter of every window with a value and its complement.

Runs
----

Each bench was built by ``tb/run_bench.sh`` (all twelve runs) in a scratch copy that holds ``views/`` and the
sources named below. The run on 1.0's RTL used the patched model and testbench with the unpatched ``rtl/``.
Each fault was applied from the root of a copy of the project that holds ``build/eco1/src``::

    patch -p1 < tests/faults/eco1_partition_counter_wraps.patch
    cd build/eco1/src && tb/run_bench.sh

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Bench and RTL
     - Runs failed
     - First failing line of ``test=counters``
   * - patched bench, 1.0's RTL
     - 3 of 12
     - ``LOSS_ING of pipe 0 loaded with 0xFFFF_FFFD at 1010 reads 00000000, expected fffffffd (cycle 157)``
   * - patched bench, patched RTL
     - 0 of 12
     -
   * - patched RTL with ``eco1_partition_counter_wraps.patch``
     - 1 of 12
     - ``LOSS_ING of pipe 0 three events past its limit at 1010 reads 00000002, expected ffffffff (cycle 203)``
   * - patched RTL with ``eco1_top_counter_wraps.patch``
     - 1 of 12
     - ``LOOKUPS three events past its limit at 0010 reads 00000002, expected ffffffff (cycle 4665)``

On 1.0's RTL the other two failures are ``functions`` (``a counter after a load at 0010 reads 00000000,
expected deadbeef``) and ``lines`` (``a counter after loads of its window at 1010 reads 00000000, expected
ffffff00``). With either fault only ``test=counters`` fails. On the patched RTL ``test=counters`` runs 25,941
cycles in 0.7 to 0.9 s of processor time, and the twelve runs take 11 to 12 s together.

Second review of the test
-------------------------

The test had two gaps. A mutant of the partition counter that on a load keeps the pending event of the edge
before and drops the event of the load's own edge passed the earlier bench's ``counters``, ``functions`` and
``lines`` runs. In ``dmc_event_counter.sv`` it reads::

    pending <= load ? 1'b0 : increment;
    if (load)
      count <= (pending && load_value != 32'hFFFF_FFFF) ? load_value + 32'd1 : load_value;

The followed lanes had an event in every cycle, so every load had an event at both edges and the two rules gave
the same count. The bench now sets the followed lane's events at the load's edge and at the edge before, round by
round, and drives the lane at half rate otherwise. The write's handshake is seen five edges before the load, so
the bench knows the edge in time. The check fails unless some load has an event at its own edge alone and some at
the edge before alone. The clear cases of ``functions`` now load ``INHIBITED_EGR`` of pipe 3 eight times in the
same way and replay the edges through the model's counter, instead of comparing the count with ``AR - AW``.

The bench took the ring's next write slot from the sum of ``ACCEPTED`` modulo 256 and an offset, which a
saturated ``ACCEPTED`` counter made wrong. It now counts the slot itself. The slot is 0 after the unit reset and
follows the model's write slot in exact mode. Any other event of the pipe makes it unknown, and a snapshot with a
slot unknown first sends probe events into the drained unit until one is mirrored. Its packet gives the slot,
because no event is taken after it. The probe's reason is one on no enabled downscale line and in a bucket without
a limit. The probes are counted in the snapshot like any other event, and no counter is read for the slot.

The conservation skip still drops every identity of a pair when any one counter was loaded or is at the limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench and RTL
     - ``test=counters``
     - ``test=functions``
   * - this bench, RTL with the mutant
     - fail
     - fail
   * - this bench, patched RTL
     - pass
     - pass

The mutant's first failing lines are::

    LOSS_EGR of pipe 0 in mid-traffic: counter 1018 read fffffffe with the read sampled at edge 373, the model ffffffff (cycle 757, test counters)
    INHIBITED_EGR of pipe 3 loaded in mid-traffic: counter 1c28 read a05d6a03 with the read sampled at edge 55509, the model a05d6a04 (cycle 55739, test functions)

On the patched RTL the followed counters of ``test=counters`` report::

    counters: LOSS_EGR of pipe 0 in mid-traffic, 16 loads (10 with an event at their edge, 2 at the limit with one, 8 after one, 5 only at their edge, 3 only at the edge before), 17 reads (13 at the limit, 4 at 0xFFFF_FFFE and 5 at the limit with an event pending)
    counters: INHIBITED_EGR of pipe 0 in mid-traffic, 16 loads (10 with an event at their edge, 2 at the limit with one, 8 after one, 5 only at their edge, 3 only at the edge before), 17 reads (13 at the limit, 4 at 0xFFFF_FFFE and 4 at the limit with an event pending)

All twelve runs pass on the patched RTL in 12.1 s of processor time, and the bench builds in about 3 minutes as
before. ``test=counters`` runs 24,699 cycles in 0.77 s. Both faults still fail ``test=counters`` alone, with the
partition's fault at the same line as before and the top's at ``LOOKUPS three events past its limit at 0010 reads
00000002, expected ffffffff (cycle 4753)``.

We ran ``signoff run --only design,bench,coverage,mutants -j 3`` again on both ECO configurations with this bench,
and every check passed. The figures are those of the sign-off table below: 201 of 201 lines, 88 of 88 branches
and 29 and 19 mutants caught in the partition, and 731 of 731 lines, 323 of 324 branches and 27 and 19 mutants
at the top. The survivors are the same ones, and none is in the counters::

    PASS  mutants      2 of 2 items passed, 208 s
            note: survivor 9 (all): .../rtl/dmc_capture.sv:162: rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of pending_valid
            note: survivor 93 (control): .../rtl/dmc_capture_arbiter.sv:85: bit 0 of a constant inverted in 'line_ratio[i] <= 16'd1', in the logic of u_arbiter.line_next
    PASS  mutants      2 of 2 items passed, 413 s
            note: survivor 12 (all): .../rtl/dmc_clock_gate.sv:9: u_capture0.g_source[0].u_source.u_hold_gate.clk inverted at pin CLK of u_capture0.u_cand_queue.g_entry[25].u_entry_gate.u_icg
            note: survivor 24 (all): .../rtl/dmc_sram_256x128.sv:11: u_capture3.u_ring.u_descriptor.write_enable stuck at 1 at pin we_in of u_capture3.u_ring.u_header_lo.u_ram
            note: survivor 29 (all): .../rtl/dmc_mirror_framer.sv:178: u_framer.request_valid stuck at 1
            note: survivor 99 (control): .../rtl/dmc_mirror_framer.sv:205: u_framer.request_write inverted in '!request_write', in the logic of u_framer.cycle_high

Sign-off
--------

We ran ``signoff run signoff/dmc_top_eco1.toml --only design,bench,coverage,mutants -j 3`` and the same for
``signoff/dmc_capture_eco1.toml``. Every check passed at both levels. An earlier bench read the counters of
every pipe at the limit only while events were still coming. Its partition run left survivor 15, bit 0 of the
limit inverted in ``g_counter[3]`` (``INHIBITED_ING``). That counter stopped at 0xFFFF_FFFE, and the pending
event added on the read hid it. The second read after the events stop was added for it, and the mutant is now
caught by ``test=counters``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Top
     - Partition, earlier bench
     - Partition
   * - lines covered
     - 731 of 731
     - 201 of 201
     - 201 of 201
   * - branches covered
     - 323 of 324
     - 88 of 88
     - 88 of 88
   * - mutants, all modules (26 of 30)
     - 27
     - 28
     - 29
   * - mutants, control logic (14 of 20)
     - 19
     - 19
     - 19

The top's uncovered branch is the age limit of the sweep (``dmc_table_sweep.sv:78``). No survivor is in the
counters. The top's survivors are a clock gate pin of a queue entry inverted (12), a ring macro's write enable
stuck at 1 (24) and two framer mutants (29, 99) that change only what ``CYCLE_HI`` latches, which is 0 for
the first 2^32 cycles. The partition's are the hash pipeline's ``pending_valid`` without its reset (9), which
shows only after a reset shorter than the specified 16 cycles, and a downscale ratio test of ``<= 1`` changed
to ``<= 0`` (93), which gives the same count for every ratio. Release 1.0 had survivors of the same kinds (run
record "Mutants of both levels").

What was not checked
--------------------

The top counts lookups at edges of one parity, and a write always takes effect at an edge of the same parity.
No load of a top counter therefore met an event at the edge before it, and that part of the rule was seen
only on the partitions' counters. Mid-traffic loads of ``ACCEPTED``, ``DOWNSCALED``, ``SUPPRESSED``,
``RATE_LIMITED`` and ``BUSY`` are checked against bounds and not edge by edge, because the bench does not see
the edges of those events. The read with an event pending at 0xFFFF_FFFE was reached only on pipe 0's
``LOSS_EGR`` and ``INHIBITED_EGR``. Gate-level runs and the sign-off ``faults`` check were not made here.
