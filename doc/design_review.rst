=========================
DOLORES-DMC design review
=========================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported the faults they could show, R1 to R8 below. A second review of
the plan, after the first fixes, found the three cases S1 to S3. Rows D1 to D5 are faults found while the
specification, the model and the testbench were written. Each row names the testbench run or the flow or
sign-off run that covers it, and says "planned" where that run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The divider was held during the unit reset, so the control clock stopped and the control registers
       were never reset. A slave left with ``arready`` high accepted a read in the first cycle after the reset
       and then dropped it, so ``rvalid`` never came. ``thermal_alarm`` and the slave's outputs were unknown
       through the reset.
     - high
     - The control clock is a clock gate on the root whose enable is held high while the unit reset is
       asserted, so the control registers take their reset at every core edge.
     - Testbench runs ``test=review`` and ``test=resets``: AXI4-Lite read and write in the first cycle after
       each reset, in mid-traffic and in every cycle of a transfer (passes). The project's four-state Icarus
       run (``make four-state``): every control output known during and after reset (passes).
   * - R2
     - During a storm of one flow, every lookup hit and rewrote the same way, and the sweep of each other
       bank was cancelled by the next lookup of that set and retried for ever. No entry aged, and a flow whose
       lifetime ended during the storm stayed suppressed.
     - high
     - A hit on an entry of age 0 writes nothing. A sweep write-back is dropped only when a lookup wrote the
       same entry after the sweep read it, and the sweep then moves on.
     - Testbench run ``test=storm``: a single-flow storm on one pipe while an older entry must expire, which
       must be mirrored again after its lifetime (passes). Testbench run ``test=table``: at ``LIFETIME`` 2, eight
       flows, two in each bank, are refreshed in the cycle after the sweep reads them at age 1. A probe 1.5
       rounds later hits only if the sweep dropped its write-back, so it counts the drops at the ports: 2 in
       each of the four banks (passes). The send times were found on the RTL and must be found again when its
       timing changes. A copy of the RTL without the drop for one of the eight sets, run by hand, fails this run.
   * - R3
     - A miss was inserted in cycle 1, while the token and room verdict came in cycle 3. A flow first seen with
       an empty bucket, or during a stream stall, was inserted, dropped, and then suppressed for good.
     - high
     - Token and output room are decided in cycle 0, with the lookup ahead forwarded, and gate the insertion
       in cycle 1.
     - Testbench run ``test=review``: empty a bucket, send a new flow, refill, send the flow again and expect
       it mirrored, and the same across a stream stall (passes).
   * - R4
     - After one cycle of ``mirror_tready`` low at full load, every beat needed a write and a read of the
       single-port FIFO macro. The stream stopped for about 56 cycles and then ran at half rate, with half the
       passing events counted as busy, for as long as the load lasted.
     - high
     - Once the macro holds data, reads take its port and new mirrors are admitted only into the staging
       buffer, so the macro drains at one beat per cycle. An eight-beat staging buffer takes the packets
       granted before the stall, and the output room counts it.
     - Testbench run ``test=review``: full load with one cycle of ``tready`` low, full rate again within 64
       cycles, a stall of 150 cycles with grants resuming once the macro has drained, and ``BUSY`` equal to
       the refused packets (passes).
   * - R5
     - The macros keep their contents through a synchronous reset. After power-up the first lookup read
       unknown entries and ``mirror_tvalid`` went unknown. After a reset in mid-traffic a flow mirrored before
       the reset hit its old entry and was suppressed.
     - medium
     - After the unit reset the sweeps clear all 2,048 sets of the four banks, and no candidate is popped until
       the clear is done.
     - Testbench run ``test=review``: mirror a flow, reset the unit, send the flow again and expect it
       mirrored (passes). Sign-off gate-level runs from three random starts and from all ones (pass at both
       levels, once the RTL's assertions wait for a first reset).
   * - R6
     - A toggle-register divider with a bypass mux adds about 230 ps behind the divider. Balanced like the other
       top registers, the control registers land at 730 to 830 ps, over the 715 ps cap. On an early tap,
       the divider and its reset synchronizer end up more than 100 ps apart.
     - high
     - The control clock is a clock gate at the root of the control subtree, enabled every second cycle from
       a toggle register on the balanced tree, with ``scan_mode`` as test enable.
     - Flat clock report of the project (``make clock-insertion``): control registers at 456 to 494 ps at
       SS, under the 715 ps cap, and 38 ps of skew (passes for the control clock). The core clock misses
       its cap and skew on the framer's header registers (fails). Sign-off timing of the top, clocks
       (fails on the same registers).
   * - R7
     - The write-back loop was budgeted at 610 ps. Hold repair at the bank pins adds up to 110 ps at SS, and
       the loop runs the full bank height, about 200 um and 110 ps. About 330 ps of logic with its derate
       then needs 460 of the 490 ps left.
     - medium
     - Every term is budgeted in the specification. Hold padding goes on the register legs ahead of the
       muxes, a pin channel is left between paired banks, and the loop may use LVT cells.
     - Top flow, placed timing of the loop at SS with scan, OCV and uncertainty: +0.9 ps after placement
       repair with ideal clocks, every term in the run record of both levels placed. Sign-off timing of the
       routed top: setup misses by 242 ps and hold by 67 ps at FF, not on the loop but on the framer's
       registers; the loop's own slack with parasitics is not read out yet. Hold padding on the register
       legs is not enforced by the flow yet (open).
   * - R8
     - At 1.3 to 1.5 W/mm2 the top's drop came to 2.2 to 2.5% against its 2.0% share with one feed point per
       bump at 50 um pitch, and the sensor's 1.5% failed when its pins fell between bumps.
     - medium
     - Each bump is modelled by several feed points on the M9 straps under its pad, and one bump of each rail
       sits near the sensor. The split of 0.5% and 2.0% stands.
     - Sign-off IR check of the partition (0.52% on VSS against 0.5%, fails) and the top (passes), and the
       project's script for the drop at the sensor's pins (0.42% and 0.59% against 1.5%, passes).
   * - S1
     - The output FIFO refused new mirrors as soon as its macro held one beat, until the macro was empty. A
       stall of 100 cycles with one passing event every 20 cycles lost four of five packets, and a receiver
       that raises ``tready`` only after it sees ``tvalid`` caused this for every packet.
     - high
     - Admission counts free entries less reserved beats. While the macro is empty, staging buffer, macro and
       hold buffer all count. Writes get the port when the staging buffer is full. While the macro holds data
       only the staging buffer admits, so mirrors are refused until the macro is empty only after the macro
       has filled or the stream has started to drain it.
     - Testbench run ``test=output``: the 100-cycle stall with an event every 20 cycles, and a receiver that
       raises ``tready`` only after ``tvalid``, with no packet counted as busy (passes).
   * - S2
     - The top's IR analysis had no load for the four partitions, because the power list names only the
       banks, the FIFO macro and the sensor. The top's drop was computed without most of its current.
     - high
     - The top's run carries each partition's power from the partition's own workload run, drawn at its M6
       supply pins. Sign-off takes a hardened block's power from its own run by default, and the project
       checks that every macro of the top has a load.
     - Sign-off IR check of the top (passes), but the sign-off command did not take the partitions' power
       from their own run, which is open, so the partitions' load is missing from it. The partition's
       22.8 mW is now given in the top's configuration for the next run (open). The project's check of
       the macro loads is not written yet (open).
   * - S3
     - A unit reset between the two beats of a packet left beat 0 at the traffic manager's receiver, which
       delimits packets by ``tlast``. The first beat after the reset was taken as beat 1 of that packet, so the
       next packet was corrupt.
     - medium
     - The receiver discards a partial packet when ``core_rst_n`` is asserted (interface specification, Mirror
       stream).
     - Testbench run ``test=output``: a unit reset between beat 0 and beat 1, and a whole first packet after
       it (passes).
   * - D1
     - The fix of S3 alone is not enough. The reset is synchronized first, so beats can still transfer at the
       first four edges that sample ``core_rst_n`` low, and ``mirror_tvalid`` falls only at the fourth. A
       receiver that discards beat 0 at the reset can still accept beat 1 with ``tlast`` high and take it as a
       whole packet of one beat.
     - medium
     - The receiver discards a partial packet when ``core_rst_n`` is asserted, and also every beat that it
       accepts while ``core_rst_n`` is low. The unit keeps ``mirror_tvalid`` low from the fourth edge until
       after the table clear (interface specification, Resets at the ports).
     - Testbench run ``test=output``, with the unit reset asserted while ``tready`` is high between the two
       beats. Every run checks that ``mirror_tvalid`` is low from the fourth edge on.
   * - D2
     - The plan places a partition in each corner of a die 290 um high, with 6 um edge strips. Partitions of
       129 um then leave 20 um between the two partitions of a side, above the 12 um allowed for channels. The
       height cannot shrink to 278 um, because the center column needs 287.4 um for the sensor at 40 um below
       the north edge, the banks, the FIFO macro and the south strip.
     - low
     - The partitions of a side are centered on the die's horizontal center line with an 8 um channel, 12 um
       from the north and south edges.
     - The project's floorplan check in CI (channel width, pin sides, keep-outs), and ``make top-check`` on
       the routed top: channels of 8.04 um (passes).
   * - D3
     - The AXI4-Lite ready and valid outputs are masked by the synchronized control reset, which comes from a
       flop on the core clock and can change at a core edge between two control edges. Timing then sees one core
       cycle from that flop to the outputs, against an output delay of 850 ps, which leaves 61 ps after the
       setup uncertainty for the flop, the gate, the port buffer and the wire to the south edge.
     - medium
     - Fixed in the RTL. The control domain takes its reset ``ctrl_reset_n`` from a register on the control
       clock, so the masks change only at control edges and every path to the ``csr_*`` outputs starts at a
       control-clock register with a whole control cycle. The outputs then fall at the fourth edge that
       samples a unit reset and at the fifth, at worst, that samples a control reset alone. A master abandons
       every transfer open at a reset anyway.
     - Testbench runs check the edges at which the outputs fall after each reset. Sign-off timing of the top:
       the control clock meets setup by 51 ps at SS in the flat run (passes).
   * - D4
     - At full load a stall of about 10 cycles ends with the staging buffer full while up to eight beats of
       packets granted before the stall still arrive, one per cycle. Each of them must be written into the
       macro at once, so the macro cannot be read, and the stream stays idle for about eight cycles with
       ``tready`` high before the macro drains.
     - low
     - None. The idle time is bounded by the beats reserved when the stall ends, it follows only stalls of
       about 9 to 15 cycles at full load, and it costs only the packets refused meanwhile, each counted as
       ``BUSY``. Avoiding it would take a staging buffer of twice the size, 2,048 more flops.
     - Testbench run ``test=stalls``: full load with a receiver ready at random, all refusals counted as
       ``BUSY`` (passes).
   * - D5
     - The victim rule (first invalid way, else the oldest, ties to the lowest way) sent inserts to way 0
       whenever ways tied. Under an insert-heavy load bank 0's write-backs took its idle cycles, so its sweep
       slowed. At full load with every lookup a new flow, one bank-0 sweep round took 14,752 cycles against
       8,256 for the other banks (unit-level simulation of the table). With new flows into one set, bank 0 was
       written on most lookups until the other ways aged. The entries of way 0 then expired up to about 1.8
       times later than their lifetime in rounds suggests.
     - medium
     - Ties now rotate. A two-bit origin register, reset to way 0, moves on with every insert, and ties among
       free ways and among equally old ways go to the first way counted from it. Pair bits decoded from the
       register enter the age compares as their carry-in and the free-way terms as one OR, so the write-back
       loop keeps its depth. The specification bounds a round under an insert-heavy load at 11,703 cycles and
       an unrefreshed entry's life at ``LIFETIME`` x 11,703 cycles (Sweep and clear), and the model follows the
       origin and predicts the way of every insert into a set without live entries.
     - Testbench run ``test=inserts``: new flows at full rate on three pipes, spread over all sets and then
       narrowed to 64, while the fourth probes 16 tracked flows at ``LIFETIME`` 1 (about one lookup in eight).
       The longest round seen is 7,166 to 7,168 cycles for each bank and the longest life 7,166 to 7,168
       cycles for each way, each known only to within about 520 cycles, against 11,703 (passes). A copy of
       the RTL with the origin held at 0, run by hand, fails this run on a tracked entry still live 11,772
       cycles after its insert. The change was read against the specification apart from its writing: an
       SBY proof (smtbmc, z3) shows the way select's hit and write enables equal to a reference written from
       the specification's rule for every age, lifetime and origin, and the same proof fails on the old
       module. The routed loop is read in the run record of the second top run (``make loop-report``).
