Fifth routed run: make signoff on an empty build, with the scan reorder fixed
============================================================================

This run builds both levels from committed files with ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone whose ``build/`` is an empty folder. Its changes against the fourth run
(``runs/closure_fourth_run.rst``):

- the partition's ECO takes the top's ECO settings (commit 3161d8c: clock wires kept, routing along
  its own session's guides, setup repaired to 15 ps, new nets timed on placement estimates); on the
  fourth run's routed partition the trial ``peco`` passed sign-off slack, electrical and routing;
- the scan reorder after the clock tree rewires only buffers that serve ``scan_out`` alone (commit
  e3ee740, below), the cause of the fourth run's ``equiv`` and ``rtl`` misses at the top.

Cause of the fourth run's equiv and rtl misses
----------------------------------------------

The sign-off command's ``equiv`` check was run alone (``signoff run --only equiv`` with a copy of
``signoff/dmc_top.toml`` whose ``files.odb`` names one stage's database) on the fourth run's top at
each stage:

=================== ==========================================================================
database            equiv
=================== ==========================================================================
``3_place.odb``     PASS, 6 of 6 items
``4_cts.odb``       FAIL, ``u_csr.csr_rdata[25]``
``5_1_grt.odb``     FAIL, ``u_csr.csr_rdata[25]``
``5_route.odb``     FAIL, ``u_csr.csr_rdata[25]``
``6_final.odb``     FAIL, ``u_csr.csr_rdata[25]``
=================== ==========================================================================

So the change came in the clock tree stage, not in the timing repair or the ECO that the fourth run's
record suspected. The fan-in cone of that register's D pin, evaluated from the written netlists of
``3_place.odb`` and ``4_cts.odb`` on 4,096 random input patterns with the cells' Liberty functions,
has the same 17 leaves but one: after the tree it reads ``u_sensor_ctrl/codes_valid`` where before it
read ``u_sensor_ctrl/voltage[9]``. ``voltage[9]`` was the last register of scan chain 34; its QN fed
``load_slew10639``, a buffer of the placement's repair that drives both the CSR read mux and, through
wire repeaters, ``scan_out_buffer_34``. The scan reorder after the tree (``flow/scripts/scan_reorder.tcl``)
found the chain's end as the first buffer on the last register's net that leads to ``scan_out``, which
was that shared buffer, and moved its input to the chain's new last register (``codes_valid``): the
CSR read of ``voltage[9]`` then returned ``codes_valid``. Gate-level simulation did not read that
register field at a time when the two differed.

The ``rtl`` misses of the same run (``u_rate_limiter.timer[1][*]`` differing, ``timer[0][16..31]`` and
``g_bucket[1].refill`` without partners) followed from it: synthesis names the timer registers
``timer[0][0..127]`` and ``timer[1][0..127]`` (two words of eight buckets), so the RTL's
``timer[1][k]`` (bucket 1) shares its name with the netlist's bucket 8; with one register's function
changed, the check's pairing of renamed registers did not find the right partners.

The fix (commit e3ee740) finds the chain's end walking back from the ``scan_out`` port through
buffers whose input net has no other load, and moves only that input; it stops with FLW-953 if the
walk does not come back to the chain's present last register. Checked on the fourth run's
``3_place.odb`` with the reorder run alone in OpenROAD and the sign-off command's checks on the
result:

================================ ======================================= =========================
reorder script                   ``signoff --only equiv``                ``signoff --only rtl``
================================ ======================================= =========================
before the fix (commit 9ebd3f0)  FAIL, ``u_csr.csr_rdata[25]``, 36 s     not run
after the fix (commit e3ee740)   PASS, 6 of 6 items, 29 s                PASS, 6 of 6 items, 97 s
================================ ======================================= =========================

The partition's clock tree stage of this run had already run with the old script when the fix was
made; ``signoff --only equiv`` on its ``4_cts.odb`` passes (6 of 6 items), and where no chain end
shares a buffer the old and the new search pick the same input.

Gate-level simulation ran on the fourth run's top and passed, because every code that the testbench
gave the sensor had its top voltage bit at 1 (700 and 655), the same as the valid flag that the faulty
netlist read in its place. The testbench's sensor case now also reads codes whose bits alternate
(``10'h155`` and ``10'h2aa`` for voltage and temperature), so that every code bit is read both high and
low (commit after e3ee740). ``+test=functions`` passes on the RTL; the sign-off command's ``gatesim``
alone on the fourth run's ``6_final.odb`` now fails::

    FAIL  gatesim      21 of 22 items passed, 186 s
            fail final/test=functions: fails from seed1, seed2, seed3, ones: BENCH FAIL: SENSOR_CODES with alternate bits at 0210 reads 835500aa, expected 815500aa (cycle 57829, test functions)

Command and commits
-------------------

::

    git clone <repository> repo && cd repo && ln -s <empty folder> build
    make signoff SIGNOFF_FLAGS=--record

Started at commit 9ebd3f0 on an empty build (00:45). The checkout was fast-forwarded to e3ee740 (the
scan reorder fix, 20 minutes in, after the partition's clock tree stage and before the top's flow began),
to 7b2cccb (the top's ECO margin, below) and 7ff8bb1 (the testbench's sensor codes) before the top's
flow began, and to later commits that change only documents, ``signoff/pending`` and
``runs/signoff.csv`` before the sign-off steps. Both levels run on 8 threads.

Partition
---------

The partition's flow read the same as in the fourth run before its ECO (setup +10.05 ps, hold
+2.73 ps, 4 slew violations), the same layout from the same commits. Its ECO, now with the top's
settings, inserted 4 slew buffers, 3 setup buffers (+31.9 ps on its own reading, asked for 15 ps) and
2 hold cells (+6.0 ps), kept the clock wires, destroyed the wires of 25,090 signal nets and routed
along its own guides to 0 violations. This is the trial ``peco`` of the fourth run's record, repeated
in the build. Its clock latency from the pin is 224.05 ps at SS.

The sign-off command on it, in the development checkout with the layout of this build
(``signoff run signoff/dmc_capture.toml --record -j 4``) passed every check but the two pending rows
that nothing failed under any more (``dmc_capture:slack`` and ``dmc_capture:record``), which were then
removed::

    FAIL  slack        36 of 37 items passed, 282 s
            fail pending/*: nothing fails under the pending row dmc_capture:slack: remove the row
    figures: ... setup_slack_ns=0.024348 hold_slack_ns=0.005189 timed_endpoints=22026 ...

==================================== ============ ============
figure                               fourth run   fifth run
==================================== ============ ============
setup at SS (ps)                     -8.1         +24.3
hold at FF (ps)                      +2.2         +5.2
port-register skew (ps)              21.3         20.6
clock-pin slew at TT (ps)            41.6         43.6
static IR drop                       0.48%        0.48%
power (mW)                           22.89        22.89
==================================== ============ ============

End of the run
--------------

The machine that ran it was shut down at about 03:30, while the top was in its detailed route (global
route had ended at about 03:20); every run on it stopped, and its build folder was lost with the
machine. No figure of the top comes from this run. The partition's figures above stand for its layout,
which the sixth run (``runs/closure_sixth_run.rst``) builds again from the same commits.
