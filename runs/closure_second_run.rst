Second routed run of both levels
================================

Both levels were routed again with the changes of the second pass (``runs/clock_trees.rst``,
``runs/hold.rst``), from the RTL of commit fe9ad81 (victim ties rotate, review D5) and the flow of
commit 066767b, and the sign-off command ran on each. The partition went through two routed runs
in this pass; the top ran once, against the abstract of the first of them.

Runs
----

=============================== ============================================ ================
run                             what changed                                 result
=============================== ============================================ ================
partition, first (rc1)          balanced tree, clusters of 30 within 60 um,  sign-off: setup
                                BUFx16f, macros on their leaf, delay cells,  -12.4 ps, clock
                                chains reordered, scan_in buffered           slew 98.7 ps at
                                                                             TT, IR 0.68%
partition, second (rc2, final)  stock clusters, no BUFx16f, macros one       sign-off: open,
                                level ahead                                  electrical only
top (base)                      strips cleared, framer registers in the      sign-off: see
                                lookup strip, symmetric straps, sensor pin   below
                                corridor, SLVT root mux, global-route repair
=============================== ============================================ ================

The partition's second run took its synthesis and placement from the first (the same RTL and
settings give the same netlist, 7ed86f6d) and ran the clock tree, routing and fill again on 6
threads, about 50 minutes to the routed database. A make call that was meant only to write its GDS
ran the flow again from synthesis before it was stopped; it rewrote the first stages' files and the
logs of the tree and global-route steps with the same inputs, but not the routed database. The top
took 68 minutes on 8 threads, 49 of them in detailed routing, which ended with one marker.

Partition sign-off
------------------

``SIGNOFF OPEN`` after the pending rows that no longer have a miss are removed: every check passes
but ``electrical``. From the run::

    slack     setup/func/SS pass 0.010054 ns, u_regs/request_word[1] to u_regs/cfg_rdata[20]
    slack     hold/func/FF pass 0.002727 ns, u_ring/buffer_data[247] to u_ring/return_data[206]/SI
    clocks    port_skew/func/SS/core_clk pass 0.021298 ns (at most 0.04705); 0 of 1815 port registers over
    clocks    slew/func/TT pass 43.924 ps (at most 60)
    ir        drop/VDD pass 0.48243 % (at most 0.5), 3.38 mV at clk_lead_u_ring_u_header_lo_u_ram
    ir        drop/VSS pass 0.47557 % (at most 0.5), 3.33 mV at clk_lead_u_ring_u_header_lo_u_ram
    electrical slew/func/SS fail 38 pins over; worst _23667_/C2 0.357 ns (at most 0.32)
    electrical port_buffers pass 0 ports meet logic with no buffer or pad between

=========================== ================= ================= =================
figure                      854cb4d           rc1               rc2 (final)
=========================== ================= ================= =================
setup, SS                   +29.7 ps          -12.4 ps          +10.1 ps
hold, worst corner          -3.6 ps           +0.4 ps           +2.7 ps (FF)
port-register skew          65 ps             passes            21.3 ps (SS)
clock-pin slew, TT          passes            98.7 ps           43.9 ps
static drop                 0.52% (VSS)       0.68% (VDD)       0.48% (VDD)
hold cells                  7,745 BUFx2       4,008 at GRT      3,811 (HB4)
power, workload             22.8 mW           22.1 mW           22.9 mW
=========================== ================= ================= =================

The first run's setup miss came from the drop inputs with three delay cells, the 40 ps of extra
hold asked for the top's view meeting a capture register 38 ps before the mean; the stock tree of
the second run has no such group. Its slew and drop misses came from the larger leaf clusters and
the BUFx16f tree buffers. The macro clock stage beside ``u_header_lo`` is still the worst point of
the drop: the change that was meant to put it under the nearest M5 strap did not move it (it stands
at x 54.3 um as before), and this was not looked into. The drop passes without it.

The open slew is one net: the placement repair buffer ``place3003`` (BUFx10) drives 91 mux selects,
and the routed wire is longer than the estimate that repair saw (357 ps at SS, 374 ps at FF). An
ECO stage on the routed database, as the flow's last step, would split it; it is not written yet.

Top sign-off
------------

The run (``build/signoff/dmc_top``) ends open. Against the first routed top:

=========================== ======================== ================================
figure                      2db655f                  this run
=========================== ======================== ================================
setup, SS                   -242.3 ps, 209 endpoints -14.5 ps, 7 endpoints
hold, FF                    -66.7 ps, 4,673          -6.6 ps, 6 (func), 9 (shift)
router markers              194                      1
LVS                         one short (VSS, M6)      passes
slew over 320 ps, SS        112 pins (575 ps)        60 pins (405 ps)
hold cells                  8,670                    1,024
=========================== ======================== ================================

The east partitions' pin edge is clean: with the M5 and M7 straps mirror-symmetric the east strip
has its pair 2.3 um from the pins, as the west always had. The sensor's pins route without a marker
through their corridor. The one marker left is M2 spacing of net ``_04708_`` against the sensor
keep-out's blockage at (192.37, 244.43) um, on its east edge.

The setup misses are the return path from ``u_capture0/return_valid`` into the framer's header
registers. The hold misses are the top's scan inputs wired straight from their port buffers into
the partitions' ``scan_in`` pins, which no repair pads, since the top's chain ports count from the
mean clock arrival like the drop inputs. The slew misses are long-wire buffers on the nets between
the partitions' inner pins and the lookup strip.

``macros`` fails because the top was routed against the first partition run's abstract, whose
implant-layer obstructions end 45 nm lower; no routing layer and no pin differs. ``gatesim`` failed
from seed 2 on the ring's simulation assertion at 2 ns, during the power-up reset: a short low pulse
of the partition's reset register switched the check on while the rest of the logic still held its
random state. The three simulation assertions now wait for a reset of eight cycles (the interface
specification asks for sixteen); ``signoff run --only gatesim`` on the same layout then passed 22 of
22. The top's whole run was made without ``--record``, so its ``record`` check compares with the
figures of the first top run and fails. The top's ``clocks`` check is open on clock-pin slew: 100.95
ps at TT on ``u_table/request_hash[25]`` and 61 other top register pins, against 60 ps; its port
registers pass. Sensor-pin drop (``make sensor-ir``): 0.42% VDD, 0.61% VSS.

Flat timing, clock insertion and the write-back loop
---------------------------------------------------

With the partition's ECO database the scripts read: flat setup -16.0 ps at SS
(``u_framer/header[193]``) and hold -3.3 ps at FF on a scan hop inside ``u_capture1``
(``g_entry[1].stored[49]/SI``), which passes by 3.6 ps in the partition alone; core insertion 332.1
to 521.4 ps and skew 189.3 ps at SS (partitions 439 to 521 ps, the top 332 to 484 ps). The figures
below are from the run before the ECO.

``make flat-timing``: setup -12.7 ps at SS (``u_framer/header[193]``), hold passes in every corner
and mode (worst +2.8 ps at FF func, a partition scan hop), against -238.8 and -67.9 ps before.

``make clock-insertion`` at SS::

    core_clk  all           25748    332.1    525.6    489.4
    core_clk  top            5336    332.1    484.4    457.3
    core_clk  u_capture0     5103    460.5    525.5    505.5
    core_clk  u_capture3     5103    442.8    507.8    487.8
    core_clk skew 193.6 ps (limit 100), earliest u_fifo/u_ram/u_ram/clk 332.1
    ctrl_clk  all             176    449.0    469.8    458.0

Every sink is now under the 600 ps cap (526 ps against 690 ps). The skew misses: the FIFO macro's
clock stage, one level ahead, comes 83 ps before the next-earliest sink, and the top's registers
(mean 457 ps) sit 30 to 50 ps before the partitions, because the top was balanced to the first
partition run's internal latency (210.2 ps) and the final partition has 223.7 ps, besides the
routed H. Each partition spreads 65 ps. The control clock meets (21 ps of skew). The highest clock
slew in the report is 134.9 ps at the input of the sensor's clock stage (``clk_lead_u_sensor/A``);
the report does not list the sensor's own clock pin. An sta query on the same flat design read its
slew as 16.4 ps at SS, 12.6 ps at TT and 12.5 ps at FF, under the 30 ps limit, which the sensor's Liberty
view sets on that pin and the sign-off command's slew check applies (the sensor is not among its
misses).

``make loop-report`` at SS: the write-back loop misses setup by 9.2 ps, from ``u_bank3`` read data to
``u_bank0``'s write data. Its terms: the bank's read (239.8 ps with the 10% derate), compare, victim
choice and write mux to the pin at 1,306.3 ps, against a bank-0 clock 78 ps earlier than bank 3's
(391.8 against 469.9 ps, through different branches and stages of the top's tree). The loop's own
logic fits; the bank-to-bank skew takes the budget's 15 ps many times over. The sensor's interface
meets with room at SS (outputs +1,087 ps, inputs +1,284 ps) and FF (hold +262 and +27.9 ps).

ECO on the routed databases
---------------------------

``flow/scripts/eco_repair.tcl`` reads a level's final database with its SPEF for both corners (the
flow's slack then equalled sign-off's: +10.05 and +2.73 ps at the partition), starts an incremental
global route, repairs slew, setup and hold with only new and resized cells free to move, routes
again and writes the filled database for the flow's final report and GDS.

- Partition, touched nets only: 4 slew buffers and 2 hold cells. Detailed routing stopped with
  ``DRT-1231``, "Pin u_arbiter/line_count[158]/SE does not have access point", on a flop 44 um from
  the nearest new cell. Routing again every net of cells within 2 um of a new cell, and all nets of
  that flop, made it stop in pin access with the same error and no pin named.
- Top, touched nets only: 78 slew buffers, 17 resized cells and 5 hold cells, 3,392 nets. It stopped
  with ``DRT-1231`` on ``u_fifo/g_stage[0].entry[192]/D``, also untouched.
- Partition, every signal wire destroyed and a new global route (``DMC_ECO_REROUTE_ALL``): pin access
  passed and detailed routing ended with 0 violations after about an hour on 6 threads, beside the
  top's attempt. This is now the last step of ``make capture-final``.
- Top, the same: pin access passed; it was stopped in its first routing iteration so that the
  session could land, and ``make top-eco`` stays out of the build.

The partition's sign-off run on the ECO's database passes every check; the first run of it failed
only on the pending row for ``electrical``, which no longer had a miss under it. With the row removed
the whole run reads::

    slack      setup/func/SS pass 0.012599 ns, u_regs/request_word[1] to u_regs/cfg_rdata[20]
    slack      hold/func/FF pass 0.003647 ns, g_source[1].u_source/held_data[329] to u_crc/message[4]/SI
    clocks     port_skew/func/SS/core_clk pass 0.019979 ns (at most 0.04705)
    clocks     slew/func/TT pass 41.015 ps (at most 60)
    ir         drop/VDD pass 0.48157 % (at most 0.5)
    electrical slew/func/SS pass 0 pins over; worst _23700_/B1 0.2864 ns (at most 0.32)
    power      total pass 22.89 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS dmc_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run with this partition (its GDS merged again, its routing unchanged) ends ``SIGNOFF OPEN``
(23 checks pass; open: macros, routing, slack, clocks, electrical, levels). Setup moved to -17.8 ps
on 8 endpoints and hold to -12.7 ps at FF on the scan inputs into the partitions, since the
partition's views changed after the top's own repair. Its ``levels`` check ran while the
partition's passing run was still going and found no judged partition GDS; run alone afterwards
(``signoff run --only levels``) it passes, so its pending row is removed. The top's other checks
were not repeated after that row change.

What is not done
----------------

- The top's last misses (seven setup and nine hold endpoints, 60 slew pins, the one routing marker)
  wait for the ECO at the top to run to its end.
- The top's clock tree is not balanced again to the final partition, and the banks' and FIFO's clock
  stages are not matched to each other, which the skew and the loop need.
- ``make signoff`` did not run from a clean checkout; each step was run by hand on the build above.
