Fourth routed run: make signoff on an empty build, with the ECO fixed
=====================================================================

This run builds both levels from committed files with ``make signoff`` in a fresh clone whose
``build/`` is an empty folder, runs the sign-off command on each level with ``--record`` and every
script of the project's own. Its changes against the third run (``runs/closure_third_run.rst``) are
all in the ECO on the routed database and in the top's flow constraints:

- the ECO's own session bars the flow's ``DONT_USE_CELLS`` (commit 0714c16), and frees the delay cells
  only for its hold repair (commit f140ff7); in the third run its slew repair had used HB1xp67 delay
  cells as wire repeaters (setup -160.1 ps, 53 slew pins);
- the top's flow SDC asks 25 ps more hold of the AXI4-Lite inputs (commit 9b76e3e), for the shift
  mode's hold miss of 6.0 ps that the flow's functional repair did not see (below);
- the top's ECO keeps its clock wires and routes along its own session's guides, and repairs setup to
  15 ps (commit cd7246c, trials ``eco3`` and ``eco4`` below); the partition's ECO is unchanged by
  this commit.

Shift-mode hold on the AXI4-Lite inputs
---------------------------------------

In the third run the top missed hold by 6.0 ps at FF in the shift mode on ``csr_arvalid`` to
``u_csr/state[0]``, and met it by 11.5 ps on the same path in the functional mode. Read in one
OpenROAD session on the third run's layout and SPEF (FF) with the sign-off SDC of each mode, the
difference is the credit for the common clock path: in the functional mode the input's reference
register (``u_csr/cfg_addr[9]``) and the capturing register share the control tree down to
``clkbuf_1_0_0_ctrl_clk_regs``, and 24.4 ps of clock reconvergence pessimism is taken back; in the
shift mode the sign-off SDC counts these inputs against the scan clock's mean register, and no
pessimism is taken back. A first idea, counting the shift-mode inputs from the control registers'
own mean, was tried in that session and made it worse (-12.3 ps, still no credit) and was dropped.
The flow repairs only the functional mode, so its SDC now asks 25 ps more hold of these inputs
(``constraints/dmc_top_flow.sdc``); the sign-off SDCs are unchanged.

ECO trials on the third run's top (not part of make signoff)
------------------------------------------------------------

Both trials start from the third run's routed top before its ECO (``5_route.odb`` of the clean
build, finished again with the flow's ``do-finish``), against the third run's partition views, on 8
threads, and were checked with ``signoff run signoff/dmc_top.toml --only slack,electrical`` and
``make flat-timing loop-report``.

``eco3`` (commit 08f916d: the ECO with ``DONT_USE_CELLS`` barred, AXI4-Lite hold budget). On the
routed parasitics the ECO read setup -78.3 ps (75 endpoints, ``u_framer/header[194]``), hold
-11.5 ps (``u_csr/state[0]``, the new budget) and 21 slew violations. It inserted 19 buffers in 21
nets, resized 90 cells (setup +0.6 ps on its own reading), added 36 hold cells (+5.1 ps), destroyed
every signal wire and routed the whole top again from a new global route, with 0 violations. Sign-off
of the result::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.073951 ns, u_table/u_bank0/u_ram/rd_out[34] to u_table/u_bank3/u_ram/wd_in[29]; 208 of 17087 endpoints miss
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 18 pins over; worst scan_enable_3_0/A 0.429 ns (at most 0.32), _24633_/A2 0.3954 ns

The framer's paths and the shift-mode hold now meet (hold at FF in both modes passes). Every failing
setup endpoint starts at bank 0's read data (51 to bank 1, 50 to bank 3, 46 to bank 2, 32 to the
sweep, 23 to bank 0 itself): the write-back loop, 933 ps from bank clock to pin against 883 ps in the
third run. Its first stage, ``rd_out[34]`` with 20 loads and 39.9 fF, to the OR2 after it, takes
166.6 ps. The ECO's repair had read the loop at +0.6 ps on the parasitics of the first routing; the new
global route of the whole top moved the loop's nets and cost 75 ps, and the slew pins over the limit
are nets that the same new routing lengthened (``scan_enable_3_0`` was not over before). In flat
timing the partition's scan hop ``u_capture1/u_arbiter/line_count[36]`` missed hold by 0.9 ps at FF,
after the clock nets, rerouted with everything else, moved the partitions' clock arrival.

The cause is the ECO's new global route, which the stage used since DRT-1231 had stopped a route of
only the touched nets. ``eco4`` (commit cd7246c) keeps the clock nets' wires, destroys the other signal
wires and routes them along the guides of the ECO session's own incremental global route, without a
new global route; and it repairs setup to 15 ps, for what routing still moves.

``eco4`` (commit cd7246c). The repair read the same misses, inserted 19 buffers in 21 nets, resized
123 cells with 20 pin swaps to +15.7 ps on its own reading, and added 36 hold cells (+5.1 ps). It
destroyed the wires of 29,345 signal nets, kept the clock nets', and routed along the session's guides:
11,172 violations after the first pass, 1,022 after the second, 0 at the end (about 65 minutes from
load to routed database on 8 threads). Sign-off of the result::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.057661 ns (at least 0), u_capture1/return_valid to u_framer/beat_data[214]$_DFF_P_/D; 25 of 17087 endpoints miss, by 0.234 ns in all

Hold passes at both corners in both modes (worst +3.3 ps), and so does every slew and capacitance
item. The 25 setup endpoints are two framer registers (-57.7 and -52.9 ps) and 22 bank pins of the
write-back loop, now from bank 3's read data (-15.6 ps at worst). ``make flat-timing`` on it::

    flat timing func ss: setup  core_clk  -56.0  u_framer/beat_data[214]$_DFF_P_/D
    flat timing func ff: hold   core_clk   -0.3  mirror_tdata[86]
    flat timing shift ss / shift ff: PASS (hold +31.8 / +7.6 ps)

(``make loop-report`` did not run on it: make stopped at the failed flat timing.) The framer path's
last three stages are ``_25088_`` (AO221, 139.4 ps into 28.8 fF), ``_25090_`` (OA21, 136.9 ps) and
``wire12717``, a BUFx2 (LVT) repeater that the ECO's slew repair placed and that drives 20.8 fF once
routed. The repair timed every net it made by the kit's wire load models, which have no wire
(OpenROAD's EST-0027 in the log), so the new repeater and the shortened driver net read as meeting.
Commit 73cd241 has the top's ECO estimate the nets that its repair makes from their placement, while
every other net keeps the routed SPEF. The flat hold miss on ``mirror_tdata[86]`` is against the
mean of every register of both levels, which lies later than the top's own mean that the flow's
repair and the top's sign-off count from.

Command and commits
-------------------

::

    git clone <repository> repo && cd repo && ln -s <empty folder> build
    make signoff SIGNOFF_FLAGS=--record

- Started at commit 08f916d on an empty build (19:01). The checkout was fast-forwarded to cd7246c
  (18 minutes in, while the partition's flow ran and before the top's began) and to 73cd241 (while
  the top's finish ran, before its ECO). Both commits change only the top's ECO settings and
  branches of ``eco_repair.tcl`` that only the top's settings open.
- The top's ECO stopped at once with EST-0104 (inconsistent parasitics state: ``estimate_parasitics``
  before the SPEF, commit 73cd241), and ``make signoff`` ended there (21:47, exit 2). The checkout
  was fast-forwarded to 8c4887e, which sets only the parasitics source, and the ECO was run again on
  the top's unchanged pre-ECO database with ``make top-eco`` (21:55); ``make signoff
  SIGNOFF_FLAGS=--record`` then ran again on the built databases.
- Both levels run on 8 threads (``NUM_CORES``, ``TOP_NUM_CORES``).

Partition
---------

The partition's flow read the same as in the second and third runs before its ECO: setup +10.05 ps,
hold +2.73 ps. Its ECO, now with ``DONT_USE_CELLS`` barred in its session, again inserted 4 slew
buffers and 2 hold cells, but two of the slew buffers came out as BUFx16f where the third run had
BUFx24 (``load_slew7210``, ``wire7213``), and the ECO routed every signal net again from a new global
route, as the partition's ECO still does. Its clock latency from the pin is 221.23 ps at SS
(220.11 ps in the third run). A release run of this partition in the development checkout
(``signoff run signoff/dmc_capture.toml --release -j 4``, lock compared) fails on setup::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.008104 ns (at least 0), u_regs/request_word[1]$_DFF_P_/QN to u_regs/cfg_rdata[20]$_SDFF_PN0_/D; 3 of 10590 endpoints miss
    FAIL  record       15 of 16 items passed
            fail setup_slack_ns: -0.008104, recorded as 0.012599 (within 0.0188)
    SIGNOFF FAIL dmc_capture (not signed off): 27 passed; failed: slack, record

Hold passes (+2.2 ps at FF), and so does every other check. The three endpoints are the register
read mux of ``u_regs``; the ECO found no setup miss on the first routing (+10.05 ps) and the new
global route of the whole partition took 18 ps from them. This is the same cause as in trial
``eco3`` at the top: the ECO's own new routing moves slack by tens of picoseconds after its repair
has judged it.

Top
---

Flow's figures, slow corner, before the ECO (the ECO's read of the routed parasitics): setup
-63.7 ps (142 endpoints, ``u_framer/beat_data[228]``), hold -5.8 ps, 26 slew pins over the limit.
The ECO (``make top-eco``, commit 8c4887e) inserted 23 buffers in 26 nets, resized 63 cells, cloned
one, swapped pins on 7, and repaired setup to +20.5 ps on its own reading (the new nets estimated from
their placement); 8 hold cells took hold to +5.2 ps. It destroyed the wires of 32,366 signal nets and
routed along its own guides; the router ended with 1 violation after 64 passes (an M6 short of
``net6531`` against ``u_capture0``'s obstruction at (106.24, 186.57) um).

Sign-off of both levels in make signoff
---------------------------------------

Partition (``--record``)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.008104 ns (at least 0), u_regs/request_word[1]$_DFF_P_/QN to u_regs/cfg_rdata[20]$_SDFF_PN0_/D; 3 of 10590 endpoints miss
    SIGNOFF FAIL dmc_capture (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold +2.2 ps (FF), port-register skew 21.3 ps, clock-pin slew 41.6 ps at TT, IR 0.48%, 22.89 mW,
0 router and DRC markers.

Top (``--record``)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.006682 ns (at least 0), u_capture2/return_valid to u_framer/beat_data[220]$_DFF_P_/D; 2 of 17087 endpoints miss
    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 5507 registers' next states differ from the synthesised netlist: u_csr.csr_rdata[25]
    FAIL  routing      5 of 6 items passed
            fail rules/Short/M6: 1 in routing/violations.txt: inst:u_capture0 and net6531 at 106.239 186.572 um
    FAIL  rtl          5 of 6 items passed
            fail registers: 18 of 5518 registers' next states differ from the RTL: u_csr.csr_rdata[25], u_rate_limiter.timer[1][0], ... and 13 more
    PASS  lvs, drc, macros, ir, gatesim, clocks, bench, coverage, mutants, crossings, structure, ...
    SIGNOFF FAIL dmc_top (not signed off): 23 passed; failed: equiv, rtl, routing, slack, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Top figures: setup -6.7 ps (SS), +132.7 ps (TT), +201.7 ps (FF); hold +4.6 ps at FF in both modes;
0 slew pins over the limit (53 in the third run); clock-pin slew 50.1 ps at TT; port-register skew
30.5 ps; IR 1.66% with the partitions' load; 141.9 mW; 30,780 placed cells, 71.5% utilization.

So the ECO's delay-cell repeaters, the slew misses and the shift-mode hold of the third run are gone,
and the write-back loop meets (below). New in this run are the equivalence misses: the ECO's 50
changed input pins were traced one by one against the pre-ECO database (``5_route.odb``): pin swaps
on commutative inputs (AO22 B1/B2, OR4 A/C, OA221 A1/A2, OA211 B/C), one OA211 clone whose loads are
exactly the original's, VT swaps and buffers that lead back to their nets; none changes a function,
and gate-level simulation passes (22 items). The cone of ``u_rate_limiter.timer[1][0]`` (12 levels) is
the same before and after the ECO, and the synthesized netlist is byte for byte the third run's, whose
``equiv`` and ``rtl`` passed; so a step between synthesis and routing is suspected, most likely the
gate cloning or pin swapping of the flow's own timing repair. The cause was not found in this session.

Project scripts in make signoff
-------------------------------

``make flat-timing`` (fails)::

    flat timing func ss: setup  core_clk  -22.9  u_capture3/u_regs/request_valid$_SDFF_PN0_/D
    flat timing func ss: hold   core_clk   14.4  u_table/grant_source[0]$_DFF_P_/SI
    flat timing func ff: hold   core_clk    3.5  u_capture0/u_crc/message[4]$_DFF_P_/SI
    flat timing shift ss / ff: PASS (hold +31.6 / +8.2 ps)

``make clock-insertion`` (passes)::

    clock insertion ss: core_clk insertion min 439.9 max 517.4 mean 488.1 ps over 25748 sinks (limit 600)
    clock insertion ss: core_clk skew 77.5 ps (limit 100); ctrl_clk skew 27.7 ps
    clock insertion tt: core_clk skew 67.8 ps; ff: 66.2 ps

``make loop-report`` at SS: bank read data to bank inputs +24.1 ps (the write-back loop meets;
-24.8 ps in the third run), sensor outputs +1,077.2 ps, sensor inputs +1,133.7 ps; hold on the sensor's
inputs +93.8 ps at SS.

Every other step passed: ``top-check`` (channels 8.04 um, SLVT 11.1% of 30,777 cells) and its bad case,
``clock-insertion`` and its cases, ``loop-report``, ``flat-timing-cases``, ``sensor-ir`` (0.417% VDD,
0.605% VSS) and its case, ``scan-shift`` (the partition's 8 chains, 5,100 stages; the top's 36, 5,538
stages) and its cut and inverted cases, ``four-state`` and its cases, ``capture-check`` and its cases.
``make signoff`` ended at 00:05 with ``make signoff: failed: capture-signoff top-signoff flat-timing``
(exit 2); its second start, after the top's ECO, took 70 minutes.

``--record`` wrote the run's figures into the clean checkout's ``runs/signoff.csv``. They were not
taken into the repository: neither level passes, so the file keeps the last passing partition's and the
second run's top figures, and ``signoff/pending`` lists both record checks.

Partition ECO trial after the run (``peco``, not part of make signoff)
----------------------------------------------------------------------

The partition's routed database of this run, before its ECO (``5_route.odb`` finished again), with the
top's ECO settings given in the environment (clock wires kept, its own guides, setup margin 15 ps, new
nets estimated), on 8 threads. The ECO inserted the same 4 slew buffers, 3 buffers for setup and 2 hold
cells (9 cells), destroyed 25,090 signal nets' wires and routed with 0 violations. ``signoff run
signoff/dmc_capture.toml --only slack,electrical,routing``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=1.8686e+05 period_ns=0.941 setup_slack_ns=0.024348 hold_slack_ns=0.005189

These settings are now the partition's (``flow/dmc_capture/config.mk``, commit 3161d8c). The partition
of the next build will differ from this run's, so the top must be built again against it; the other
checks were not run on the trial.

Release runs
------------

None was made: neither level's sign-off passes. The partition's ``--release`` run in the development
checkout on this run's partition (lock compared) ended ``SIGNOFF FAIL`` on slack and record, as above.

Next
----

- One clean ``make signoff`` with the partition's new ECO settings, started first in a session.
- The top's ``equiv`` and ``rtl`` misses: compare the netlists of each stage between synthesis and the
  routed top for ``u_rate_limiter.timer[1]`` and ``u_csr.csr_rdata[25]``, and try the flow's timing
  repair without gate cloning and pin swapping.
- The top's M6 short beside ``u_capture0`` after the ECO's route, and the two framer endpoints
  (-6.7 ps).
