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
=================== ===================================================================
detailed route      0 violations after 62 minutes on 8 threads
final report        setup -78.3 ps and hold -3.0 ps on the routed parasitics; 21 pins over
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
ECO buffers them on the routed parasitics.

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
