Top level: placement against an interim partition abstract
==========================================================

Run: ``make top-place-repair top-timing`` with ``CAPTURE_VIEWS`` pointing at an interim
abstract written by ``write_abstract_lef`` from the partition's global placement (depth 16,
no scan) and a budget Liberty model (461/411 ps setup, 361 ps clock to output). 13 minutes
on 4 threads.

Synthesis gave 21,638 cells (5,504 flops); after placement 27,229 cells, 9.3% SLVT, and
``check_placement`` was clean. Die 346.464 x 290.25 um.

============================== ========== ========== ===============
stage (SS, func constraints)   WNS        TNS        write-back loop
============================== ========== ========== ===============
global placement (3_3)         -269.3 ps  -13,356 ps -269.3 ps
placement repair (3_6)         -86.6 ps   -4,648 ps  +4.7 ps
3_6 without the scan ports     +4.7 ps    0          +4.7 ps
============================== ========== ========== ===============

The failing endpoints at 3_6 were all top scan ports: the partition's scan pins sat on its
inner edge, far from the top's scan ports on the die edge::

   -85.6 ps  depth  1  u_capture3/scan_out[7] -> scan_out[31]
   -86.6 ps  depth  1  scan_in[10] -> u_capture1/scan_in[2]

The worst write-back path (design review, R7), ``u_bank3/rd_out[11]`` to
``u_bank0/wd_in[21]``, with ideal clocks: 218 ps macro clock to output, 367 ps of logic in 9
cells (XNOR and an OR4/OR5/OR5 tree for the 30-bit compare, then hit and write enable),
115 ps in four buffers of the select tree (each bank's select drives 50 mux inputs), 105 ps
of wire across bank 1 into the pin channel, 51 ps of derate, 50 ps of macro setup and 30 ps
of uncertainty: +4.7 ps. The 15 ps of bank skew that the budget allows would take that
margin once clocks are built.

Fixes that followed: the partition's scan pins move to its outer edge, next to the top's
scan ports, and both levels take one track grid with M6 at offset 0.012 um, without which
no mirrored copy of the partition kept its M4 and M6 pins on tracks (MPL-0005).
