Third routed run: make signoff on an empty build
================================================

This run builds both levels from committed files with ``make signoff`` in a fresh clone whose
``build/`` is an empty folder, and then runs the sign-off command on each level and every script of
the project's own. The changes of this pass are the top's clock tree against the final partition
views (``runs/clock_trees.rst``, "Third pass"), the top's placement of the cells that global
placement leaves between the partitions, and the ECO on the routed database as the top's last step.

Command and commits
-------------------

::

    git clone <repository> repo && cd repo && ln -s <empty folder> build
    make signoff

- The run started at commit 6f46e8c on an empty build (11:20). It built the partition to its final
  database (synthesis, placement, tree, routing, fill, the ECO) and wrote its views.
- The checkout was fast-forwarded three times while the partition ran or just after it: to 30f2d65
  (top tree changes, the ECO at the end of the top's build), to 2a84439 (cells out of the channels
  between the partitions) and to c0926e2 (ungated registers padded to the gated ones). Each time
  ``make signoff`` was stopped, the top's folders were deleted, and ``make signoff`` was started
  again (13:05, 13:33 and 14:02), so that the top was built from nothing at c0926e2. Those commits change
  only the top's flow files and the options of ``cts_macros.tcl`` that the partition does not set;
  its steps, which had run at 6f46e8c, were up to date and not run again.
- Both levels run on 8 threads (``NUM_CORES``, ``TOP_NUM_CORES``).

The partition came out the same as the signed-off partition of the second run, which was routed on
6 threads: before its ECO the flow read setup +10.05 ps and hold +2.73 ps, as then, and the ECO again
inserted 4 slew buffers and 2 hold cells. Its clock latency from the pin is 220.11 ps at SS, as then.

The top, step by step (flow's figures, slow corner on estimated or global-route parasitics):

=================== ===================================================================
step                result
=================== ===================================================================
placement           201 cells moved from the strips and channels into the center column,
                    129 framer and clock-reset registers and gates into the lookup strip
clock tree          gated registers 489.7 ps, ungated 423.5 ps; 3 stages ahead of the
                    register tree (ungated 501.8 ps), 2 ahead of the core root (core
                    548.1 ps against partitions 546.2 ps), 1 ahead of the control gate;
                    22 leaves cut; setup met, hold +8.4 ps after the repair
global route        no overflow; setup +0.6 ps and hold +10.0 ps after the repair
detailed route      0 violations after 62 minutes on 8 threads
routed              setup -78.3 ps and hold -3.0 ps on the routed parasitics (the ECO's read); 21 pins over
                    the 320 ps slew limit, the worst 489.3 ps at ``_24453_/C``
ECO, repair         18 slew buffers in 21 nets and 1 resized cell; setup repair from 75
                    endpoints to +0.6 ps (90 resized cells, none new); 20 hold cells for
                    18 endpoints, hold +5.1 ps; 126 cells new or resized
=================== ===================================================================

The routed top's setup and slew misses have one cause: the framer's event-data muxes for the west
partitions' return data stand beside the west partitions' inner pins, those for the east beside the
east pins, and the nets between them cross the 130 um of the center column with an AO22 driver and no
buffer (``_11034_``, from ``_24452_`` at x = 111 um to ``_24453_`` at x = 240 um). Placement's repair
left them under the limit on estimated wires with the 20% margin; routed, they came to 489 ps. The
ECO buffers them on the routed parasitics, with the fault described under the top's sign-off below.

Partition sign-off
------------------

A sign-off run of the clean build's partition (``signoff run signoff/dmc_capture.toml -j 6 --out
build/signoff/early_capture``, in the clean checkout, while the top's ECO ran) ends::

    figures: bench_lookups_per_kcycle=500 bench_cycles=21097 synth_cells=19430 die_area_um2=12961
      core_area_um2=12029 cell_area_um2=3924.6 wire_length_um=1.8723e+05 power_mw=22.89 period_ns=0.941
      setup_slack_ns=0.012599 hold_slack_ns=0.003647 timed_endpoints=22026 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmc_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal those of the second run's passing partition. The clean checkout has no copy of the
specification's lock beside it, so ``lock`` is not applicable there; ``signoff lock`` in the
development checkout reads ``LOCK PASS`` (0 of 2 locked files missing or changed).

The ECO's detailed route of the whole top (every signal wire destroyed, new global route) ended with
0 violations; it took about 60 minutes on 8 threads.

Sign-off of both levels in make signoff
---------------------------------------

The partition's run inside ``make signoff`` read the same as the early one above::

    SIGNOFF PASS dmc_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's run::

    OPEN  electrical   1 of 13 items passed
    OPEN  slack        33 of 36 items passed
    FAIL  macros       19 of 20 items passed   (nothing fails under the pending row: remove the row)
    FAIL  routing      6 of 7 items passed     (nothing fails under the pending row: remove the row)
    FAIL  clocks       13 of 14 items passed   (nothing fails under the pending row: remove the row)
    PASS  drc, lvs, ir, levels, goals, sdc, bench, coverage, mutants, gatesim, equiv, rtl, ...
    FAIL  record       23 of 25 items passed
            fail cell_area_um2: 4584.2, recorded as 4460 (within 89.2)
            fail setup_slack_ns: -0.16007, recorded as -0.017789 (within 0.0188)
    SIGNOFF FAIL dmc_top (not signed off): 23 passed; failed: macros, routing, clocks, record;
      open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Items of the open and passing checks that this pass worked on::

    slack      setup/func/SS fail -0.16007 ns, u_capture0/return_valid to u_framer/header[182]; 60 of 17087 endpoints
    slack      output_setup/func/SS fail -0.018982 ns, u_fifo/g_stage[3].entry[212] to scan_out[33]
    slack      hold/shift/FF fail -0.006023 ns, csr_arvalid to u_csr/state[0]; 4 endpoints
    slack      hold/func/FF pass +2.2 ps; setup at TT +90.0 ps, at FF +186.4 ps
    electrical slew/func/SS fail 53 pins over; worst _24754_/A2 0.8086 ns, wire12729/Y 0.7918 ns (at most 0.32)
    clocks     slew/func/TT pass 45.269 ps (at most 60); 0 of 5506 pins over
    clocks     port_skew/func/SS/core_clk pass 0.035087 ns (at most 0.04705)
    routing    router_violations 0; drc 0; ir 1.66% (at most 2)

So the routing marker, the clock-pin slew and the abstract mismatch of the second run are gone, and
those three pending rows were removed after the run. The setup and slew misses have one cause, found
in the flat report: the ECO's slew repair ran with the delay cells freed for the hold repair, took
HB1xp67 as the repeater on the event-data nets across the center column (``wire12720``: 305.2 ps,
605 ps of slew on the routed net), and timed the new nets without parasitics, so it read +0.6 ps.
``flow/scripts/eco_repair.tcl`` now frees the delay cells only for the hold repair (commit f140ff7);
the partition's ECO had placed no delay cell as a repeater (its netlist has none), so its result is
not affected. The shift-mode hold on the AXI4-Lite inputs is a check that the flow's own repair, which
works on the functional constraints with scan left free, does not see.

Project scripts in make signoff
-------------------------------

``make flat-timing`` (fails)::

    flat timing func ss: setup  core_clk  -157.3  u_framer/header[182]$_DFF_P_/D
    flat timing func ss: hold   core_clk    21.4  u_table/u_registers/counter[0][18]$_SDFFCE_PN0P_/SI
    flat timing func ff: hold   core_clk     2.2  u_table/u_bank3/u_ram/addr_in[10]
    flat timing shift ff: hold  scan_clk     7.2  u_table/u_bank0/u_ram/addr_in[8]

``make clock-insertion`` (passes at every corner)::

    core_clk  all           25748    427.3    510.5    480.3
    core_clk  macros           17    478.2    499.5    486.6
    core_clk  top            5336    439.4    508.5    486.1
    core_clk  u_capture0     5103    427.3    491.7    471.9
    core_clk  u_capture2     5103    446.1    510.5    490.7
    core_clk skew 83.2 ps (limit 100) at SS; 71.3 ps at TT; 66.2 ps at FF
    ctrl_clk skew 21.4 ps at SS

``make loop-report`` at SS: the write-back loop misses setup by 24.8 ps (bank 0 read data to bank 3's
write data). The two bank clocks now share every stage down to ``clk_lead_group`` and differ only in
their own last stage (40.7 and 38.4 ps late and early); the miss is now the loop's own logic: the bank's read (239.8 ps with the 10% derate), compare and write mux, 883 ps from
clock to pin, against 836 ps in the second run. The sensor's interface meets at SS and FF (hold
+35.9 ps at FF on its inputs).

``make signoff`` ended at 17:47 with ``make signoff: failed: top-signoff flat-timing`` (exit 2); its
last start, at c0926e2, took 3 h 45 min (the top's flow with its ECO about 2 h 45 min, then every
step). Every other step passed: ``capture-signoff`` (PASS), ``top-check`` (channels 8.04 um, SLVT
10.8% of 31,007 cells) and its bad case, ``clock-insertion`` and its cases, ``loop-report``,
``flat-timing-cases``, ``sensor-ir`` (0.417% VDD, 0.606% VSS) and its case, ``scan-shift`` (the
partition's 8 chains, 5,100 stages; the top's 36, 5,538 stages) and its cut and inverted cases,
``four-state`` and its cases, ``capture-check`` and its cases.

Second ECO on the third run's top (not part of make signoff)
------------------------------------------------------------

The fixed ``eco_repair.tcl`` of commit f140ff7 ran once more on a copy of the third run's final top
(variant ``eco2``, ``make top-eco TOP_VARIANT=eco2``, 6 threads, 18:04 end). It found 44 slew
violations and 57 setup endpoints (-160.1 ps) on the routed parasitics, inserted 36 buffers, resized
45 cells and 4 hold cells, and routed the whole top again with 0 violations. Checked with
``signoff run signoff/dmc_top.toml --only slack,electrical,routing`` and ``make flat-timing`` /
``make loop-report`` on it:

- setup -186.3 ps at SS (5 endpoints, ``u_framer/beat_data[230]``), flat -183.8 ps; shift hold
  -1.8 ps at FF on one endpoint; functional hold passes (flat +3.6 ps at FF);
- 84 pins over the slew limit at SS (worst ``_24449_/A2`` 868 ps), 17 over the capacitance limit;
- routing passes; the write-back loop now meets at SS (+2.3 ps).

Its new repeater ``wire12777`` is again an HB1xp67: the ECO's session never barred
``DONT_USE_CELLS`` at all (the flow's scripts each call ``set_dont_use``; ``load_design`` does not),
so every cell of the kit, the delay cells included, was free to the slew repair whatever the order.
``eco_repair.tcl`` now bars the list after loading (commit 0714c16). That fix has not run; it also
changes the partition's ECO, which until now ran with every cell free (its netlist holds no delay cell
as a repeater), so a rebuild of the partition may differ from the signed-off one; the build's top is the third run's, and its misses stand in ``signoff/pending``.

Release runs
------------

``signoff run signoff/dmc_capture.toml --release -j 6`` in the development checkout, on the same
partition layout (the development build's, whose figures equal the clean build's), with the lock
compared::

    SIGNOFF PASS dmc_capture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made: its sign-off run above fails, and a release run applies stricter
bars on top of the same checks.
