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
an event in every cycle. ``MIRRORED`` and ``LOOKUPS`` take their events from the packets' cycle times at full
load, where every lookup is mirrored. The other kinds are loaded 8 below the limit and with 0 under traffic,
and must reach the limit and then count again from 0.

The conservation check now skips a pair of snapshots with a counter load between them or a counter at
0xFFFF_FFFF, and fails if that happens where the test does not expect it. The bench no longer takes the ring's
next write slot from ``ACCEPTED`` modulo 256. It keeps an offset of its own for each pipe, which a load of an
``ACCEPTED`` counter makes unknown and a probe event into an idle unit restores. The ``functions`` and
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
