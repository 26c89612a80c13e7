Both levels placed with the partition's own views
=================================================

Run: ``make capture-check capture-timing capture-views`` and then ``make top-place-repair
top-timing top-image`` from an empty build folder, 4 threads, commit ab542c5. Changes since
the interim run (top_place_interim.rst): both levels use one track grid with M6 at offset
0.012 um; the partition's scan pins moved to its outer edge; the top takes four scan chains;
the top's flow constraints no longer time ``scan_en`` and ``scan_mode`` for setup, since both
hold one value in every sign-off mode.

Partition
---------
Die 100.326 x 129.224 um, 57.7% utilization, 5.1% SLVT, 1,836 pins all on tracks. Eight chains
of 637 or 638 scan flops. After detailed placement: WNS +88.5 ps, TNS 0 (in to register
+218.9, register to output +103.6, macro to register +572.3, register to macro +442.9,
register to register +88.5 ps). The abstract and the slow, typical and fast views were written
from that database, one corner a session, with ideal clocks.

Top
---
Die 352.728 x 290.25 um. ``place_macro`` accepted all four copies (R0, MX, MY, R180) with no
pin off the top's M4 and M6 tracks. Four chains: 175 flops on ``ctrl_clk`` and 1,776 or 1,777 on
``core_clk``; the chain reader found no fault.

================= ============================ =====================
group             global placement (3_3)       placement repair (3_6)
================= ============================ =====================
write-back loop   -110.0 ps, 41 endpoints      +0.9 ps
scan ports        -281.4 ps, 3 endpoints       +76.5 ps
core_clk          +4.0 ps                      +38.9 ps
ctrl_clk          +498.7 ps                    +500.7 ps
total             WNS -281.4, TNS -2,440 ps    WNS +0.9, TNS 0
================= ============================ =====================

The write-back loop of the design review, R7, worst at 3_6 from ``u_bank2`` ``rd_out[32]`` to
``u_bank0`` ``wd_in[21]``:

==================== ======== ========
term                 3_6 (ps) 3_3 (ps)
==================== ======== ========
macro clock to data  218.0    218.0
logic                477.1    455.1
repair buffers       68.0     126.8
wire                 45.7     114.5
derate               51.3     56.6
macro setup          50       50
uncertainty          30       30
slack                +0.9     -110.0
==================== ======== ========

The loop meets the period with less than a picosecond to spare and with ideal clocks; the
15 ps of bank skew that the budget allows is not yet in it. The tag compare (an XNOR per bit
and an OR tree over 30 bits) and the fan-out of each bank's select to some 50 mux inputs are
the largest terms. Paths from the partitions show more than a period of slack, which has not
been explained yet and is listed as open. Hold was not measured at either level.
