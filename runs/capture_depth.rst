Capture partition: candidate queue depth from the first synthesis
=================================================================

Synthesis of ``dmc_capture`` at the SS corner (``make capture-synth``, flow settings of
commit 9cd889f, ``CAND_DEPTH`` set on the command line) gave these counts from Yosys's
``synth_stat.txt``:

========== ======= =============
CAND_DEPTH cells   cell area um2
========== ======= =============
8          15,338  5,710
16         16,601  5,910
32         19,425  6,322
========== ======= =============

The plan asks for the depth between 8 and 32 that comes nearest 23,500 cells. Eight more
entries add 1,300 to 1,400 cells, so 32 is the nearest and still 4,075 cells (17%) short.
No function was added or cut to close that gap. The top's own logic synthesized to 21,638
cells against the planned 16,000 (35% over, under the 32,000 ceiling); the output stage's
flop buffers and the sixteen token-bucket timers account for most of the difference.

Decision: ``CAND_DEPTH`` is 32, as the RTL default, so the top instantiates the partition
without a parameter override.
