Mutants of both levels
======================

Runs: ``signoff run signoff/dmc_top.toml --only mutants -j 6`` and the same for
``signoff/dmc_capture.toml``, before and after two bench runs were added (commit e894381).

================================= ============ ===========
draw                              before       after
================================= ============ ===========
top, all modules (26 of 30)       21           26
top, control logic (14 of 20)     14           19
partition, all modules (26 of 30) 21 to 26     28
partition, control (14 of 20)     9 to 13      18
================================= ============ ===========

Most survivors of the first draws sat in the downscale lines and their registers in
partitions other than the one the tests used, in the counters' clears, in the sweep's rule that
drops a write-back after a lookup wrote the same entry, and in the victim choice of a full set.
The ``lines`` run now writes and reads back every line of every pipe in both orders and runs
each line, and the ``table`` run aims a lookup into a sweep's pass over its set and fills one set
past its four ways. Each new check was seen to print BENCH FAIL on the mutants it was written
for.

Survivors that no test of the ports can catch, with the reasoning:

- A clock gate of candidate-queue entry 25 with its clock inverted loads the same data half a
  cycle early; an entry is only read when popped, which can't happen in the cycle it is written.
- ``we_in`` of a ring macro stuck at 1 writes during a read-back into the slot being read. The
  macro reads before it writes, and that slot is freed by the same verdict and rewritten before
  it is read again.
- Two framer mutants change only what ``CYCLE_HI`` loads, which is zero for the first 2^32 cycles.
- Bit 19 of a counter, and bit 14 of a partition's accepted counter, need 2^19 and 2^14 events,
  which no short run reaches.
- A downscale ratio test of ``<= 1`` changed to ``<= 0``: with a ratio of 1 the count stays at 0
  either way, since every ratio write restarts the line.
- A reset value bit stuck at the value it already has.
- The ring's pending write without its reset, which shows only when a one-cycle reset pulse
  lands on a kept event.

The ``table`` run's sweep case depends on send times measured on this RTL. If the pipeline's
latency changes, the RTL still passes but the case may stop reaching the sweep.

The partition's downscale reasons without their reset (``line_reason <= '0;`` removed from
``rtl/dmc_capture_regs.sv``) survived every earlier run: the reasons were only read back after writes,
and the line's enable, which is reset, keeps a stale reason from matching. The ``lines`` run now ends
with a unit reset while every line holds a written reason, enable and ratio, and reads all 128 lines'
``DOWNSCALE_i_MATCH`` and ``DOWNSCALE_i_RATIO`` as 0, the reset value of the interface specification,
Registers. ``tb/run_bench.sh +test=lines`` passes on the head's RTL (44,082 cycles) and fails on that
mutant ("DOWNSCALE_MATCH of pipe 0 line 0 after the unit reset ... reads 00000007, expected 00000000").
At 8ad5720, ``signoff run signoff/dmc_capture.toml --only mutants`` passed (2 of 2 items, 144 s), with
survivors 9 and 93 listed; its draw did not include this mutant, so the check at the ports of
``dmc_capture`` with ``CAND_DEPTH=8`` has not been seen to kill it.
