=====================================
DOLORES-DMC interface specification
=====================================

DOLORES-DMC takes drop events from four pipelines on twelve valid-only 448-bit inputs, sends mirror packets
on a 256-bit AXI4-Stream, and is configured over a 32-bit AXI4-Lite slave on the control clock. This document
gives what can be observed at these ports, at the thermal sensor's pins and at the pins of the capture
partition, in enough detail to verify the unit from outside. The bit layouts of events, descriptors, shim and
beats are in the specification, Field layouts.

A cycle is a core clock cycle unless a control cycle is named. "Edge n" is a rising edge of the core clock,
and a register "loads at edge n" when its new value is visible in the cycle after edge n.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 11 11 34

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget outside the unit
   * - ``core_clk``
     - in
     - 1
     -
     - south, west end
     - 941 ps period
   * - ``scan_clk``
     - in
     - 1
     -
     - south, west end
     - 10 ns period, shift mode only
   * - ``core_rst_n``, ``ctrl_rst_n``
     - in
     - 1
     - async
     - south, west end
     - synchronized inside, see Resets at the ports
   * - ``scan_mode``
     - in
     - 1
     - static
     - south, west end
     - 1 in shift mode, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south, west end
     - 0 in functional mode
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 36
     - ``scan_clk``
     - beside their chains
     - bits 8p+7:8p for pipe p, bits 35:32 for the top
   * - ``drop{p}_{ing,adm,egr}_valid``
     - in
     - 1
     - core
     - west (p = 0, 1), east (p = 2, 3)
     - input delay 400 ps
   * - ``drop{p}_{ing,adm,egr}_data``
     - in
     - 448
     - core
     - as valid
     - input delay 400 ps
   * - ``mirror_tvalid``, ``mirror_tlast``
     - out
     - 1
     - core
     - south
     - output delay 470 ps
   * - ``mirror_tdata``
     - out
     - 256
     - core
     - south
     - output delay 470 ps
   * - ``mirror_tready``
     - in
     - 1
     - core
     - south
     - input delay 470 ps
   * - ``csr_awaddr``, ``csr_araddr``
     - in
     - 16
     - control
     - south
     - input delay 850 ps
   * - ``csr_awvalid``, ``csr_wvalid``, ``csr_bready``, ``csr_arvalid``, ``csr_rready``
     - in
     - 1
     - control
     - south
     - input delay 850 ps
   * - ``csr_wdata``
     - in
     - 32
     - control
     - south
     - input delay 850 ps
   * - ``csr_wstrb``
     - in
     - 4
     - control
     - south
     - input delay 850 ps
   * - ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``, ``csr_rvalid``
     - out
     - 1
     - control
     - south
     - output delay 850 ps
   * - ``csr_bresp``, ``csr_rresp``
     - out
     - 2
     - control
     - south
     - output delay 850 ps
   * - ``csr_rdata``
     - out
     - 32
     - control
     - south
     - output delay 850 ps
   * - ``thermal_alarm``
     - out
     - 1
     - control
     - north
     - output delay 940 ps
   * - ``ctrl_clken``
     - out
     - 1
     - core
     - south
     - output delay 470 ps

The budgets are the part of the cycle used outside the unit, counted from the mean clock arrival at the port
registers. Minimum delays are 0. The control clock's period is 1882 ps, so an AXI4-Lite input leaves 1032 ps
inside the unit. Outputs drive 2 fF and inputs are driven like ``BUFx2_ASAP7_75t_R``.

The drop inputs go straight to the partitions, whose holding registers are their input registers. The stream
outputs, the AXI4-Lite outputs, ``thermal_alarm`` and ``ctrl_clken`` come from registers at the top.
``mirror_tready`` reaches the output stage's handshake logic through a few gates. Clocks, resets,
``scan_mode``, ``scan_en`` and the scan ports are not registered.

Clocks at the ports
-------------------

The control clock is the core clock divided by two inside the unit. Its rising edges fall on every second rising
edge of ``core_clk`` and are about 40 ps later than the core registers' clock. ``ctrl_clken`` is high in every
core cycle that ends with a rising control edge, so that the AXI4-Lite master and the alarm receiver can run
on the core clock and use it as their clock enable. While the unit reset is asserted the control clock runs at
the core rate and ``ctrl_clken`` is low, so such a receiver samples nothing then (see Resets at the ports).

Drop inputs
===========

Each of the twelve sources presents one event in every cycle in which its ``valid`` is high, with the event on
``data``. There is no back pressure. An event is taken into its source's holding register at the edge that
samples it, unless the source is inhibited or the register is still full.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition at the sampling edge
     - Outcome
   * - partition in reset
     - ignored, not counted
   * - source inhibited (``CONTROL`` bit s)
     - discarded, ``INHIBITED_<src>`` + 1
   * - holding register empty, or taken by the arbiter in this cycle
     - held, marked forced if ``CONTROL`` bit 4+s is set
   * - holding register full and not taken in this cycle
     - lost, ``LOSS_<src>`` + 1

A held event is later either kept (``ACCEPTED_<src>`` + 1, and exactly one lookup follows) or downscaled
(``DOWNSCALED`` + 1, no lookup). Every sampled event of a source therefore ends in exactly one of the counters
``INHIBITED``, ``LOSS``, ``ACCEPTED`` or ``DOWNSCALED``, apart from events still held or in flight and those
cleared by a unit reset. In the same way every accepted event ends in exactly one of the top's verdict counters
``SUPPRESSED``, ``RATE_LIMITED``, ``BUSY`` and ``MIRRORED``, and each mirrored event gives exactly one packet on
the stream. These identities hold for what the counters gain between two reads, as long as none of the counters
concerned was loaded in between and none of them has reached 0xFFFF_FFFF (see Registers).

Mirror stream
=============

The stream follows AXI4-Stream with ``tvalid``, ``tready``, ``tdata`` and ``tlast``. A beat transfers at an edge
at which ``mirror_tvalid`` and ``mirror_tready`` are both high. Every packet has exactly two beats, beat 0 with
``tlast`` low and beat 1 with ``tlast`` high. Beat 0 carries the shim in bits 191:0 and the descriptor in bits
255:192, beat 1 the 256-bit header.

* Once ``mirror_tvalid`` is high, it stays high and ``mirror_tdata`` and ``mirror_tlast`` stay unchanged until
  the beat transfers.
* ``mirror_tvalid`` does not wait for ``mirror_tready``.
* Packets leave in the order of their sequence numbers, which count up from 0 after the unit reset without gaps.
  Beat 1 of a packet may be delayed by a stall like any other beat.
* The stream carries one beat per cycle at most, and exactly that while every lookup is mirrored and the
  receiver is ready.

The receiver may hold ``mirror_tready`` low for any time. Mirror packets are never lost to a stall. The unit
reserves room for every packet it grants, and while room is short it refuses new mirrors at the lookup, counting
them in ``BUSY``. Up to 75 beats (8 staged, 64 in the FIFO macro, 2 held and 1 on the port) can wait during a
stall. After a stall the stored beats leave at one beat per cycle. At full load, with a stall once every 150
cycles, a stall of 1 to 19 cycles can leave the stream idle for up to 11 cycles with ``mirror_tready`` high, while
beats of packets granted before it are written into the macro. Since the output stage keeps the beats of an
earlier stall at full load, short stalls do this as well as longer ones. Longer stalls leave no such cycle
(testbench run ``test=stalls``).

After a stall that has filled the macro, new mirrors are granted again once the macro is down to two beats. The
first granted lookup has its cycle 0 either 64 or 65 cycles after the first edge R that samples ``mirror_tready``
high (cycle 0 ends at edge R + 64 or R + 65), depending on the phase of the lookup slots. The stored beats leave
at one beat per cycle from R on, with at most one idle cycle, so the bound of 64 cycles in the design review, R4,
holds for the stream's beat rate. The grants themselves take up to 65 cycles.

The receiver must discard a partial packet (beat 0 without its beat 1) when ``core_rst_n`` is asserted, and must
drop every beat that it accepts while ``core_rst_n`` is low (design review, D1). The reset is synchronized first,
so beats can still transfer at the first four edges that sample the pin low, and ``mirror_tvalid`` falls at the
fourth (see Resets at the ports). It then stays low until after the table clear that follows the reset, at least
2,048 cycles after the reset is released. The first packet after a reset starts with beat 0 and sequence number
0.

AXI4-Lite slave
===============

The slave follows AXI4-Lite with 16-bit byte addresses, 32-bit data, no ``prot`` signals and the responses
OKAY (2'b00) and SLVERR (2'b10). All its ports are on the control clock.

* One transaction is served at a time. When a read and a write are both pending, reads and writes alternate.
  After a write the read goes first, and after a read the write. After either reset a read goes first.
* The slave raises ``arready``, or ``awready`` and ``wready`` together, at the control edge that first samples
  the request valid while it is idle, so the handshake completes at the next control edge. The write address
  and data may come in either order, and the slave waits for both.
* A write with ``wstrb`` other than 4'b1111 is answered SLVERR and changes nothing. All other accesses are
  answered OKAY.
* Reads of unmapped addresses return 0. Writes to unmapped addresses and to read-only registers are ignored.
* Address bits 1:0 are not decoded.
* A write has taken effect when ``bvalid`` rises, so a later read returns the written value.

.. list-table:: Latency from the address handshake to the response (control cycles)
   :header-rows: 1
   :widths: 60 40

   * - Access
     - ``bvalid`` or ``rvalid`` after
   * - ``ID``, or a write with a partial strobe
     - 1
   * - sensor registers (0x0200 to 0x02FF)
     - 2
   * - every other address (over the ``cfg_*`` bus)
     - 3

For a write the count starts at the later of the two handshakes. A write over the ``cfg_*`` bus reaches its
register at the core edge that follows the second control edge after the handshake.

While either reset is asserted in the control domain, ``arready``, ``awready``, ``wready``, ``bvalid`` and
``rvalid`` are low, and the slave accepts nothing. The first transfer after a reset is accepted as usual (see
Resets at the ports).

Registers
=========

Reset values apply after the unit reset. The sensor registers are in the control domain and also return to
their reset values after the control reset, while all other registers keep their values through it. Bits
outside the listed fields read as 0, and writes to them are ignored.

The event counters (``LOOKUPS`` to ``MIRRORED`` at the top, ``LOSS_<src>`` to ``DOWNSCALED`` in each partition)
are 32 bits wide and stop at 0xFFFF_FFFF. A counter at 0xFFFF_FFFF stays there under further events until it is
written with a full strobe. A write with a full strobe loads the written value, so a write of 0 clears the
counter. At full load ``LOSS_<src>`` and ``INHIBITED_<src>`` can gain one count in every core cycle and reach the
limit after about 4 s, and ``LOOKUPS`` after about 8 s. A counter that software reads later than that shows
0xFFFF_FFFF rather than a small count, and a load lets a test reach the limit in a few cycles.

Each counter counts an event at one core edge, as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Counter
     - Edge at which an event counts
   * - ``LOSS_<src>``, ``INHIBITED_<src>``
     - the edge that samples the drop event
   * - ``ACCEPTED_<src>``, ``DOWNSCALED``
     - the edge at which the arbiter takes the event from its holding register
   * - ``LOOKUPS`` and the verdict counters
     - the edge that ends the lookup's cycle 3, after which the cycle counter holds the count that a mirrored
       lookup's shim carries

A read that its target samples at edge r (see Configuration bus) returns the events counted up to and including
edge r. A write that its target samples at edge w takes effect one edge later, at edge m = w + 1. It leaves the
counter at the written value V, plus one if the counter counts an event at edge m itself. That event counts on the
loaded value, so the counter then reads V + 1, or 0xFFFF_FFFF if V is 0xFFFF_FFFF, and 1 after a write of 0. An
event counted at edge m - 1 or earlier belongs to the old value and is lost with it.

The partition registers each event and adds it to its count at the next edge. Its read returns the count plus
that pending event, held at 0xFFFF_FFFF, so a read with an event pending returns 0xFFFF_FFFF both when the count
is 0xFFFF_FFFE and when it is 0xFFFF_FFFF. A load drops the pending event, which is the event of edge m - 1.
The rule above therefore holds at both levels. At the top, lookups and verdicts count only at edges of the same
parity as the edges at which writes take effect, so an event at the edge before a load cannot occur for a top
counter and is seen only in the partitions. ``SEQUENCE`` and the cycle counter are read-only and wrap, because
the shim carries them modulo their width.

The counting identities (see Drop inputs and Top registers) hold only while every counter concerned reads below
0xFFFF_FFFF. A read of 0xFFFF_FFFF cannot tell a counter that reached the limit with its last event from one that
has lost events there, so a pair of reads in which a counter concerned reads 0xFFFF_FFFF is outside the
identities, even when that counter reached the limit exactly.

Release 1.0's event counters wrapped from 0xFFFF_FFFF to 0, and a write of any value with a full strobe cleared
them.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x444D_4301
     - unit identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] table clear done, 1 from the end of the clear after the unit reset
   * - 0x0008
     - ``LIFETIME``
     - RW
     - 16
     - [7:0] entry lifetime in sweep rounds, 0 treats every entry as invalid
   * - 0x0010
     - ``LOOKUPS``
     - counter
     - 0
     - lookups completed
   * - 0x0014
     - ``SUPPRESSED``
     - counter
     - 0
     - verdicts suppressed
   * - 0x0018
     - ``RATE_LIMITED``
     - counter
     - 0
     - verdicts rate-limited
   * - 0x001C
     - ``BUSY``
     - counter
     - 0
     - verdicts refused for want of output room
   * - 0x0020
     - ``MIRRORED``
     - counter
     - 0
     - verdicts mirrored
   * - 0x0024
     - ``SEQUENCE``
     - RO
     - 0
     - sequence number that the next packet framed will carry, advancing at the edge that ends cycle 7 of the
       mirrored lookup
   * - 0x0028
     - ``CYCLE_LO``
     - RO
     - 0
     - cycle counter [31:0]. The read latches bits 63:32 of the same count for ``CYCLE_HI``.
   * - 0x002C
     - ``CYCLE_HI``
     - RO
     - 0
     - cycle counter [63:32] as latched by the last ``CYCLE_LO`` read
   * - 0x0100 + 8b
     - ``BUCKET_b_PERIOD``
     - RW
     - 0
     - [15:0] core cycles per token of bucket b (b = 0 to 15), 0 for unlimited
   * - 0x0104 + 8b
     - ``BUCKET_b_BURST``
     - RW
     - 0
     - [7:0] most tokens the bucket holds
   * - 0x0180 + 4b
     - ``BUCKET_b_TOKENS``
     - RO
     - 0
     - [7:0] tokens now in bucket b
   * - 0x0200
     - ``SENSOR_CONTROL``
     - RW
     - 0
     - [0] periodic conversions enabled
   * - 0x0204
     - ``SENSOR_INTERVAL``
     - RW
     - 1000
     - [15:0] control cycles from one conversion start to the next
   * - 0x0208
     - ``ALARM_HIGH``
     - RW
     - 0x3FF
     - [9:0] temperature code that sets the alarm
   * - 0x020C
     - ``ALARM_LOW``
     - RW
     - 0
     - [9:0] temperature code that clears the alarm
   * - 0x0210
     - ``SENSOR_CODES``
     - RO
     - 0
     - [9:0] temperature code, [25:16] voltage code, [31] a conversion that the controller started has completed since the reset
   * - 0x0214
     - ``SENSOR_STATUS``
     - RO
     - 0
     - [0] alarm, the same as ``thermal_alarm``
   * - 0x1000 + 0x400p
     - partition window
     -
     -
     - registers of pipe p (p = 0 to 3), below

Every verdict counts once in ``LOOKUPS`` and once in exactly one of the four verdict counters, in the same
cycle. Between two reads ``LOOKUPS`` therefore gains as much as the four verdict counters together, unless one of
the five was loaded in between or has reached 0xFFFF_FFFF.

The cycle counter is held at 0 while the top is in reset and counts every core edge from the top's first edge
out of reset. Counting edges from the first one that samples ``core_rst_n`` high as edge 1, it reads k - 3 in
the cycle after edge k (k of 3 or more). A mirror packet's shim carries the count of its lookup's cycle 4. The
sequence number is 0 after the unit reset and advances by one when a mirrored packet is framed, so packets carry
consecutive numbers in stream order. ``SEQUENCE`` counts the packets framed, including those still waiting in
the output stage.

Each bucket has a 16-bit timer, which counts down by one in every cycle and is reloaded with ``PERIOD`` in the
cycle in which it is at 1 or 0. A refill is due in every cycle in which the timer is at 1. A take is a mirrored
lookup's consume (its cycle 3) on a bucket that is limited and not empty, and a consume on an empty or unlimited
bucket is ignored. In every cycle the count becomes min(tokens - take + refill, ``BURST``), with take and refill
0 or 1, so a refill and a take in one cycle cancel and a full bucket stays full. A write of ``PERIOD`` loads the
timer with the new value at the edge at which the write takes effect, so the next token comes ``PERIOD`` edges
later and one follows every ``PERIOD`` cycles (every cycle for a ``PERIOD`` of 1). A ``PERIOD`` of 0 makes the
bucket unlimited, with every check passing and no token taken. A consume at the edge at which a ``PERIOD`` write
takes effect is judged by the old ``PERIOD``, so after a write of 0 it still takes a token. Writing ``BURST``
lowers the tokens to the new ``BURST`` at once when they are above it. At the edge at which a ``BURST`` write
takes effect, the count is already limited by the new ``BURST``. After the unit reset every bucket is unlimited,
with 0 tokens and the timer at 0.

Starts are ``SENSOR_INTERVAL`` control cycles apart, and at least 19. The first start follows every enable at
once, or as soon as a running conversion ends.

Partition registers
-------------------

Offsets are within the window of 0x400 bytes of each partition.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 8 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - [2:0] inhibit, bit s for source s, and [6:4] force, bit 4+s for source s (ingress 0, admission 1,
       egress 2)
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [8:0] ring occupancy (0 to 256), [21:16] candidates in the queue, not counting those in the CRC stages.
       A popped entry leaves the count when ``cand_valid`` loads.
   * - 0x010, 0x014, 0x018
     - ``LOSS_ING``, ``LOSS_ADM``, ``LOSS_EGR``
     - counter
     - 0
     - events lost at a full holding register
   * - 0x020, 0x024, 0x028
     - ``INHIBITED_ING``, ``INHIBITED_ADM``, ``INHIBITED_EGR``
     - counter
     - 0
     - events discarded by inhibit
   * - 0x030, 0x034, 0x038
     - ``ACCEPTED_ING``, ``ACCEPTED_ADM``, ``ACCEPTED_EGR``
     - counter
     - 0
     - events kept and written into the ring
   * - 0x03C
     - ``DOWNSCALED``
     - counter
     - 0
     - events discarded by downscaling, all sources
   * - 0x100 + 8i
     - ``DOWNSCALE_i_MATCH``
     - RW
     - 0
     - [8:0] reason, [31] enable, for line i (i = 0 to 15)
   * - 0x104 + 8i
     - ``DOWNSCALE_i_RATIO``
     - RW
     - 0
     - [15:0] N, keep one event in N (0 and 1 keep all)

Inhibit acts on events arriving after the write, and an event already held is still taken. Force is taken
from ``CONTROL`` when the event enters its holding register, so an event already held keeps the force bit it
was loaded with.

The downscale counters are not visible and start at 0 after the reset. A write to ``DOWNSCALE_i_MATCH`` or
``DOWNSCALE_i_RATIO`` restarts the counter of line i at 0, so the next matching event is kept and then one in N
of the following ones, with N as written. An event taken in the cycle that ends with the edge at which the write
takes effect is still judged by the old settings and count, and it does not advance the counter. For example,
with a ratio of 3 the events of the line are kept, discarded, discarded, kept and so on. If the ratio is then
written as 2 after the fifth event, the sixth is kept, the seventh discarded and the eighth kept.

Ring occupancy rises at the edge at which a kept event is taken and falls at the edge after the one that samples
its verdict at the partition. It therefore counts the events between their take and their verdict.

Thermal sensor
==============

``thermal_sensor`` (``u_sensor``) is a black box of 24 x 18 um from the sensor team, driven by
``dmc_sensor_ctrl`` on the control clock.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Pin
     - Dir
     - Width
     - Timing
   * - ``clk``
     - in
     - 1
     - ``ctrl_clk`` through the gate ``u_clock_reset/u_sensor_gate``, transition at most 30 ps
   * - ``start``
     - in
     - 1
     - 120 ps setup and 40 ps hold to ``clk``
   * - ``temp_code``
     - out
     - 10
     - valid 250 ps after ``clk``
   * - ``volt_code``
     - out
     - 10
     - valid 250 ps after ``clk``
   * - ``code_valid``
     - out
     - 1
     - valid 250 ps after ``clk``
   * - ``VDD``, ``VSS``
     - supply
     -
     - pins on M5, 1.5 mA, at most 1.5% static drop

A ``start`` sampled high at a ``clk`` edge begins a conversion of 16 ``clk`` cycles. Then ``code_valid`` is high
for one cycle, and the codes stay until the next conversion ends. The sensor has no reset. We take it to ignore a
``start`` while it converts, as the simulation model does. Its clock gate is closed while the unit reset is
asserted, so the sensor sees no clock edge from edge 4 of the unit reset on (see Resets at the ports), its first
edge after the release is edge 5, and it never runs faster than the control clock. A conversion in progress pauses
during the unit reset and ends after it. The controller holds ``start`` low while either reset is asserted. It
takes the codes of a ``code_valid`` only while a conversion that it started is running. The code of a conversion
from before a reset, or of one that the sensor powered up in, is dropped, and ``SENSOR_CODES`` and the alarm stay
as they are. A start that software causes within 32 control cycles of a reset's release can meet such a
conversion still running. The sensor then ignores the start, and that conversion's code is taken in its place.
The controller sets the alarm when a temperature code is at or above ``ALARM_HIGH`` and otherwise clears it when
the code is at or below ``ALARM_LOW``. ``thermal_alarm`` changes at the control edge after ``code_valid``.

Capture partition ports
=======================

Every port of ``dmc_capture`` is registered inside the partition, in both directions. The RTL parameter
``CAND_DEPTH`` (default 32) sets the candidate queue depth.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - the top's synchronized unit reset, registered once more inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, inserted after synthesis (``scan_out`` is 0 in the RTL)
   * - ``ing_valid``, ``adm_valid``, ``egr_valid``
     - in
     - 1
     - drop event valid, outer edge
   * - ``ing_data``, ``adm_data``, ``egr_data``
     - in
     - 448
     - drop event, outer edge
   * - ``cand_push``
     - out
     - 1
     - one-cycle pulse for each candidate that has entered the queue
   * - ``cand_pop``
     - in
     - 1
     - pop the oldest candidate
   * - ``cand_valid``
     - out
     - 1
     - the popped candidate is on ``cand_*``
   * - ``cand_hash``, ``cand_reason``, ``cand_slot``, ``cand_source``, ``cand_force``
     - out
     - 32, 9, 8, 2, 1
     - the popped candidate
   * - ``verdict_valid``, ``verdict_mirror``, ``verdict_slot``
     - in
     - 1, 1, 8
     - verdict for the oldest candidate, and whether to read its event back
   * - ``return_valid``, ``return_slot``, ``return_data``
     - out
     - 1, 8, 320
     - the event read back, bits 319:0 of the event word
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - register access, only for this partition's window
   * - ``cfg_addr``
     - in
     - 10
     - byte offset in the window, bits 1:0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, 0 unless answering a read

.. list-table:: Cycle relationships at the partition pins
   :header-rows: 1
   :widths: 40 60

   * - Input sampled high at edge n
     - Response
   * - ``cand_pop``
     - ``cand_valid`` and ``cand_*`` load at edge n+1 and are valid for exactly that one cycle. The entry's room
       in the queue is released at edge n+1. The top never pops an empty queue.
   * - ``verdict_valid`` with ``verdict_mirror`` high
     - the slot is freed, the ring is read in the cycle after edge n, and ``return_valid``, ``return_slot``
       and ``return_data`` load at edge n+2 for exactly one cycle
   * - ``verdict_valid`` with ``verdict_mirror`` low
     - the slot is freed, nothing is returned
   * - ``cfg_valid``, ``cfg_write`` high
     - the write takes effect at edge n+1
   * - ``cfg_valid``, ``cfg_write`` low
     - ``cfg_rdata`` loads the read data at edge n+1, for one cycle

``cand_push`` loads at the edge at which the candidate enters the queue, and the candidate can be popped from
then on. Verdicts come in candidate order, and ``verdict_slot`` must be the oldest occupied slot. At the top,
``cand_pop`` comes from a top flop loading at edge m, so the candidate is in the table's input register after edge
m+3. Verdicts for one partition are at least two cycles apart.

Configuration bus
-----------------

The ``cfg_*`` bus connects the AXI4-Lite slave with the register targets of the core domain (the table, the
rate limiter, the framer and the partitions). ``cfg_valid`` is high for one core cycle per transfer, with
``cfg_write``, ``cfg_addr[15:0]`` and ``cfg_wdata``. A target samples at edge n, applies a write at edge n+1 and
loads its ``cfg_rdata`` at edge n+1 for one cycle, and drives 0 in every other cycle. The top ORs the targets'
read data into the slave's read register at edge n+2. The partitions see only their own transfers, with
``cfg_addr[9:0]``. The ``cfg_*`` flops of the slave are cleared by the unit reset only.

Resets at the ports
===================

``core_rst_n`` and ``ctrl_rst_n`` are asynchronous inputs, active low, synchronized inside on the core clock.
Each must be held low for at least 16 core cycles. Either may be asserted alone or both together, in any cycle.

Both pins pass a two-flop synchronizer and a register stage on the core clock. The core domain takes the result
directly, and the partitions register it once more. The control domain takes its reset from one further register
on the control clock, so its reset changes only at control edges. In the table, edge 1 is the first core edge
that samples the pin low, and an output that falls at edge k is low from the cycle after edge k on. A handshake
can therefore still complete at edge k itself. Where the control clock's phase matters, both figures are given,
and the later one is the bound.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port group
     - ``core_rst_n`` low
     - ``ctrl_rst_n`` low (alone)
   * - drop inputs
     - ignored from edge 5 on, not counted. Events sampled before are cleared with the partition.
     - unaffected
   * - ``mirror_tvalid``
     - falls at edge 4, stays low until new packets follow the table clear
     - unaffected
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``, ``csr_rvalid``
     - fall at edge 4 or 5, transfer in progress lost
     - fall at edge 4 or 5, transfer in progress lost
   * - ``thermal_alarm``
     - falls at edge 5 or 6
     - falls at edge 6 or 7
   * - ``ctrl_clken``
     - keeps its pattern up to the cycle that ends at edge 3, low from the cycle after edge 3 on
     - unaffected
   * - sensor ``start``
     - low from edge 4 or 5 on
     - low from edge 4 or 5 on

The control clock keeps its half-rate edges up to edge 4 of the unit reset and rises at every core edge from
edge 5 while the unit reset is asserted. ``ctrl_clken`` marks no control edge after edge 3, so a master or alarm
receiver that uses it as its clock enable neither drives nor samples the ports after edge 3. It has nothing to
sample while the unit reset is asserted, and the slave's outputs and ``thermal_alarm`` are settled at their
reset values when ``ctrl_clken`` next rises.

When the pins rise, edge 1 is the first core edge that samples the pin high. After ``core_rst_n`` rises, the top's
registers leave reset at edge 4 and the partitions' at edge 5. Drop events sampled at edges 1 to 4 are ignored, and
those from edge 5 on are taken. The control clock's last core-rate edge is edge 3, and its next edge is edge 5.
``ctrl_clken`` is low in the cycle after edge 3 and alternates from there. The table is then cleared for 2,048
cycles, and ``STATUS`` bit 0 reads 1 when it is done.

The control domain leaves reset at a control edge, edge 5 after the unit reset and edge 4 or 5 after the control
reset alone. The AXI4-Lite slave samples its inputs first at the next control edge (edge 7, or edge 6 or 7), so
the first handshake after the unit reset completes at edge 9 (edge 8 or 9 after the control reset alone).

Hazards
=======

The table gives the outcome wherever two requests can meet on one address or resource, or states that the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - A read-back and a ring write in one cycle
     - The read-back uses the ring macros, and the kept event waits in the write buffer and is written in the
       next cycle. The arbiter takes nothing in a read-back cycle, so events wait in their holding registers, and
       an event arriving on a source whose holding register is full is lost and counted. The two never address
       the same slot, because the ring holds at most ``CAND_DEPTH`` + 4 events.
   * - Two candidates of one set in consecutive lookups
     - The second lookup reads after the first has written back, so it sees the first one's result. The same
       flow is suppressed the second time when the first was mirrored (and inserted), unless the second is
       forced. When the first was refused for want of a token or of room, nothing was inserted and the second
       is looked up as new. Its token check counts the first one's consume only if the first is mirrored. A
       different flow of the same set sees the first one's entry when choosing its victim.
   * - A lookup and the sweep on one entry
     - The lookup owns all banks in its cycle 0 and the bank it writes in cycle 1, and the sweep waits. If a
       lookup writes the entry that the sweep has read and not yet written back, the sweep drops its write-back
       and moves on, so the entry is not aged in that round. If the sweep writes back an entry in the cycle
       after a lookup read it, the lookup's verdict rests on the value it read (age one lower, possibly still
       live). Both orders are correct, so the order is free.
   * - Two ways matching one flow
     - Possible only after ``LIFETIME`` was lowered and raised again while a flow was inserted anew. Both ways
       are refreshed and the verdict is a hit.
   * - A token refill and a consume of one bucket
     - Both apply in the same cycle, and the result is limited to ``BURST``. A full bucket stays full.
   * - An event and a load of the same counter
     - An event counted at the edge at which the write takes effect counts on the loaded value V, so the counter
       reads V + 1 afterwards, or 0xFFFF_FFFF if V is 0xFFFF_FFFF. An event counted at the edge before is lost
       with the old value.
   * - A stream stall while the output stage bypasses the macro
     - The beat on the port stays until taken. Further beats wait in the hold buffer and the staging buffer.
       When the staging buffer is full, its oldest beat is written into the macro, and from then on beats go
       behind the macro's data. No beat is lost or reordered.
   * - A stream stall while granted packets are on their way
     - Every granted packet has its two beats reserved from cycle 3 of its lookup until they reach the staging
       buffer, so it always fits. New packets are refused (``BUSY``) while the free space less the reservations
       is below two beats, counting only the staging buffer once the macro holds more than two beats.
   * - Drop events while the table is cleared after the unit reset
     - The partitions take and keep the events sampled from edge 5 after the release on (see Resets at the
       ports), and their candidates wait in the queues, because no candidate is popped before the clear is
       done. Once a partition's queue is full, its arbiter takes nothing, its holding registers fill, and
       further events are lost and counted in ``LOSS_<src>``. Lookups start when ``STATUS`` bit 0 is 1.
   * - A unit reset during a ``cfg_*`` or AXI4-Lite transfer
     - The transfer is lost without a response. The AXI4-Lite ready and valid outputs fall at edge 4 or 5 after
       the pin falls. A master that uses ``ctrl_clken`` samples them last at edge 3, so it sees no handshake
       after edge 3, and a transfer not complete by then is lost. All registers return to their reset values,
       so it makes no difference whether a write reached its register.
   * - A control reset during a ``cfg_*`` or AXI4-Lite transfer
     - The slave drops the transfer without a response. A write over the ``cfg_*`` bus whose later handshake
       completes before the edge at which the slave's outputs fall still reaches its register. One whose
       handshake completes at that edge does not. A sensor register write is undone by the reset in either case.
       The master must treat every transfer open when it asserts either reset as lost.
   * - A unit reset between two beats of a packet
     - Beat 1 may still transfer at the first four edges that sample the pin low. The receiver discards the
       partial packet and every beat it accepts while ``core_rst_n`` is low. The unit restarts with beat 0 and
       sequence number 0.
   * - A write of ``PERIOD`` or ``BURST`` while the bucket is in use
     - ``PERIOD`` takes effect at the next edge. The timer restarts with the new value and the tokens are kept.
       A ``PERIOD`` of 0 makes the bucket unlimited, and consumes after that edge take nothing. ``BURST`` lowers
       the tokens to the new ``BURST`` at once. A lookup that passed its token check before the write is still
       mirrored and takes a token if one is left, so at most two mirrored events after the write can pass
       without a token.
   * - A write of ``LIFETIME`` while lookups run
     - Lookups use the new value from the next lookup on. The sweep applies it to each entry at its next visit.
   * - A write of a downscale line or of ``CONTROL`` while events flow
     - It applies to the events taken, or for inhibit and force loaded, after the write takes effect. A write
       to a line also restarts that line's counter, as described under Partition registers.
   * - A ``CYCLE_HI`` read without a ``CYCLE_LO`` read before it
     - Returns the upper half latched by the last ``CYCLE_LO`` read, 0 after the unit reset.
   * - AXI4-Lite read and write pending together
     - Served one after the other, alternating as described in AXI4-Lite slave. A read issued after a write's
       response returns the written value.
   * - A sensor conversion running across a reset
     - The conversion completes, after the unit reset if it pauses during one, and its code is dropped. A
       ``start`` sent while it still runs is ignored by the sensor, and that conversion's code is taken in its
       place. The controller's next start can then follow the ignored one by less than 19 control cycles.
