=========================
DOLORES-DMC design review
=========================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported the faults they could show, R1 to R8 below. A second review of
the plan, after the first fixes, found the three cases S1 to S3. Rows D1 to D5 are faults found while the
specification, the model and the testbench were written. Rows E1 to E4 come from the review of release 1.1,
the first functional ECO (saturating and loadable counters), whose plan was read against the requirements,
the released design and the sign-off command's notes on ECOs before the change was made.

Rows R1 to R8, S1 to S3 and D1 to D5 are covered by the sign-off of the current design: ``make signoff``
at commit 06de1ad on the final databases of both levels, with the sign-off runs and project scripts that it
makes (run record "New run of both levels for the counters and three mends (second attempt)", section
"Sign-off of the final databases"), and the ``--release`` runs of both levels on the same layouts. Release
1.0's release run, the eighth routed run (commit 96c8929), covered them for release 1.0. A figure from any
other run names that run. Rows E1 to E4 belong to release 1.1's ECO on 1.0's databases (commit f6605ce),
whose own runs were not made; the current design makes the same counter change in its RTL and was built as a
new run of both levels, and each of these rows says what covers it there.

The head's layouts are now those that ``make`` builds from an empty build folder (run record "Build of both
levels from an empty build folder, and the top's slew miss", sections "Run at aff31c6" and "Sign-off"):
``make signoff`` at aff31c6 and the top's sign-off run after it pass. Their partition gives the same
sign-off figures as the one above (``runs/signoff.csv`` rows unchanged); their top was built with a 20%
slew margin in its routed ECO and differs. The figures in the rows below are still those of the databases above; for
the head's top they read: setup +20.4 ps at SS (above +21.1), hold +3.8 ps at FF (+3.1), flat setup +8.5 ps
inside ``u_capture1`` (+5.5 ps inside ``u_capture3``), flat hold +3.8 ps (+3.1), write-back loop +26.1 ps
(+21.1), core clock insertion 427.5 to 511.4 ps at SS (437.1 to 536.7) with 83.9 ps of skew over both
levels (99.6), control clock 438.2 to 496.2 ps (450.1 to 507.3), clock-pin slew at TT 52.9 ps in the top
(50.8), ``scan_out[33]`` +21.6 ps at SS, top power 142.86 mW at TT, drop 1.12% VDD and 1.67% VSS
(unchanged). ``make handoff`` on the head's layouts: handoff check PASS, 34 files read, 8 of 112 setup
budgets over the specification's share, worst setup +20.4 ps and hold +11.5 ps at SS in the top's
functional constraints. The ``--release`` runs were not made on the head's layouts.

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
     - The control clock is a clock gate on the root. While the unit reset is asserted it also opens at every
       core edge once the control reset has reached ``ctrl_reset_n``, so every control register takes its reset
       and no core-rate edge finds one out of reset. ``ctrl_clken`` is low meanwhile, so a receiver on the core
       clock neither drives nor samples the ports during the reset, and the sensor's clock passes a gate of its
       own that is closed during the reset.
     - Testbench runs ``test=review`` and ``test=resets`` pass at both levels in the sign-off of the final
       databases, on the RTL and in the gate-level runs. They make AXI4-Lite reads and writes in the first
       cycle after each reset, in mid-traffic and in every cycle of a transfer. The project's four-state
       Icarus run (``make four-state``) passes in the same run, with 623,222 checks from edge 7, inside the
       reset, to edge 2,429 and no control output unknown. ``make reset-timing`` times the final netlists
       with the unit reset held (``ctrl_clken`` held low, the sensor's clock stopped) and passes at SS and
       FF in the same run.
   * - R2
     - During a storm of one flow, every lookup hit and rewrote the same way, and the sweep of each other
       bank was cancelled by the next lookup of that set and retried for ever. No entry aged, and a flow whose
       lifetime ended during the storm stayed suppressed.
     - high
     - A hit on an entry of age 0 writes nothing. A sweep write-back is dropped only when a lookup wrote the
       same entry after the sweep read it, and the sweep then moves on.
     - Testbench runs ``test=storm`` and ``test=table`` pass at both levels in the sign-off of the final
       databases. The storm run sends a single-flow storm on one pipe while an older entry must expire, and
       expects that entry's flow to be mirrored again after its lifetime. The table run, at ``LIFETIME`` 2,
       refreshes eight flows, two in each bank, in the cycle after the sweep reads them at age 1. A probe
       1.5 rounds later hits only if the sweep dropped its write-back, so the run counts the drops at the
       ports and expects 2 in each of the four banks. The send times were found on the RTL and must be
       found again when its timing changes. A copy of the RTL without the drop for one of the eight sets
       failed this run when the case was written (commit fe9ad81). That copy was run by hand once and is
       not part of that run.
   * - R3
     - A miss was inserted in cycle 1, while the token and room verdict came in cycle 3. A flow first seen with
       an empty bucket, or during a stream stall, was inserted, dropped, and then suppressed for good.
     - high
     - Token and output room are decided in cycle 0, with the lookup ahead forwarded, and gate the insertion
       in cycle 1.
     - Testbench run ``test=review`` passes at both levels in the sign-off of the final databases. It empties
       a bucket, sends a new flow, refills the bucket and sends the flow again, which must be mirrored, and
       does the same across a stream stall.
   * - R4
     - After one cycle of ``mirror_tready`` low at full load, every beat needed a write and a read of the
       single-port FIFO macro. The stream stopped for about 56 cycles and then ran at half rate, with half the
       passing events counted as busy, for as long as the load lasted.
     - high
     - Once the macro holds data, reads take its port and new mirrors are admitted only into the staging
       buffer, so the macro drains at one beat per cycle. An eight-beat staging buffer takes the packets
       granted before the stall, and the output room counts it.
     - Testbench run ``test=review`` passes at both levels in the sign-off of the final databases. At full
       load one cycle of ``tready`` low must be followed by full rate within 64 cycles, after a stall of 150
       cycles grants must resume once the macro has drained, and ``BUSY`` must equal the refused packets.
   * - R5
     - The macros keep their contents through a synchronous reset. After power-up the first lookup read
       unknown entries and ``mirror_tvalid`` went unknown. After a reset in mid-traffic a flow mirrored before
       the reset hit its old entry and was suppressed.
     - medium
     - After the unit reset the sweeps clear all 2,048 sets of the four banks, and no candidate is popped until
       the clear is done.
     - Testbench run ``test=review`` passes at both levels in the sign-off of the final databases. It
       mirrors a flow, resets the unit, sends the flow again and expects it mirrored. The sign-off gate-level
       runs of every testbench run, on the synthesized and the final netlist from three random starts and
       from all ones, pass at both levels in the same run.
   * - R6
     - A toggle-register divider with a bypass mux adds about 230 ps behind the divider. Balanced like the other
       top registers, the control registers land at 730 to 830 ps, over the 715 ps cap. On an early tap,
       the divider and its reset synchronizer end up more than 100 ps apart.
     - high
     - The control clock is a clock gate at the root of the control subtree, enabled every second cycle from
       a toggle register on the balanced tree, with ``scan_mode`` as test enable.
     - The flat clock report (``make clock-insertion``) of the final databases puts the control clock's
       sinks at 450.1 ps (the sensor's clock pin) to 507.3 ps at SS, under the 715 ps cap, with 57.2 ps of
       skew (51.6 ps at TT, 50.3 ps at FF). The core clock reaches its sinks at 437.1 to 536.7 ps with
       99.6 ps of skew (83.8 ps at TT, 82.2 ps at FF), so every control sink lies inside the core clock's
       range. The top's sign-off ``clocks`` check passes in the same run.
   * - R7
     - The write-back loop was budgeted at 610 ps. Hold repair at the bank pins adds up to 110 ps at SS, and
       the loop runs the full bank height, about 200 um and 110 ps. About 330 ps of logic with its derate
       then needs 460 of the 490 ps left.
     - medium
     - Every term is budgeted in the specification. Hold padding goes on the register legs ahead of the
       muxes, a pin channel is left between paired banks, and the loop may use LVT cells.
     - ``make loop-report`` on the final databases reads the write-back loop at +21.1 ps of setup at SS,
       on the final netlists with scan, extracted parasitics, OCV and uncertainty (an estimate, since the
       banks have a typical-only timing view), and fails on a negative slack (its bad case,
       ``make loop-report-cases``, is refused in the same run). Flat hold at FF meets in both modes in the
       same run, the worst +3.1 ps in the functional mode at the output FIFO macro and +6.5 ps in shift at
       a rate-limiter register. The placed figure, +0.9 ps at SS after placement repair with ideal clocks,
       is from the run of both levels placed (run record "Both levels placed with the partition's own
       views"). Where hold repair put delay on the loop was not read in that run. The last count, at the
       tree stage of release 1.0's second routed run, found no hold buffer ending at a bank input (run
       record "Hold buffers by cause").
   * - R8
     - At 1.3 to 1.5 W/mm2 the top's drop came to 2.2 to 2.5% against its 2.0% share with one feed point per
       bump at 50 um pitch, and the sensor's 1.5% failed when its pins fell between bumps.
     - medium
     - Each bump is modelled by several feed points on the M9 straps under its pad, and one bump of each rail
       sits near the sensor. The split of 0.5% and 2.0% stands.
     - The sign-off IR checks of the final databases pass at both levels. The partition drops 0.47% on
       VDD and 0.46% on VSS against 0.5%, and the top 1.12% on VDD and 1.67% on VSS against 2.0% (its
       ``--release`` run at e26b059), with the partitions' load and 210 VDD and 105 VSS feed points. The
       project's script for the sensor's pins (``make sensor-ir``) reads 0.42% on VDD and 0.61% on VSS
       against 1.5% in the ``make signoff`` run (passes).
       These drops are estimates, because the SRAM power is the requirements' estimate.
   * - S1
     - The output FIFO refused new mirrors as soon as its macro held one beat, until the macro was empty. A
       stall of 100 cycles with one passing event every 20 cycles lost four of five packets, and a receiver
       that raises ``tready`` only after it sees ``tvalid`` caused this for every packet.
     - high
     - Admission counts free entries less reserved beats. While the macro is empty, staging buffer, macro and
       hold buffer all count. Writes get the port when a beat arrives while the staging buffer is full. While
       the macro holds data only the staging buffer admits, so mirrors are refused until the macro is empty
       only after the macro has filled or the stream has started to drain it.
     - Testbench run ``test=output`` passes at both levels in the sign-off of the final databases. It
       makes the 100-cycle stall with one passing event every 20 cycles, and uses a receiver that raises
       ``tready`` only after ``tvalid``, with no packet counted as busy.
   * - S2
     - The top's IR analysis had no load for the four partitions, because the power list names only the
       banks, the FIFO macro and the sensor. The top's drop was computed without most of its current.
     - high
     - The top's run carries each partition's power from the partition's own workload run, drawn at its M6
       supply pins. Sign-off takes a hardened block's power from its own run by default, and the project
       checks that every macro of the top has a load.
     - The top's ``--release`` run on the final databases (commit e26b059) loads each partition with
       23.02 mW, which the top's sign-off configuration gives from the partition's passing run in
       ``make signoff`` at 06de1ad (that run's top still used release 1.0's 22.89 mW, and read 1.12% and
       1.66%). With that load the top draws 142.9 mW and drops 1.12% on VDD and 1.67% on VSS against 2.0%
       (passes, an estimate). The project's check that
       every macro of the top has a load has not been written (open). Each macro placed at the top has a
       load in the top's configuration or its locked limits, which no script checks.
   * - S3
     - A unit reset between the two beats of a packet left beat 0 at the traffic manager's receiver, which
       delimits packets by ``tlast``. The first beat after the reset was taken as beat 1 of that packet, so the
       next packet was corrupt.
     - medium
     - The receiver discards a partial packet when ``core_rst_n`` is asserted (interface specification, Mirror
       stream).
     - Testbench run ``test=output`` passes at both levels in the sign-off of the final databases. It
       asserts a unit reset between beat 0 and beat 1 and expects a whole first packet after it.
   * - D1
     - The fix of S3 alone is not enough. The reset is synchronized first, so beats can still transfer at the
       first four edges that sample ``core_rst_n`` low, and ``mirror_tvalid`` falls only at the fourth. A
       receiver that discards beat 0 at the reset can still accept beat 1 with ``tlast`` high and take it as a
       whole packet of one beat.
     - medium
     - The receiver discards a partial packet when ``core_rst_n`` is asserted, and also every beat that it
       accepts while ``core_rst_n`` is low. The unit keeps ``mirror_tvalid`` low from the fourth edge until
       after the table clear (interface specification, Resets at the ports).
     - Testbench run ``test=output`` passes at both levels in the sign-off of the final databases, with
       the unit reset asserted while ``tready`` is high between the two beats. Every testbench run checks
       that ``mirror_tvalid`` is low from the fourth edge on, and all of them pass in the same run.
   * - D2
     - The plan places a partition in each corner of a die 290 um high, with 6 um edge strips. Partitions of
       129 um then leave 20 um between the two partitions of a side, above the 12 um allowed for channels. The
       height cannot shrink to 278 um, because the center column needs 287.4 um for the sensor at 40 um below
       the north edge, the banks, the FIFO macro and the south strip.
     - low
     - The partitions of a side are centered on the die's horizontal center line with an 8 um channel, 12 um
       from the north and south edges.
     - ``make top-check`` on the final top passes, with channels of 8.04 um. The floorplan
       check in CI reads the placed partition only, so it does not see the channels.
   * - D3
     - The AXI4-Lite ready and valid outputs are masked by the synchronized control reset, which comes from a
       flop on the core clock and can change at a core edge between two control edges. Timing then sees one core
       cycle from that flop to the outputs, against an output delay of 850 ps, which leaves 61 ps after the
       setup uncertainty for the flop, the gate, the port buffer and the wire to the south edge.
     - medium
     - Fixed in the RTL. The control domain takes its reset ``ctrl_reset_n`` from a register on the control
       clock, so the masks change only at control edges and every path to the ``csr_*`` outputs starts at a
       control-clock register with a whole control cycle. The outputs then fall at the fourth or fifth edge
       that samples either reset. A master abandons every transfer open at a reset anyway.
     - Testbench run ``test=resets`` checks the edges at which the outputs fall after each reset, and
       passes at both levels in the sign-off of the final databases. In the same run the top's sign-off
       ``slack`` check and flat timing pass in both modes at SS and FF, with the worst setup (+21.1 and
       +5.5 ps) on core-clock paths; flat timing reads the control clock's worst setup at +104.0 ps at SS
       and its worst hold at +13.6 ps at FF.
   * - D4
     - At full load the output stage takes and sends one beat per cycle, so the beats that an earlier stall
       left in the staging buffer stay there, and a stall of two cycles can fill the buffer again. About
       five packets are on their way when grants stop. Each of their beats that arrives while the staging
       buffer is full must be written into the macro, so the macro is read only after the last of them, and
       the stream stays idle meanwhile with ``tready`` high (interface specification, Mirror stream). With the
       receiver not ready in 2 of every 100 cycles at full load, about 4% of the lookups are refused as
       ``BUSY``, where the stalls alone need 2%.
     - low
     - None. The idle time is bounded by the beats of packets granted before the stall, and it costs only
       the packets refused meanwhile, each counted as ``BUSY``.
     - Testbench run ``test=stalls`` passes at both levels in the sign-off of the final databases. It runs
       full load with a receiver that is ready at random, and every refusal must be counted as ``BUSY``.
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
     - Testbench run ``test=inserts`` passes in the top's sign-off of the final databases. New flows
       arrive at full rate on three pipes, spread over all sets and then narrowed to 64, while the fourth
       pipe probes 16 tracked flows at ``LIFETIME`` 1 (about one lookup in eight). The longest round is
       7,166 to 7,168 cycles for each bank and the longest life 7,166 to 7,168 cycles for each way, each
       known only to within about 520 cycles, against 11,703. The routed loop meets by +21.1 ps at SS in
       the same run (``make loop-report``). Two checks were made once, when the change was written, and
       are not part of that run. A copy of the RTL with the origin held at 0 failed ``test=inserts``
       on a tracked entry still live 11,772 cycles after its insert (commit fe9ad81). An SBY proof (smtbmc,
       z3) showed the way select's hit and write enables equal to a reference written from the
       specification's rule for every age, lifetime and origin, and failed on the old module (commit
       057cd47). Neither the copy nor the proof is kept in the repository.
   * - E1
     - Destroying the wires of only the changed nets and routing them again stopped with ``DRT-1231`` on
       pins that no change touched, at both levels in the second routed run (a partition flop 44 um from
       the nearest new cell, and ``u_fifo/g_stage[0].entry[192]/D`` at the top). Only a reroute of the
       whole level passed, which the ECO's plan rules out, and a failed try followed by that fallback
       would bring a clean rebuild to about 5 h 40 min.
     - high
     - The ECO routes in steps, each with its own estimate of rerouted nets. The first step routes the
       touched nets. The second adds the nets that the router names and the other nets of their cells. The
       third routes them again with every untouched net held as special wiring. A reroute of the whole
       level is not part of the ECO, and if every step fails the miss is listed.
     - The run record of the ECO's layout, with the nets rerouted at each route step, and the ``frozen``
       figure ``nets_rerouted`` against its goal in the sign-off runs of ``dmc_capture_eco1`` and
       ``dmc_top_eco1``. Release 1.1 run, not yet made. The trials so far (``runs/eco1_layout.rst``) did not
       route clean. The partition's step 1 stopped on ``DRT-1231`` twice, both times on
       ``u_regs/line_reason[120]/SE``, in the detailed route's third pass; with that flop's nets routed
       again from the start, its fifth try left 4 markers after 12 passes and rounds on their nets left 7.
       That database's partial sign-off counted 6,297 nets rerouted, over the goal of 6,100. The sixth
       try (changed nets timed on estimates, buffers at the held drivers) routed the partition's step 1
       clean in 8 passes, and the repair stage's reroute of 775 nets was clean after 7; the flop named by
       the earlier DRT-1231 now seeds the ladder's list (``eco/dmc_capture_route_named.txt``).
       In the eighth try the top's step 1 routed 2,819 nets clean in 7 passes against the ECO'd
       partition's views, and its three repair rounds (1,754, 704 and 179 nets) and the partition's third
       (140 nets) were clean too. The top's sign-off run with ``--only frozen,goals,routing`` counted
       4,124 nets rerouted against its goal of 2,900, and 3,205 cells added against 2,600; the goals
       stay open (signoff/pending). The current design has no ECO on a routed database of an earlier
       release, so this row does not apply to it.
   * - E2
     - A write of 0xFFFF_FFFD to ``LOOKUPS`` must load it, but the top's table registers keep only
       ``cfg_wdata[7:0]`` and the partition leaves ``cfg_wdata[30:16]`` unread. The patch therefore adds
       about 24 flops at the top and 15 in each partition. They are new clock sinks, which the ``frozen``
       check's ``clock_tree`` item refuses, and 1.0's synthesis maps them to non-scan flops that no chain
       holds.
     - high
     - The new registers are named and counted in the estimate. They are scan flops, stitched into a chain
       of their own clock domain and hung on the nearest leaf of the existing tree, and they are listed
       under the ``clock_tree`` exception with the reason. Insertion, skew, the scan-chain check and scan
       shift are run again on the ECO'd databases, and the partition's entry for unread inputs is dropped.
     - The ``frozen``, ``clocks`` and ``structure`` checks of the ECO configurations (``dmc_capture_eco1``,
       ``dmc_top_eco1``), and the scan-chain check (``scripts/scan_chains.tcl``), scan shift (``make
       scan-shift``) and flat clock insertion (``make clock-insertion``) on the ECO'd databases. Release 1.1
       run, not yet made. On the partition's applied trial database the scan-chain check passed (5,115
       scan flops, 8 chains, the 15 new flops in chain 7), before routing. In the current design the new
       registers are in the RTL, so the flow maps them to scan flops and stitches and clocks them as any
       other: the scan-chain check (5,115 scan flops in 8 chains), scan shift at both levels, clock
       insertion and the ``clocks`` checks pass in the sign-off of the final databases.
   * - E3
     - Take a snapshot, load ``ACCEPTED_ING`` of pipe 0 with 0xFFFF_FFFD, send six events and take another
       snapshot. The testbench's conservation check then sees about 2^32 of growth and fails. At full load
       without any load, ``LOOKUPS`` saturates while the verdict counters go on counting. The testbench also
       derives ring slots from ``ACCEPTED`` modulo 256, which a load shifts.
     - medium
     - The interface specification states that the counting identities hold between loads and below the
       limit. The testbench skips snapshot pairs that span a load or a saturated counter, and tracks the
       ring slots itself.
     - Testbench run ``test=counters`` of the patched testbench, with loads in mid-traffic, in the sign-off
       runs of both ECO configurations. It passes in their bench runs (``runs/eco1_bench.rst``, and in
       continuous integration) and fails on 1.0's RTL. The release 1.1 run is not yet made. In the current
       design ``test=counters`` is a run of the bench, and passes at both levels in the sign-off of the
       final databases, on the RTL and in the gate-level runs.
   * - E4
     - The floorplan checks of CI and of ``make signoff`` read 1.0's placed partition and routed top, which
       hold no spare cells, so they cannot see whether the ECO's spares are there.
     - medium
     - A spare check of its own (``scripts/check_spares.tcl``) runs on the ECO'd databases of both levels in
       ``make signoff``, with a bad case that it must refuse. CI does not run it, and the README says so.
     - The spare check and its bad case in release 1.1's ``make signoff``. CI does not cover this row.
       Release 1.1 run, not yet made, so no result is in. The current design places no spare cells and its
       ``make signoff`` has no spare check (README, weak points).
