# Top level dmc_top, with the four capture partitions as hardened blocks

export DESIGN_NAME     = dmc_top
export DESIGN_NICKNAME = dmc_top
export PLATFORM        = asap7

DMC_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))../..)
DMC_TOP_DIR := $(DMC_ROOT)/flow/dmc_top

# Sources
export SYNTH_HDL_FRONTEND = slang
# The partition stands as its Liberty view, so its own RTL is left out. Slang checks every module body
# it reads, and the ring's wrappers name macros that only the partition has.
CAPTURE_SOURCES = dmc_capture dmc_capture_arbiter dmc_capture_source dmc_capture_regs dmc_cand_queue \
                  dmc_crc32 dmc_ring dmc_sram_256x128 dmc_sram_256x64
export VERILOG_FILES = $(filter-out $(CAPTURE_SOURCES:%=$(DMC_ROOT)/rtl/%.sv), \
                         $(sort $(wildcard $(DMC_ROOT)/rtl/*.sv)))
export SDC_FILE           = $(DMC_ROOT)/constraints/dmc_top_flow.sdc
export DMC_FLOW_SDC       = $(SDC_FILE)

# Partition views: the abstract written by the partition flow (LEF and one Liberty per corner)
CAPTURE_VIEWS ?= $(DMC_ROOT)/build/flow/results/asap7/dmc_capture/base
CAPTURE_LEF    = $(CAPTURE_VIEWS)/dmc_capture.lef

# Macros
SENSOR_VIEWS ?= $(DMC_ROOT)/views
SRAM_NAMES    = fakeram7_2048x39 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
                         $(SENSOR_VIEWS)/thermal_sensor.lef \
                         $(CAPTURE_LEF)

SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LIBS = $(SRAM_LIBS) \
                         $(SENSOR_VIEWS)/thermal_sensor_ss.lib \
                         $(CAPTURE_VIEWS)/dmc_capture_slow.lib

# Corners: synthesis maps at SS, placement and repair see SS and FF
# LVT comes first, so flops and clock buffers are LVT.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) \
                         $(SENSOR_VIEWS)/thermal_sensor_ff.lib \
                         $(CAPTURE_VIEWS)/dmc_capture_fast.lib

# Synthesis, as for the partition
# The stock adder map (FAx1, HAxp5) and the coarse ABC pass of Yosys give slow carry chains at this clock.
export SYNTH_HIER_SEPARATOR = /
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
# No source line numbers in the netlist, so that moved RTL lines leave it unchanged
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
# Width: a 6 um edge strip, a partition, the center column and again a partition and a strip.
# Center column of 140 um: four banks of 20.33 um, two 5 um pin channels, the 35 um lookup strip
# and about 7 um between each outer bank and its partitions.
# Height: the center column needs 27 um above the sensor keep-out (sensor center 40 um below the edge),
# the 26 um keep-out, 10 um down to the banks, 166.6 um of banks, and a 60 um south band for the
# 46.8 um FIFO macro and the south strip, about 290 um in all. Two partitions and the 8 um channel
# between them take less, so they are centered on the die's horizontal center line.
CAPTURE_SIZE = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(CAPTURE_LEF) 2>/dev/null)
DIE_SIZE     = $(shell echo $(CAPTURE_SIZE) | awk '{ \
                 w = 2 * (6 + $$1) + 140; h = 2 * $$2 + 8 + 2 * 6; if (h < 290) h = 290; \
                 printf "%.3f %.3f", int(w / 0.108 + 0.999) * 0.108, int(h / 0.27 + 0.999) * 0.27 }')

# The core stands 1.08 um in from the die edge, so that the outer rails keep their vias.
export DIE_AREA  = 0 0 $(DIE_SIZE)
export CORE_AREA = 1.08 1.08 $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')

export MACRO_PLACEMENT_TCL  = $(DMC_TOP_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(DMC_TOP_DIR)/pins.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export PDN_TCL              = $(DMC_TOP_DIR)/pdn.tcl
export POST_PDN_TCL         = $(DMC_TOP_DIR)/sensor_blockage.tcl

# Scan: the top's own flops are swapped after the floorplan and stitched by location after global
# placement, on scan_in[35:32] and scan_out[35:32]. The partitions bring their own chains.
export POST_FLOORPLAN_TCL    = $(DMC_ROOT)/flow/scripts/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(DMC_TOP_DIR)/place_strips.tcl
export SCAN_CHAIN_COUNT      = 4

# Placement
# The partitions block M1 to M6 over half the die, which the placer's congestion estimate counts as
# overflow, so its routability mode only inflates cells and never converges.
export PLACE_DENSITY          = 0.45
export GPL_ROUTABILITY_DRIVEN = 0

# Repair, as for the partition
# Routed nets came out longer than their estimates: the second run left 60 pins over the 320 ps slew
# limit at SS after routing. Repair keeps 20% margin.
export SLEW_MARGIN       = 20
export TNS_END_PERCENT   = 100
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The trunk, the H to the partitions and the hub are built by hand (clock_trunk.tcl), and the tree
# builder makes only the trees below the hub. clock_balance.tcl then delays the top's trees to meet the
# partitions' latency and repairs with the constraints read again after the tree.
export DMC_FLOW_SCRIPTS       = $(DMC_ROOT)/flow/scripts
export PRE_CTS_TCL            = $(DMC_TOP_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(DMC_TOP_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export DMC_MACRO_CLOCK_LEAD = 1
# The clock gates hang on a shallow tree of their own, so a macro goes on the nearest leaf that drives
# registers (in the second run the FIFO's macro took a gate leaf and came 150 ps before the registers).
export DMC_MACRO_REGISTER_LEAVES = 1
# The four banks share one stage at the centre of their clock pins and one stage each beside the pin,
# so that the write-back loop between banks sees no skew from separate branches (the second run had
# 21 ps between bank 0 and bank 3, and the loop missed by 9.2 ps at SS).
export DMC_MACRO_CLOCK_GROUP = *u_bank*
# The registers behind the top's clock gates came 50 to 60 ps after the ungated ones (trials t4 and t5
# of the third pass), so clock_balance.tcl first pads the register tree's root until the two meet.
export DMC_BALANCE_UNGATED = 1
# The table's pending and request registers have small gated trees of three levels behind their gates,
# and came last (560 to 584 ps routed in trial t4, against a mean of 524 ps): their gates run one
# level ahead.
export DMC_GATE_CLOCK_LEAD = {*u_table*u_pending_gate*} 1 {*u_table*u_request_gate*} 1
# Balance target: in the second run the top's registers came 20 ps earlier routed than estimated here,
# and in flat timing the partitions' registers came another 18 ps later than their views' mean says,
# so the top's registers came 37 ps before the partitions' mean. The target carries that difference.
export DMC_CLOCK_BALANCE_OFFSET = 40
# Leaves with more than 45 ps of slew at SS on estimated wires are cut in groups, each with its own
# buffer (flow/scripts/clock_leaf_split.tcl); the limit is 60 ps at TT.
export DMC_LEAF_SLEW = 45
# Delay cells for hold, after the tree and at global route (flow/scripts/hold_cells.tcl)
export DMC_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ECO on the routed database (flow/scripts/eco_repair.tcl): the clock nets keep their wires and the
# router follows the session's own guides, and setup is repaired to 40 ps, since the routing after the
# repair moves the write-back loop (trial eco3 on the third run's top: repair read +0.6 ps, a new global
# route of the whole top then gave -74.0 ps on bank 0's read data; trial eco4, along the guides, read
# +15.7 ps and gave -15.6 ps on bank 3's). The fourth run's ECO, asked for 25 ps, read +20.5 ps and
# sign-off found -6.7 ps on u_framer/beat_data[220]: 27.2 ps lost to its routing, so 40 ps.
export DMC_ECO_KEEP_GUIDES = 1
export DMC_ECO_SETUP_MARGIN = 40
# The ECO's slew repair keeps the same 20% margin as the flow's own repair (target 256 ps against the
# 320 ps limit at SS), since the ECO routes every signal net again after it and a routed net can carry
# more wire than the repair judged: at a 10% margin (288 ps) return_data[44], from u_capture0 to
# _25632_/A2, read 283.7 ps on 33.7 fF before the repair and 324.8 ps on 39.0 fF once routed again.
export DMC_ECO_SLEW_MARGIN = $(SLEW_MARGIN)
# The nets that the ECO's repair makes are timed on placement estimates, not on wire load models
# (trial eco4: a new repeater read as meeting, and two framer paths missed by 57.7 and 52.9 ps).
export DMC_ECO_ESTIMATE_NEW_NETS = 1
# Threshold swaps after it (flow/scripts/eco_vt.tcl), on the routed parasitics, which they leave as
# they are: setup to 20 ps at the flow's slow corner, hold kept at 2 ps or more at both corners. On the
# sixth run's top (flow reading +5.5 ps, sign-off +4.4 ps) a trial asked for 30 ps swapped 171 cells, for +27.3 ps, with
# hold unchanged at +4.3 ps.
export DMC_VT_SDC = $(DMC_ROOT)/constraints/dmc_top_func.sdc
export DMC_VT_SETUP_MARGIN = 20
export DMC_VT_HOLD_FLOOR = 2

# Threshold swaps for the last hold misses after the setup swaps (flow/scripts/eco_hold_vt.tcl), judged
# against sign-off's functional constraints: swaps on every path under DMC_HOLD_MARGIN ps of hold at the
# fast corner, and setup must stay at or above DMC_HOLD_SETUP_FLOOR ps at the slow corner.
export DMC_HOLD_SDC = $(DMC_ROOT)/constraints/dmc_top_func.sdc
export DMC_HOLD_MARGIN = 2
export DMC_HOLD_SETUP_FLOOR = 0

# Reports
# The stock metrics take minutes a stage at the top; timing is read from the project's own reports.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(DMC_TOP_DIR)/final_rc.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(DMC_FLOW_SCRIPTS)/hold_cells.tcl

# GDS
# The partitions' layout comes from their own GDS. The thermal sensor is a black box with no layout
# here, as the SRAM models are.
export ADDITIONAL_GDS  = $(CAPTURE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = (fakeram.*|thermal_sensor)
