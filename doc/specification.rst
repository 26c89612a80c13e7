=========================
DOLORES-DMC specification
=========================

DOLORES-DMC is the drop-event mirror capture unit of a four-pipeline switch ASIC. Each packet pipeline reports
the packets it drops as 448-bit drop events, at up to one event per cycle from each of three sources (ingress,
traffic-manager admission and egress). The unit keeps every accepted event in a ring inside the pipeline's own
capture partition, and looks a hash of its flow key and reason up in a suppression table at the top. An event
whose flow was mirrored recently is suppressed. The others pass through sixteen token buckets and, if the
output stage has room, are read back from their ring, framed with a 192-bit shim and sent to the traffic
manager as a two-beat packet on a 256-bit AXI4-Stream. Configuration, counters and the chip's thermal and
voltage sensor are reached over AXI4-Lite.

The unit runs at 1.0625 GHz (941 ps) in ASAP7 and is built with OpenROAD-flow-scripts as two levels. The capture
partition is hardened once and placed four times, and the top holds everything else, including the sensor
macro. The binding figures are those of the requirements, Targets. The behaviour at the ports and registers is
given in the interface specification, and the design review's findings are in the review table.

The RTL is frozen as of commit 854cb4d, after the first whole sign-off run of the routed partition and
coverage of 100% of lines and branches at the partition and 100% of lines and 99.7% of branches at the
top. A later change to the RTL needs a reason from a report, a review or a failing test, and its commit
names that reason. The rotating tie order of the victim choice is such a change (design review, D5).

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Module
     - Instances
   * - capture partition, hardened
     - ``dmc_capture``
     - ``u_capture0`` to ``u_capture3`` (pipe 0 to 3)
   * - top
     - ``dmc_top``
     - ``u_clock_mux``, ``u_clock_reset``, ``u_cand_arbiter``, ``u_table``, ``u_rate_limiter``, ``u_framer``,
       ``u_fifo``, ``u_csr``, ``u_sensor_ctrl``
   * - thermal sensor, black box
     - ``thermal_sensor``
     - ``u_sensor``

The sign-off configurations are ``dmc_capture`` and ``dmc_top``, in the modes ``func`` and ``shift``. The clocks
are ``core_clk``, ``ctrl_clk`` and ``scan_clk`` in every constraint file, with no virtual clocks.

Every SRAM sits behind a wrapper of its own (``dmc_sram_256x128``, ``dmc_sram_256x64``, ``dmc_sram_2048x39``,
``dmc_sram_64x256``), and so do the clock gates (``dmc_clock_gate``, the kit's ``ICGx1_ASAP7_75t_R``), the clock
mux (``dmc_clock_mux``) and the synchronizers (``dmc_sync``, two flops). All registers are on rising edges, and
all resets are synchronous and active low, because no scan flop of the kit has an asynchronous reset. Wide
payload registers are loaded through a clock gate whose test enable is ``scan_en``. Datapath registers whose
contents are qualified by a valid bit have no reset.

.. list-table:: Memories
   :header-rows: 1
   :widths: 40 22 16 22

   * - Instance
     - Macro
     - Size (um)
     - Holds
   * - ``u_capture*/u_ring/u_header_lo``, ``u_header_hi``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - header bits 127:0 and 255:128
   * - ``u_capture*/u_ring/u_descriptor``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - descriptor
   * - ``u_table/u_bank0`` to ``u_bank3``
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - one way of the table each
   * - ``u_fifo/u_ram``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - output beats

A macro samples its address at a clock edge and delivers the read data in the following cycle. A write returns
the old word at the same time. With the chip enable low the read data are undefined in the kit model, so no
logic uses read data from a cycle without a read.

An event's way through the unit
===============================

We follow one event of pipe 2's egress source through an idle unit, counting cycle k as the cycle that ends
with edge k. The event is sampled into the egress holding register at edge 0. In cycle 1 the partition's
arbiter takes it, checks the downscale lines and keeps it, so it is given ring slot 17 (say). At edge 1 the
event enters the ring's write buffer, which writes the macros in cycle 2, and its flow key and reason enter the
two-stage CRC. The candidate (hash, reason, slot 17, source 2, force) reaches the candidate queue at edge 3 and
pulses ``cand_push`` in cycle 4.

The top's candidate arbiter counts the push and pops pipe 2 at its next lookup slot. The candidate is in the
table's input register three cycles after the pop (lookup cycle 0). The four banks are read in cycle 0, the
tags are compared in cycle 1, and since the flow is new the entry is written in cycle 1 if the bucket of the
reason has a token and the output stage has room. The verdict, mirrored, reaches the partition in cycle 4 with
slot 17. The partition reads slot 17 back in the next cycle and returns the 320-bit event two edges later. The
framer puts the shim and the descriptor in beat 0 and the header in beat 1, and the output stage sends them on
``mirror_tdata``. In an idle unit this takes about 20 cycles from the drop to the first beat. A second event of
the same flow within the lifetime hits the entry and is suppressed, unless its source is forced.

Capture partition
=================

Holding registers, inhibit and force
------------------------------------

Drops cannot be stalled, so each source has one 448-bit holding register, which is also the partition's input
register for that source. It loads when its valid input is high and the register is empty or being taken in
the same cycle. An event that arrives while the register is full and not being taken is lost and counted in
``LOSS_<src>``. Events are ignored, and not counted, while the partition is in reset.

This follows the trigger described in the HARPO electronics paper, Trigger, where every input can be inhibited
or forced, each trigger line can be downscaled, and the trigger is delivered only while the acquisition is not
busy. Here
an event of an inhibited source is discarded at the port and counted in ``INHIBITED_<src>``, and it is never
held. Force marks the event as forced when it is loaded, from the force bit of its source at that time. A
forced event bypasses downscaling, and the suppression verdict ignores a hit for it. Token buckets and output
room still apply to forced events.

Arbiter and downscaling
-----------------------

A round-robin arbiter chooses among the full holding registers, starting at its pointer, and the pointer moves
past the source it takes. After the reset the pointer is at the ingress source, and every take moves it, including
one that downscaling then discards. The arbiter takes at most one event per cycle, and only while the ring is not
busy. The ring is busy in a read-back cycle, while all 256 slots are in use, or while the candidate queue has no
room, which counts the entries in the queue and the candidates still in the CRC stages against ``CAND_DEPTH``. A
busy ring leaves the events in their holding registers, which is the "not busy" rule of the reference trigger.

Sixteen downscale lines each name a 9-bit reason and a ratio N. When an unforced event is taken and its reason
matches enabled lines, the lowest-numbered of them decides. The event is kept when that line's counter is 0,
and the counter then advances modulo N, so one event in N is kept. A ratio of 0 or 1 keeps every event. A
discarded event frees its holding register, is counted in ``DOWNSCALED`` and takes no slot. Forced events
neither consult nor advance the counters.

A write to a line's match or ratio register restarts its counter at 0, and a take in the cycle of the restart
does not advance it. The next matching event is therefore kept, and "one in N" stays exact when N changes.
Without the restart a counter above a new, smaller ratio would first have to wrap around. The exact rule is in the
interface specification, Partition registers.

Ring
----

The ring has 256 slots, allocated in order by a write pointer and freed in order by the verdicts, which return in
candidate order. The write pointer is 0 after the unit reset, so the first kept event takes slot 0. The occupancy
rises at the take of a kept event and falls one edge after the partition samples its verdict. A kept event is
written into ``u_header_lo`` (header bits 127:0), ``u_header_hi`` (bits 255:128) and ``u_descriptor`` at one
address in one cycle. The flow key is not stored. A read-back has priority over a write, so the kept event waits in
a 320-bit write buffer and is written in the first cycle without a read-back. Because the arbiter takes nothing in
a read-back cycle, and verdicts for one partition are at least two cycles apart, the buffer is always free again
when the next event is taken.

Flow hash and candidate queue
-----------------------------

The hash is CRC-32 with the IEEE 802.3 polynomial in reflected form, over 137 message bits: flow key bit 0 first
up to bit 127, then reason bits 0 to 8. The register starts at all ones, and each message bit ``b`` gives
``crc = (crc >> 1) ^ ((crc[0] ^ b) ? 32'hEDB8_8320 : 0)``. The hash is the inverted register. For byte-aligned
messages this equals the usual CRC-32 of the bytes. Because the CRC is linear, each hash bit is the parity of a
fixed subset of the message bits plus a constant. The first stage registers the message, the second the parity
of each half, and the halves are combined with the constant in front of the queue. The set index is
``hash[10:0]`` and the tag ``hash[31:11]``.

The candidate queue holds ``CAND_DEPTH`` entries of 52 bits in flops. The plan started at 16 and allowed 8 to
32 after the first synthesis; the first synthesis set it to 32 (see Cell counts and area). A candidate enters it two cycles after its take, and ``cand_push`` pulses in the
following cycle. Room is reserved when a kept event is taken and released at the edge at which ``cand_valid``
loads for the popped entry.

Verdicts and read-back
----------------------

The top sends a verdict for every candidate, in candidate order, with the candidate's slot. Every verdict frees
its slot. A mirrored verdict also reads the slot in the cycle after it is sampled, and the event comes back on
``return_data`` two edges after the verdict. The slot is reused only after at least 256 further takes, while
occupancy stays far below that (see Sizes and budgets), so a read-back never meets a write to its slot.

Top
===

Candidate arbiter
-----------------

The arbiter counts the waiting candidates of each partition, one up for each ``cand_push`` (sampled by a top input
flop) and one down for each of its own pops. A free-running phase bit marks every second cycle as a lookup slot.
In a lookup slot the arbiter pops one partition in round-robin order, starting after the one it popped last (pipe
0 first after the reset), among those whose count is not zero, and only once the table clear is done. The popped
candidate reaches the table's input register three cycles after the pop flop loads. A ``cand_push`` that the
partition loads at edge v is counted at edge v + 2, so the first pop flop that can take it loads at edge v + 3.
Nothing waits at the top, so a single busy pipeline can use every lookup slot.

Lookup and verdict pipeline
---------------------------

``dmc_suppress_table`` holds the four banks, the lookup pipeline, the sweeps and the table's registers. The
cycles count from the input register.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Step
   * - 0
     - Candidate in the input register. Set index to all four banks (read). Token check for bucket
       ``reason[8:5]`` and output-room check, both with the pending consume and reservation of the lookup ahead
       (now in cycle 2) forwarded.
   * - 1
     - Read data. An entry is live when its valid bit is set and its age is below ``LIFETIME``. It matches when
       live and tag and reason are equal. A hit with age not 0 rewrites the entry with age 0, and a hit with
       age 0 writes nothing. A miss whose token and room checks passed writes the new entry into the victim way,
       which is the first way that is not live, else the oldest (highest age). Both are counted in tie order
       (see below). Any other miss writes nothing.
   * - 2
     - Hit registered. The verdict is now determined: suppressed when hit and not forced, else rate-limited
       without a token, else busy without room, else mirrored.
   * - 3
     - Verdict registered. A mirrored lookup consumes its token and commits its two beats of output room.
       Counters count the lookup and its verdict.
   * - 4
     - Verdict to the partition (``verdict_valid`` for its pipe, ``verdict_mirror``, ``verdict_slot``) and, when
       mirrored, the grant record to the framer.

The next lookup reads in cycle 2, after the write-back of cycle 1, so two lookups of one set in a row see each
other. A miss is inserted only when its event will be mirrored (design review, R3). Token and room are decided in
cycle 0 and only gate the write enable of cycle 1, so a flow refused for want of a token or of room is looked
up again as new next time. Forced events look up and write like the others.

Since a refresh writes the same word as a new entry (valid, age 0, tag, reason of the candidate), all the write
data and the address come from the input register. Only the bank enables and the selects between lookup and
sweep depend on the read data, which keeps the write-back loop short (see Sizes and budgets).

Ties in the victim choice are broken by a tie order that starts at the way held in a two-bit origin register
and counts upwards, wrapping from way 3 to way 0. The origin is 0 after the unit reset and moves on by one way
with every insert, and not with hits or refused misses. For example, with the origin at way 2 and ways 1 and 3
not live, the new entry goes to way 3, and if all four ways are live with ages 3, 5, 5 and 1, it goes to way 2.
Without the rotation every tie went to way 0, and under a stream of new flows bank 0 took most of the writes
and its sweep fell behind (design review, D5). Four inserts in a row into an empty set fill the four ways in
turn, starting at the origin, and while their ages still tie a fifth insert replaces the first of them.

The origin only selects precomputed pair bits (way i before way j), which are settled from the register long
before the read data arrive. They enter each age compare as its lowest bit, where they act as a carry-in, and
each free-way term as one OR, so the write-back loop keeps its depth.

Sweep and clear
---------------

Each bank has its own sweep with an 11-bit pointer. A bank is free for the sweep in every cycle in which no
lookup is in cycle 0 and the lookup in cycle 1 does not write that bank. The sweep reads the entry at its
pointer in a free cycle. An invalid entry needs nothing more. A valid entry is written back in a later free
cycle with its age one higher (saturating at 255), and with its valid bit cleared when the new age is at least
``LIFETIME``. If a lookup writes the held entry after the sweep read it, the sweep drops its write-back and
moves on, since the lookup's entry is newer. A hit on an entry of age 0 writes nothing (design review, R2), so
a storm of one flow leaves every bank free in every second cycle.

A sweep round visits all 2,048 sets of a bank. The sweep needs a free cycle for each read and each write-back,
and the read data arrive in the cycle after the read, whether it is free or not. An entry therefore takes two
cycles when invalid and three when valid, and every lookup during the round adds at most one cycle for its
cycle 0 and another when it writes the bank. At full lookup load the cycles 0 fall into the sweep's read-data
cycles, and an entry takes two cycles when invalid and four when valid, plus two cycles for every lookup write
to that bank. While the lookups write a bank rarely, a round of it lasts 4,096 to 8,192 cycles (3.9 to 7.7 us),
so with the reset value of 16 for ``LIFETIME`` an unrefreshed entry expires after 15 to 16 rounds, about 60 to
120 us. ``LIFETIME`` of 0 treats every entry as invalid, which turns suppression off.

Under an insert-heavy load, with every lookup a new flow at full rate, every lookup writes one bank. At full
load a bank has one usable cycle in two, R/2 in a round of R cycles. The sweep takes one of them for each
invalid entry and two for each valid one, and each lookup write to the bank takes one. With all 2,048 entries
valid and a share s of the R/2 lookups writing the bank, R/2 = 4,096 + s R/2, so R = 8,192 / (1 - s). Since ties
rotate, the inserts spread evenly and s is close to 25%, which gives 10,923 cycles. We allow a bank 30% of the
inserts in any one round, so under this load

* a round of every bank lasts at most 8,192 / 0.7 = 11,703 cycles (11.0 us), and at least 4,096, and
* an unrefreshed entry of every way expires at most ``LIFETIME`` x 11,703 cycles after its last write (187,248
  cycles, 176 us, at the reset value), because it is cleared at the ``LIFETIME``-th visit of its set after
  that write, and at least (``LIFETIME`` - 1) x 4,096 cycles after it.

The bound rests on the hash spreading the flows, so that no bank is favoured by the sets that the inserts hit.
New flows that all fall into a few sets also spread evenly, because their ways tie and the origin rotates. A
load built to insert only into sets whose one free way lies in one bank could still slow that bank, since the
lookups are never held back for the sweep. The testbench's ``inserts`` run measures the rounds and lifetimes at
the ports under both kinds of load and holds them to this bound. It runs at ``LIFETIME`` 1, where a live entry
is always of age 0 and a lookup that hits it writes nothing, so probing a tracked flow does not disturb it. At
that lifetime many entries are already invalid when the sweep reaches them, so its rounds come out shorter
than those of a full table, about 7,200 cycles in that run.

The macros keep their contents through a reset. After the unit reset the four sweeps therefore write zero
entries to sets 0 to 2,047, one set per cycle in all four banks at once, which takes 2,048 cycles (design
review, R5). ``STATUS`` bit 0 then reads 1, and the candidate arbiter pops nothing before that.

Rate limiter
------------

``dmc_rate_limiter`` has 16 buckets, selected by ``reason[8:5]``. Bucket b has ``PERIOD`` (core cycles per
token, 16 bits), ``BURST`` (the most tokens it holds, 8 bits), a 16-bit timer and an 8-bit token count. In
every cycle the count becomes min(tokens - take + refill, ``BURST``), where a refill is due while the timer is
at 1 and a take is the consume of a mirrored lookup. A take from an empty or unlimited bucket is ignored. The
timer counts down and reloads ``PERIOD`` from 1 or 0, and a write of ``PERIOD`` loads it directly, so the next
token comes ``PERIOD`` cycles after the write. A ``PERIOD`` of 0 means unlimited, with a token always available
and none consumed. Only mirrored events take a token, and token buckets apply to forced events too. The timing
of these rules at the registers is given in the interface specification, Registers.

The table checks in cycle 0 and consumes in cycle 3. So that the check costs only a 16-way select, each bucket
keeps two registered flags, "at least one token" and "at least two tokens", computed from the next count. The
check uses the second flag when the lookup ahead will consume from the same bucket.

Framer
------

``dmc_mirror_framer`` takes the grant record of cycle 4 and the return from the granted partition, which comes at
a fixed three cycles after the grant. Grants are at least two cycles apart, so two record entries cover the wait.
The beats go to the output stage on consecutive cycles, beat 0 with the shim and descriptor, beat 1 with the
header. The framer owns the 64-bit cycle counter, which is held at 0 in reset and counts every core edge from the
top's first edge out of reset, and the 32-bit sequence number, which starts at 0 and advances as each packet is
framed, so the numbers follow the stream order. The shim takes the cycle count of the lookup's cycle 4.

Output stage
------------

``dmc_mirror_fifo`` must take one beat per cycle from the framer while the macro ``u_fifo/u_ram`` has a single
port. It has three stores:

* a staging buffer S of 8 beats in flops, which every beat from the framer enters,
* the macro M of 64 beats, in FIFO order behind S,
* a hold buffer H of 2 beats in front of the port register, which drives ``mirror_t*``.

When M is empty and no M read is in flight, the head of S moves straight to the port register, or to H while
the port register is busy (the bypass). This is the normal path and runs at one beat per cycle. The port of M
does one thing per cycle, the first of these that applies:

#. a write of the head of S, when a beat arrives while S is full, M is not, and the bypass cannot take the beat,
#. a read, when M holds data and H and the port register have room for it, counting the read in flight,
#. a write of the head of S, when S and M both hold data and M is not full.

While M holds data, the beats of S go behind it, so the stream keeps its order. Every packet has two beats, so
``tlast`` is taken from the parity of the beats sent since the reset, and M stores 256 bits per beat.

Output room is checked in cycle 0 for the two beats of a packet, against the free entries less the beats
reserved for granted packets that have not yet reached S (the lookup ahead's reservation included):

* while M holds at most two beats, a packet is granted when (8 - \|S\|) + (64 - \|M\|) + (2 - \|H\|) less
  the reserved beats is at least 2,
* while M holds more, a packet is granted only when (8 - \|S\|) less the reserved beats is at least 2, that
  is when S alone can take it.

Two beats left in M count as idle, because they are read long before a packet granted then arrives.

The room flags are registered from the next cycle's state and leave ``mirror_tready`` out, which can only
understate the room. During a stall H fills, then S, and then S spills into M, and packets are still granted
until M is full (design review, S1). When the stream is ready again, reads take the port, S fills up behind
them, grants stop and M drains at one beat per cycle (design review, R4). Grants resume once M is down to two
beats. After a stall that filled M, the stored beats leave at one beat per cycle, with at most one idle cycle,
from the first edge that samples ``mirror_tready`` high, and grants resume 64 or 65 cycles after that edge
(interface specification, Mirror stream). Refused packets are counted as ``BUSY``.

A stall at full load is a special case (design review, D4). At full load S takes and sends one beat per cycle,
so the beats that an earlier stall left in S stay there. When a stall ends with S full while beats of packets
granted before it are still arriving, each arrival forces a write into M, and the reads, and with them the
stream, wait until the last of these writes (interface specification, Mirror stream).

Configuration bus and AXI4-Lite slave
-------------------------------------

``dmc_csr`` is the AXI4-Lite slave, on the control clock. It answers ``ID`` itself, reads and writes the
sensor registers of the control domain directly, and turns every other access into one transfer on the
``cfg_*`` bus of the core domain. ``cfg_valid`` is high for exactly one core cycle per transfer. A target
samples the request at edge n, applies a write at n+1 and loads its ``cfg_rdata`` at n+1 for one cycle (zero
in every other cycle). The targets' read data are ORed at the top and taken by the slave at n+2, which is the
second control edge after the request. The partitions get ``cfg_valid`` only for their own 1 KB window, with
``cfg_addr[9:0]``.

Sensor controller
-----------------

``dmc_sensor_ctrl`` runs on the control clock. While enabled it pulses ``start`` once every ``SENSOR_INTERVAL``
control cycles, but never while a conversion is running. The first start follows every enable at once, or as soon
as a running conversion ends, because the interval count is held at its limit while the controller is disabled. It
keeps the latest codes of the conversions that it started (see Resets for the code of a conversion that it did not
start) and raises ``thermal_alarm`` when a temperature code is at or above ``ALARM_HIGH``, and
clears it when a code is at or below ``ALARM_LOW``. A code meeting both thresholds sets the alarm.

Field layouts
=============

.. list-table:: Drop event (448 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 255:0
     - header snapshot
   * - 319:256
     - descriptor, below
   * - 447:320
     - flow key (128 bits)

.. list-table:: Descriptor (64 bits, event bits 319:256)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 8:0
     - drop reason
   * - 17:9
     - ingress port
   * - 26:18
     - egress port
   * - 31:27
     - queue
   * - 45:32
     - packet length
   * - 63:46
     - timestamp

.. list-table:: Table entry (39 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 20:0
     - tag, ``hash[31:11]``
   * - 29:21
     - reason
   * - 37:30
     - age, in sweep rounds
   * - 38
     - valid

.. list-table:: Candidate (52 bits, queue entry)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - hash
   * - 40:32
     - reason
   * - 48:41
     - ring slot
   * - 50:49
     - source (ingress 0, admission 1, egress 2)
   * - 51
     - force

.. list-table:: Mirror shim (192 bits, beat 0 bits 191:0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 1:0
     - pipe
   * - 3:2
     - source
   * - 4
     - force
   * - 13:5
     - reason
   * - 21:14
     - ring slot
   * - 53:22
     - hash
   * - 85:54
     - sequence number
   * - 149:86
     - cycle time, the cycle counter in the lookup's cycle 4
   * - 191:150
     - zero

.. list-table:: Stream beats of one mirror packet
   :header-rows: 1
   :widths: 15 15 70

   * - Beat
     - ``tlast``
     - ``tdata``
   * - 0
     - 0
     - [191:0] shim, [255:192] descriptor
   * - 1
     - 1
     - [255:0] header

The return bus carries the event's bits 319:0 (header and descriptor) in the same places as the event.

Register map
============

The AXI4-Lite space has 16-bit byte addresses and 32-bit registers. Bits 1:0 of an address are not decoded.
The fields, access and reset values are in the interface specification, Registers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Addresses
     - Owner
     - Contents
   * - 0x0000
     - ``u_csr``
     - ``ID``
   * - 0x0004 to 0x0020
     - ``u_table``
     - ``STATUS``, ``LIFETIME``, verdict counters
   * - 0x0024 to 0x002C
     - ``u_framer``
     - ``SEQUENCE``, ``CYCLE_LO``, ``CYCLE_HI``
   * - 0x0100 to 0x01BF
     - ``u_rate_limiter``
     - ``PERIOD`` and ``BURST`` of each bucket, token counts
   * - 0x0200 to 0x0214
     - ``u_sensor_ctrl``
     - sensor control, interval, thresholds, codes, alarm
   * - 0x1000 + 0x400 p
     - ``u_capture<p>``
     - partition window of pipe p (p = 0 to 3)

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 10 28

   * - Clock
     - Source
     - Period
     - Mode
     - Registers
   * - ``core_clk``
     - port ``core_clk``, southwest corner
     - 941 ps
     - func
     - partitions, table, buckets, framer, output stage, cfg bus
   * - ``ctrl_clk``
     - clock gate ``u_clock_reset/u_ctrl_gate`` on the root clock
     - 1882 ps
     - func
     - AXI4-Lite slave, sensor controller and sensor, ``thermal_alarm``
   * - ``scan_clk``
     - port ``scan_clk``, southwest corner
     - 10 ns
     - shift
     - every register

``u_clock_mux`` selects ``scan_clk`` while ``scan_mode`` is high. Its output is the root clock of both levels.

The control clock is the root clock through a clock gate. Its enable comes from the toggle register ``ctrl_phase``
on the balanced core tree and is high in every second cycle. While the unit reset is asserted it is held high from
edge 5 on (interface specification, Resets at the ports), so every control register takes its synchronous reset. By
then the control reset has reached ``ctrl_reset_n``, so the edges at the core rate find every control register in
reset (design review, R1). The sensor's clock passes a second gate, ``u_clock_reset/u_sensor_gate``, which is
closed while the unit reset is asserted, so the sensor sees only half-rate control edges. The test enable of both
gates is ``scan_mode``, so in shift every scan edge passes. ``ctrl_clk`` is defined on the control gate's output
with edges 1, 2 and 5 of the root clock. A divider built from a toggle register and a mux would add about 230 ps
behind the divider and break the insertion cap and the skew limit (design review, R6). The gate adds only its own
delay, so control registers land about 40 ps after core registers.

The two domains are synchronous, so the paths between them are timed and need no synchronizer. The AXI4-Lite
master and the alarm receiver can run on the core clock, using the output ``ctrl_clken``, which is high in the
core cycle that ends with a rising control edge.

Resets
======

``core_rst_n`` is the unit reset and ``ctrl_rst_n`` the control reset. Both are sampled on the root clock by a
two-flop ``dmc_sync`` and registered once more in ``u_clock_reset``. The core domain takes ``core_reset_n`` from
that register, and each partition registers it once more before its fan-out. The control domain's request is
the AND of both synchronized resets, registered on the core clock and then once more on the control clock as
``ctrl_reset_n``. The control reset and the AXI4-Lite ready and valid masks built from it therefore change only
at control edges, and the paths from them to the AXI4-Lite outputs have a whole control cycle (design review,
D3). The edges at which the outputs fall and the unit leaves reset are given in the interface specification,
Resets at the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Leaves alone
   * - ``core_rst_n``
     - everything: partitions, table pipeline and sweeps, buckets, framer, output stage, counters,
       configuration, and the control domain (``ctrl_reset_n`` also follows the unit reset)
     - the contents of all SRAMs (the table is cleared afterwards)
   * - ``ctrl_rst_n``
     - the control domain: AXI4-Lite slave, sensor controller and its registers, ``thermal_alarm``
     - every core-domain register, including configuration and counters, and the ``cfg_*`` bus flops

Both resets together act as the unit reset. While the unit reset is asserted, the control clock runs at the core
rate, ``ctrl_clken`` is low, the sensor's clock is stopped and its ``start`` is held low. The edges are given in
the interface specification, Resets at the ports. Drop events presented while a partition is in reset are ignored
and not counted. After ``core_rst_n`` rises, the top leaves reset at the fourth edge that samples it high, and the
partitions one edge later. Then the table clear runs for 2,048 cycles, during which the partitions take events and
fill their candidate queues, and no candidate is popped.

A reset of either domain abandons an AXI4-Lite transfer in progress without a response. The interface
specification, Hazards, states what happens to the access itself.

Minimum reset length
--------------------

A synchronous reset clears a register at the first edge at which the register sees it. What the pin length must
cover is the skew between the places that take the reset, because no register may leave reset while a register
feeding it has not yet been reset. For example, with a reset of one cycle the top would leave reset at the edge
at which the partitions enter it, count a stale ``cand_push`` and later pop an empty queue. The reset at the pin
must therefore last until every register of the domains it clears is in reset at the same time.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - ``core_rst_n``
     - ``ctrl_rst_n``
   * - Asynchronous edge at the pin, seen up to one cycle late
     - 1
     - 1
   * - ``dmc_sync``, two stages
     - 2
     - 2
   * - Register stage in ``u_clock_reset``
     - 1
     - 1
   * - Register stage inside each partition, and in parallel the control-clock register ``ctrl_reset_n``,
       which waits up to two core cycles for a control edge with either reset (the control clock reaches the
       core rate only at edge 5 of the unit reset)
     - 2
     - 2
   * - Control registers: two control edges in reset (the second settles the registers fed by the first, such
       as ``start`` and ``thermal_alarm``). Two core cycles at the core rate, four with ``ctrl_rst_n`` alone
     - 2
     - 4
   * - Pipelines: every valid bit has a reset, so the capture, lookup, return, framer and output pipelines are
       empty after the first edge in reset, and payload registers without reset are not used again. The SRAMs
       keep their contents (the table is cleared afterwards)
     - 0
     - 0
   * - Time until the whole domain is in reset
     - 8
     - 10

Both resets must be held low for at least 16 core cycles at the pin, which covers the longer of these with six
cycles to spare. The sensor has no reset. Its clock stops while the unit reset is asserted, so a conversion in
progress pauses and ends after the unit reset, and one may also end after a control reset, which lasts only 8
control cycles at 16 core cycles. Its code is then dropped, since the controller takes a code only while a
conversion that it started is running, and so is the code of a conversion that the sensor powers up in. A start
that software causes while such a conversion still runs (within 32 control cycles of the release) is ignored by
the sensor, and that conversion's code is taken in its place.

Scan
====

Scan is full, with muxed scan flops inserted after synthesis and every payload clock gate opened by ``scan_en``. Each
partition has 8 chains (``scan_in[8p+7:8p]`` and ``scan_out[8p+7:8p]`` at the top for pipe p) and the top 4
(bits 35:32). No chain mixes clock domains or levels. In shift, ``scan_mode`` selects ``scan_clk`` as root and
opens the control clock gate, so control registers shift at every scan edge too.

Floorplan
=========

The top is 350 um wide and 290 um high, with the origin at its southwest corner. One partition sits in each
corner. The partition abstract is 100.326 um wide and 129.224 um high (1.29:1), with a 2 um core margin. That is
the outline that 53% starting utilization gave the frozen RTL of release 1.0, and it is fixed in the flow, since
the top's floorplan is built round it (the synthesized cells of the RTL with the counters, 6,489 um2, fill 54% of this core). It is placed
so that its drop inputs face the die edge and its candidate, verdict and return pins face the center column
near the die's horizontal center line.

.. list-table:: Partitions
   :header-rows: 1
   :widths: 18 14 14 27 27

   * - Instance
     - Corner
     - Orientation
     - x (um)
     - y (um)
   * - ``u_capture0``
     - northwest
     - R0
     - 6 to 105
     - 149 to 278
   * - ``u_capture1``
     - southwest
     - MX
     - 6 to 105
     - 12 to 141
   * - ``u_capture2``
     - northeast
     - MY
     - 245 to 344
     - 149 to 278
   * - ``u_capture3``
     - southeast
     - R180
     - 245 to 344
     - 12 to 141

The abstract has its drop pins on its west edge and its inner pins on the lower part of its east edge, with the
clock pin at the middle of the east edge. A strip of 6 um along each die edge holds the port buffers and the
clock trunk. The channel between the two partitions of a side is 8 um, centered on the die's horizontal center
line at y = 145 um. The partition stack is 266 um high and the die 290 um, so the partitions stand 12 um from
the north and south edges. They cannot simply be pushed into the corners, since that would open the channel to
20 um, above the 12 um allowed (design review, D2). The die height is set by the center column, as worked out
below.

The center column (x = 105 to 245 um, 140 um wide) holds the top's logic in three bands.

* The south band holds the output FIFO macro (y from about 8 to 55 um), the output stage, the AXI4-Lite slave
  and the bridge, next to the stream and AXI4-Lite pins on the south edge.
* The middle band holds the four banks (y = 60.4 to 227 um). A lookup strip of 35 um (x = 157.5 to 192.5 um)
  stands in the middle with the table pipeline and the framer. Banks 1 and 2 flank it, and banks 0 and 3 stand
  outside them with a pin channel of 5 um between the two banks of a pair, so the west pair spans x = 111.8 to
  157.5 um and the east pair x = 192.5 to 238.2 um. The fakeram pins are on the macro's left edge, so the
  west banks are placed MY and the east banks R0, all facing the strip.
* The north band holds the sensor, the buckets, the sensor controller and the alarm register, with
  ``thermal_alarm`` on the north edge.

The sensor is fixed by the chip's thermal map with its center on the die's vertical center line, 40 um below
the north edge, at (175, 250) um. It spans x = 163 to 187 um and y = 241 to 259 um, and its 4 um keep-out (x =
159 to 191, y = 237 to 263 um) is free of cells. The sensor's abstract blocks M1 to M5. We add a routing
blockage for signals on M1 to M6 over the keep-out, so signals cross only on M7, and no clock net crosses it on
any layer. The banks end 10 um south of the keep-out.

From north to south the column needs 40 um to the sensor's center, 9 um to its edge, 4 um of keep-out, 10 um of
clearance, 166.6 um of bank, about 5 um to the FIFO, 46.8 um of FIFO and the 6 um strip, 287.4 um in all. This
sets the die height of 290 um. Across, the two bank pairs and the strip need 126.3 um of the column's 140 um.

A bank has its read data on the lower 67.5 um of its pin edge, its write data above and its address and
controls between 140.6 and 162.9 um, so the write-back loop runs the bank's full height. Hold padding for the
banks goes on the register side of the write muxes, not at the pins, and the loop may use LVT cells (design
review, R7). The return buses cross the banks on M6 into the strip.

Partitions route signals on M1 to M6. The top routes signals on M1 to M7. The outer drop pins of a partition
(1,347 of them on its 129 um edge) fit on the M4 and M6 tracks at two pitches each.

Power grid and IR drop
----------------------

Partitions have their supply pins on M6 straps. The top adds straps on M7, M8 and M9, and reaches the
partitions' M6 pins through M7. The sensor is fed from M6 straps over it, down to its M5 pins, and draws 1.5 mA.
For IR analysis each rail is fed from a bump array of about 50 um pitch, with one bump of each rail near the
sensor. Each bump is modelled by several feed points on the M9 straps under its pad, because a single point per
bump overstates the drop (design review, R8).

Clock tree
----------

The clock enters at the southwest corner, runs along the south strip to the center column, north through the
lookup strip to a hub at the die center (175, 145) um, and from there as an H to the four partition clock
pins. The control clock gate sits at the hub. The top's registers and macros are balanced to the partitions'
internal latency, which is the mean register latency from the partition's clock pin and is written beside
its timing views. The H arms stay south of the sensor's keep-out.

Inside the partition, and below the hub at the top, the stock tree builder makes the trees. Macros are
clocked one buffer level ahead of the registers around them, because their inputs need 50 ps of hold. In
the partition, the three source hold gates run two levels ahead, so that the drop inputs meet their hold
from the port without buffers. This places the drop inputs' first registers up to 65 ps before the mean,
which is more than the 47 ps that port registers may differ from it.

Spare cells
-----------

This section describes the release 1.1 ECO, which runs at commit f6605ce outside the current build; the
current layouts carry no spare cells. From release 1.1 both levels carry spare cells, so that a later
functional change can be made in metal alone. They stand in groups on the standard-cell rows, and each group
has the cells below. Every input is held low by the group's own tie cell and every output is left open.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 40 45 15

   * - Cell
     - Master
     - Count
   * - tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
   * - AND-OR invert
     - ``AOI22x1_ASAP7_75t_R``
     - 1
   * - OR-AND invert
     - ``OAI22x1_ASAP7_75t_R``
     - 1
   * - NAND
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - NOR
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - scan flop, where enabled
     - ``SDFHx1_ASAP7_75t_L``
     - 0 or 1

A group is 10 cells and 0.85 um2 without the flop. Its cells are named ``spare_g<k>_<cell>``
(``spare_g7_nand2_1``, say) and its tie net ``spare_g<k>_tie_lo``, so that the frozen check's exceptions and a
later change find them by the prefix ``spare_``. Every spare is dont_touch except a flop, because a dont_touch
flop stops the tree builder.

The flop is the scan flop that the scan swap puts in everywhere else, so that a fix could take it into a
chain in metal. Release 1.1 places no spare flops, because the scan chain check and the scan shift run count
every scan flop as a chain stage and would fail on one that no chain holds. A spare flop would be on no
chain, with its clock, data, scan input and scan enable tied low. It is then no timed register, and no
crossing starts at it.

A metal-only fix usually puts one spare gate into an existing path. The path's driver then reaches out to
the group, and the spare drives back to the old load, so a group at a Manhattan distance d adds two legs of
about d of wire. The kit's average signal wire has 32 ohm and 0.173 fF per um. A leg of 40 um thus adds
6.9 fF, which costs an x1 gate at SS about 45 ps on its rising edge (``NAND2x1_ASAP7_75t_R`` takes 6.4 ps per
fF) and the wire itself about 3 ps. With the spare's own 27 ps, a fix at 40 um costs about 120 ps at SS and
one at 20 um about 75 ps. We allow a metal-only fix about 120 ps, an eighth of the cycle, so every point of
the standard-cell area must have all cells of one group within 40 um. A change on a path with less slack
is made in the base layers.

The groups are spread by tiles. The core is cut into equal tiles of at most 35 um on a side, and each tile
that holds rows gets one group, aimed at the row point nearest the centroid of its rows. The farthest point
of a full tile is then 35 um from its center, which leaves 5 um for the spread of the group's cells and its
offset from the aim. Where a macro leaves part of a tile beyond 36 um, one more group goes to the farthest
such point. At the top, groups therefore stand in the edge strips, in the channels between the partitions'
inner edges and the outer banks, and in all three bands of the center column. The 8 um channels between the
two partitions of a side have no rows and get none.

.. list-table:: Spare groups on copies of 1.0's routed databases
   :header-rows: 1
   :widths: 16 24 12 12 14 22

   * - Level
     - Tiles
     - Groups
     - Cells
     - Area (um2)
     - Farthest point (um)
   * - partition
     - 3 x 4 of 32.1 x 31.3 um
     - 12
     - 120
     - 10.2
     - 32.6
   * - top
     - 11 x 9 of 31.9 x 32.0 um
     - 71
     - 710
     - 60.0
     - 34.0

The unit thus holds 119 groups, 48 of them in the four partitions. The spares are placed in free sites after
the ECO's own cells and before its routing, with every other cell locked, and two empty sites are kept on
either side of each spare, so that the pins of the cells around it stay reachable as the router found them.
The spare check (``scripts/check_spares.tcl``) holds an ECO'd database to all of this: numbered groups with
these contents, every spare on a row, inputs on the group's own tie and nothing else, outputs open, no spare
pin on a net with a scan input or a port, and the 40 um reach over a 1 um sample of the standard-cell area.
It prints the count and the area. The floorplan checks read 1.0's databases and cannot see the spares
(design review, E4), and continuous integration does not run the spare check.

Sizes and budgets
=================

Figures marked as estimates rest on the abstract or typical-only views of the SRAMs, or on the planning
assumptions stated with them. Measured figures come from the runs, whose table and records are kept with the
project, and replace these estimates there.

Cell counts and area
--------------------

The count of flops follows from the storage of each unit. The table below was written for the starting
``CAND_DEPTH`` of 16; at the chosen depth of 32 the queue adds 832 flops.

.. list-table:: Partition flops
   :header-rows: 1
   :widths: 60 20

   * - Unit
     - Flops
   * - holding registers (3 x 448, valid, force)
     - 1,350
   * - ring write buffer and return registers (2 x 328)
     - 660
   * - candidate queue (16 x 52, output registers, pointers and counts)
     - 910
   * - CRC stages and candidate fields beside them
     - 260
   * - downscale lines (16 x 42)
     - 670
   * - counters (10 x 32) and configuration port registers
     - 410
   * - control, pointers, occupancy, arbiter
     - 70
   * - total
     - about 4,330

.. list-table:: Top flops
   :header-rows: 1
   :widths: 60 20

   * - Unit
     - Flops
   * - output stage (S 8 x 256, H 2 x 256, port register)
     - 2,820
   * - buckets (16 x 48, flags, register port)
     - 880
   * - framer (records, header and beat registers, counters)
     - 920
   * - table pipeline, sweeps and counters
     - 610
   * - AXI4-Lite slave, bridge, sensor controller, arbiter, clocks
     - 220
   * - total
     - about 5,440

The kit's flops drive an inverted output (QN), so synthesis adds inverters around many of them, and every
port that switches gets a buffer, about 1,820 at a partition and 5,770 at the top (5,388 of them for the drop
inputs). The planned 23,500 cells of a partition allow about 5.4 cells per flop in all, which covers these and
the logic of the CRC, the downscale lines, the muxes and the counters. The top's planned 16,000 cells allow
only about 2.9 per flop, and its port buffers and the output stage's flops alone take 8,600 of them. We
therefore expect the top to come out above its plan, though within its ceiling of 32,000 cells. The first
synthesis sets both figures, and ``CAND_DEPTH`` is then chosen between 8 and 32 to bring the partition nearest
23,500 cells. Each queue entry is 52 flops.

The first synthesis at the SS corner gave 15,338 cells at a depth of 8, 16,601 at 16 and 19,425 at 32, and the
top 21,638 cells. ``CAND_DEPTH`` is therefore 32, the nearest the plan. The sizes that the design has are the
measured ones from the frozen RTL: 19,433 cells for a partition (three of them the ring macros) and 21,460 for
the top (ten of them the partitions, banks, FIFO and sensor). The partition's figure moved from 19,425 when the
simulation assertions went behind ``ifndef SYNTHESIS``, which changed no logic but renumbered the netlist that
the mapper reads, and the top's when the victim's tie order began to rotate (design review, D5). A rebuild of
the same RTL gives the same netlist. The partition is 4,067 cells (17%) under the plan of 23,500 and the top
34% over its plan of 16,000, within its ceiling. No function was added or removed to move either figure.

At an average of 0.14 um2 per cell (scan flops are 0.36 um2, logic cells 0.06 to 0.13 um2), 23,500 cells take
about 3,290 um2. With the three ring macros (3,511 um2) the partition needs 6,800 um2 at 53% utilization, or
12,830 um2, and at 1.3:1 this gives the outline of 99 x 129 um. These are estimates.

Ring and candidate queue
------------------------

A slot is held from its take until its verdict. That is two cycles in the CRC stages, the wait in the queue,
three cycles from the pop to the top's input register, four cycles of lookup and one to the partition's verdict
register, in all 10 cycles plus the queue wait. The queue and the CRC stages together hold at most
``CAND_DEPTH`` candidates, since room is reserved at the take. A popped candidate leaves that count seven edges
before its verdict frees the slot, and pops are at least two cycles apart, so at most four popped candidates of
one partition still hold slots. The ring therefore holds at most ``CAND_DEPTH`` + 4 events, 36 at
the chosen depth of 32, far below 256. The full-ring condition is kept as a guard only.

The top serves one candidate every two cycles for the whole unit, so under load each partition is popped once
in eight cycles. At a depth of 32, one pipeline alone can take a burst of about 64 events at one per cycle
before its queue fills (the queue grows by one every second cycle), and with all four pipelines bursting each
queue fills after about 37 events. The holding registers then fill, and further events are lost and counted. Burst tolerance
scales with ``CAND_DEPTH``.

Verdict latency and throughput
------------------------------

A verdict is registered to the partition in cycle 4 from the table's input register, against the bound of 6.

The table reads in cycle 0 and writes back in cycle 1, so it takes one candidate every two cycles, 500 lookups
per 1,000 cycles at full load. The workload run of the testbench reports this as ``FIGURE
lookups_per_kcycle``, held to at least 495, which leaves five lookup slots per thousand cycles for the filling
and draining of the pipeline around the measurement window. Each mirrored packet has two beats, so the stream
runs at one beat per cycle (272 Gb/s) when every lookup is mirrored.

Suppression write-back loop
---------------------------

In cycle 1 the banks' read data go through the tag compare and victim choice to the bank enables and to the
selects between lookup and sweep, and must be set up at the bank pins within the cycle. The bank pins for read
data and for address and controls lie at opposite ends of the 166.6 um bank, so the loop carries about 200 um of
wire (design review, R7).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -30
   * - macro clock to read data (218 ps in the typical-only view, with its 10% derate), estimate
     - -240
   * - macro setup at enable, address and data pins, estimate
     - -55
   * - bank clock skew and OCV
     - about -15
   * - hold padding in the loop, worst case
     - up to -110
   * - left for compare, victim choice, muxes and about 200 um of wire
     - about 490

The banks need about 63 ps of hold at FF (50 ps in the typical-only view, its 10% derate and 8 ps of
uncertainty, an estimate), and a scan flop gives about 40 ps. The padding of about 23 ps at FF is up to 110 ps at SS. Placed on the register legs
ahead of the muxes it stays out of the loop, and the 110 ps is then margin. The loop itself needs about 330 ps of
logic, about 350 ps with the 5% derate, and about 110 ps of wire, so 460 of the 490 ps. The placed timing of the
loop at SS and its hold at FF after the clock tree come from the top's flow runs.

Partition budgets
-----------------

Every partition port is registered inside the partition, so each boundary path has one cycle of 941 ps, shared
between the levels. The partition's constraints fix its share.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Partition ports
     - Constraint at the partition
     - Left inside
     - Left at the top
   * - ``{ing,adm,egr}_valid``, ``_data`` (outer edge)
     - input delay 450 ps
     - 491 ps less uncertainty to the holding register
     - 400 ps outside the unit and about 50 ps for the top's port buffer and the 6 um strip
   * - ``cand_pop``, ``verdict_*``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``core_rst_n``, ``scan_en`` (inner edge)
     - input delay 500 ps
     - 441 ps less uncertainty
     - 500 ps from the top flop to the pin
   * - ``cand_*``, ``cand_push``, ``return_*``, ``cfg_rdata`` (inner edge)
     - output delay 550 ps
     - 391 ps from the flop to the pin
     - 550 ps from the pin to the top flop, with its setup and uncertainty
   * - ``scan_in``, ``scan_out`` (outer edge, among the drop pins)
     - input 500 ps and output 550 ps in func, 2,000 ps each in shift (10 ns)
     -
     -

The inputs are driven by ``BUFx2_ASAP7_75t_R`` and the outputs loaded with 2 fF. The top's 550 ps for outputs
covers the wire to the lookup strip and the OR of the four partitions' candidate and return buses, which
``u_framer`` takes straight from the partitions' output flops.

IR drop
-------

The static drop of a rail is at most 2.5%, shared as 0.5% inside a partition and 2.0% at the top, because a
partition's cells see the drop at its M6 pins plus its own. At the analysis supply of 0.7 V this is 3.5 mV inside
a partition and 14 mV at the top, and the sensor's pins may see at most 1.5% (10.5 mV).

The top's analysis carries every macro's power as a load. The SRAMs use the estimates of the requirements (3 mW
per 256x128, 2 mW per 256x64, 4 mW per 2048x39 and 3 mW for the 64x256), and the sensor 1.05 mW (1.5 mA at
0.7 V). Each partition is loaded with the power of its own workload run, drawn at its M6 supply pins. Sign-off
does this for a hardened block by default, and the project checks that every macro of the top has a load
(design review, S2). The drop at the sensor's pins is measured by the project's own script.

Insertion delay and skew
------------------------

The clock may take at most 600 ps to any register or macro, 715 ps through the control gate, with at most
100 ps of skew across both levels, measured flat.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Segment (SS)
     - Budget (ps)
   * - port at the southwest corner to the hub, about 320 um of trunk
     - 250
   * - hub to a partition clock pin, about 140 um of H
     - 120
   * - partition clock pin to its flops and macros
     - 180
   * - total to a partition register, estimate
     - 550
   * - margin to the 600 ps cap
     - 50
   * - control gate at the hub, added to the control registers
     - about 40

Top registers and macros are balanced to the partitions' 550 ps. The control registers then land at about
590 ps, below their 715 ps cap. Skew is budgeted as 40 ps inside a partition and 40 ps across the top's leaves
and the four H arms, with 20 ps of margin. The clock must also reach the sensor's clock pin with a transition
below 30 ps. The measured insertion, skew and slew come from the clock tree and sign-off runs of both levels
and the flat timing run.

First functional ECO (release 1.1)
==================================

This section describes the release 1.1 ECO, which runs at commit f6605ce outside the current build; the
current layouts carry no spare cells. Release 1.1 changes the event counters of both levels. They stop at
0xFFFF_FFFF instead of wrapping, and a full-strobe write loads the written value instead of clearing. The
interface specification, Registers, gives the rule. The change is made on the routed databases of release
1.0, so that the floorplan, the clock trees, the supply grid, the pins and the partition's LEF stay as they
were.

New registers
-------------

A load needs write data that 1.0 does not keep, so the ECO adds registers at both levels. Synthesis of 1.0
dropped these bits because nothing read them.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 36

   * - Level
     - Register
     - Bits
     - Holds
   * - partition
     - ``u_regs/request_data[30:16]``
     - 15
     - write data of a counter load, from ``cfg_wdata[30:16]``
   * - top
     - ``u_table/u_registers/access_data[31:8]``
     - 24
     - write data of a counter load, from ``cfg_wdata[31:8]``

They are scan flops on the core clock. Each is placed next to its cone, takes its clock from the leaf net of
the neighbouring bits of the same register, and is spliced into the scan chain of a sibling bit, so that no
scan port is added. The partition's new bits are read from inputs that 1.0 left unread, so each of the 15
inputs gets an input buffer.

Size of the patch
-----------------

The patched RTL is synthesized with 1.0's script. ``eco/eco_plan.py`` compares each register's input cone
with 1.0's synthesis and keeps the registers whose function changed. A structural hash flags candidates
first, and a proof drops those that only look different. The changed registers' cones are then taken from
the new synthesis, cut wherever a net hashes like a net of 1.0's synthesis whose gate is still in the
routed database under its name and function, so that the read mux and the load decode of 1.0 stay in use.
The gates of the old cones that nothing reads any more are removed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Partition
     - Top
   * - registers flagged by the hash, then proved unchanged
     - 1,161, 809
     - 2,583, 2,423
   * - registers changed (counters, partition read data)
     - 352
     - 160
   * - registers added
     - 15
     - 24
   * - nets of 1.0 kept in the new cones
     - 332
     - 61
   * - cone cells added (whole cones copied)
     - 2,795 (3,619)
     - 1,312 (1,383)
   * - input buffers, spare cells
     - 15, 120
     - 0, 710
   * - new loads moved to a net of a buffer tree of 1.0
     - 612
     - 171
   * - buffers in front of new loads on nets of 1.0
     - 372
     - 135
   * - cells added with repair (apply step, sixth try)
     - 3,364
     - 2,187
   * - changed registers renamed as in the patched netlist, which ``cells_added`` counts as added
     - 320
     - 124
   * - cells that the repair on the routed database may add (two rounds, about a tenth of the new
       nets)
     - 400
     - 250
   * - cells added, estimate and ``cells_added`` goal
     - 4,100
     - 2,600
   * - dead cells removed
     - 1,796
     - 488
   * - nets whose pins change (route step 1, sixth try)
     - 5,829
     - 2,288

Placement and new loads
-----------------------

The new cells are placed with every start cell locked. Each starts at the centroid of the pins that it
connects to; then every new cell goes ten times in turn to the mean of its nets' centres, so that the cones
are placed together (``ECO_PLACE_SWEEPS``: on the partition the new nets' half-perimeter fell by 23%, and
the routed step 1 missed setup by 254 ps instead of 665 ps); from there each goes to the nearest bin of 5 um whose new and old cells then fill at most 60% of its row
area at the partition and 45% at the top (``ECO_CAPTURE_DENSITY``, ``ECO_TOP_DENSITY``), counting one free
site on each side of every new cell, which the detailed placer keeps as padding when it legalizes the cell.
At 60% and without the padding the top's new cells stayed in one 40 um window of its centre column, where
the detailed route stalled; at 45% with the padding they spread along the column and the route converged
(runs/eco1_layout.rst, the top).
Left at their centroids, the partition's new cells filled the bins around its registers to 93%, where
1.0's held wires left their nets no tracks: the incremental global route ended with 10,691 of overflow.
With the cap at 70% it ended with 5,973 and at 60% with 744 (runs/eco1_layout.rst, fifth try). Bins
within 5 um of a macro or a partition take no new cell (``ECO_MACRO_HALO``): 1.0's placer left the strips in
front of the macros' pins nearly empty for the wires that fan out of them, and the detailed route's last
86 markers of the fifth try all sat in such a strip that the spreading had filled.

Where a new cone reads a net of 1.0, the net's driver and its other loads are held. Two rules keep the
new loads from slowing 1.0's paths:

- A net that 1.0's repair split into a buffer tree (the partition's counter reset had 249 new loads) gives
  each new load the tree net whose driver lies nearest, as a new flop takes the nearest leaf of the clock
  tree.
- A net of 1.0 that then still has three new loads or more drives them through one new buffer, placed next
  to the held driver past the bins' cap, so that the held cell drives only a short wire and the new loads
  are a new net that the repair may size and buffer. Without it a read decode gate of 1.0 drove 17 loads at
  389 ps of slew, and the read data missed setup by 42 ps on placement estimates. Placed at their loads,
  these buffers left the held drivers the long wire: up to 1.485 ns of slew at a buffer's input on the
  fifth try's routed database.

The apply step's repair times the new nets and 1.0's nets whose pins changed on placement estimates and
every other net on 1.0's extracted wires (``eco/spef_filter.py`` leaves the changed nets out of 1.0's SPEF).
With 1.0's whole SPEF, the changed nets kept their old wires in the repair's view: the fifth try's apply
step read +10 ps of setup where every net on estimates read -92 ps, and its routed database missed by
1.283 ns. A held cell of 1.0 that loads a new net is open to buffering before it (any resize of it is
undone), and the setup repair is called twice, as in the repair on the routed database below: on the top's
plan this took the apply step from -829 to -460 ps on estimates, for 317 more cells.

Routing
-------

The ECO routes only the nets that it changed, by incremental global and detailed routing, with every other
wire kept. On these databases such a route can stop with DRT-1231 on a pin that the ECO did not touch (design
review, E1), so the route is a ladder of steps, and each step starts again from 1.0's database.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Step
     - Nets routed
     - Partition
     - Top
   * - 1
     - nets whose pins changed, then up to three rounds in the same session on the nets that the
       detailed router's markers name
     - 5,829, at most 6,000
     - 2,288, at most 2,500
   * - 2
     - step 1, and every net of each cell that the router named (three rounds at most)
     - at most 6,100
     - at most 2,600
   * - 3
     - the changed nets alone, with every other net held as special wiring
     - 5,829
     - 2,288
   * - repair
     - the repair on the routed database (below): its new nets, and 1.0's nets beside the change that
       the detailed router moves (490 at the partition in the fifth try)
     - 700 more
     - 300 more

A whole-level reroute is not a step of this ECO. Step 3 is not written yet. The ECO's sign-off
configurations hold ``cells_moved`` to 0, ``cells_added`` to the estimate above and ``nets_rerouted`` to
step 2's estimate with the repair's: 6,800 at the partition and 2,900 at the top.

Repair on the routed database
-----------------------------

The apply step repairs on placement estimates, which cannot see how the held wires make the new ones
detour. A stage of its own (``eco/eco_post.tcl``, ``make capture-eco1-post``, ``make top-eco1-post``) therefore
reads the routed database with the SPEF of each corner that the sign-off command's extraction writes for it
(``signoff run --only parasitics``), and repairs slew, capacitance, setup and hold on the ECO's own cells and
nets alone: every cell and net of 1.0 and every spare stays dont_touch. New and resized cells are legalized
with the other cells locked, and only the nets whose pins or cells changed are routed again, in an
incremental route like the apply step's, with its rounds on the router's markers. The figures of this stage
count in ``cells_added`` and ``nets_rerouted``. The nets that a round changes are estimated at the
platform's wire RC times a factor that a session of its own (``eco/eco_wire_factor.tcl``) measures before
the round: the extracted wire capacitance at SS of the nets that the step before it routed, over their
placement estimate, in sum (1.82 for the partition's first clean route, 1.34 and 1.45 for its first two
repair rounds, 1.17 for the top's first route). Before its repair a round removes the ECO's buffers that
only carry on another ECO buffer's sole load over a short hop (the rounds had built chains of up to
eleven), buffers new nets whose extracted routes leave a load over the slew limit halfway, and puts the
new loads of a net of 1.0 over the limit behind a buffer next to its held driver
(``eco/eco_slew_buffers.tcl``). A held cell of 1.0 that loads a new net is opened to buffering before it,
and any resize of it is undone. The setup repair is called twice, since it ends on its last move rather
than its best. Moving the ECO's cells on failing paths to their nets' centres is in the stage but off
(``ECO_RELOCATE_SWEEPS``): on the partition it read -10 ps on estimates and -368 ps once routed. Two rounds
are the default (``ECO_POST_ROUNDS``); on the partition the seventh try's rounds took setup at SS from
-664.5 to -113.7 ps (runs/eco1_layout.rst, seventh and eighth tries).
