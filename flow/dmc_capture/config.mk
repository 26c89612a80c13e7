# Capture partition dmc_capture on ASAP7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = dmc_capture
export DESIGN_NICKNAME = dmc_capture

# Design
# Slang elaborates from the top module, so the top level's files in rtl/ are read and left unused.
CAND_DEPTH ?= 32
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = CAND_DEPTH $(CAND_DEPTH)

# The flow unsets SDC_FILE after synthesis, so later stages that read the constraints again (after the
# clock tree) find them under DMC_FLOW_SDC.
export SDC_FILE = $(PROJECT_DIR)/constraints/dmc_capture_flow.sdc
export DMC_FLOW_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. scripts/check_floorplan.tcl holds the SLVT
# share to the specification's limit.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) and the coarse ABC pass of Yosys give slow carry chains at this clock.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# No source line numbers in the netlist, so that moved RTL lines leave it unchanged
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
# Pins are placed with the floorplan through FOOTPRINT_TCL, which makes the flow skip its own pin placer.
# The outline is fixed, since the top's floorplan is built round it: the die that 53% starting utilization
# at 1.3:1 with a 2 um core margin gave the frozen RTL of release 1.0 (specification, Floorplan). Sized by
# utilization from the grown cell count, it would come out larger than the goal allows.
export DIE_AREA = 0 0 100.326 129.224
export CORE_AREA = 2 2 98.326 127.224
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/capture_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/capture_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/capture_pdn.tcl

# Scan: flops are swapped for scan flops after the floorplan and stitched by location after global placement
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export SCAN_CHAIN_COUNT = 8

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# Repair
# Hold inside a block reads a few ps worse in flat timing than alone, so repair keeps 10 ps in hand.
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The ring macros come off the clock for the tree and go back on its register leaves (cts_pre.tcl,
# cts_post.tcl). The flow's own repair after the tree is skipped: cts_post.tcl reads the constraints
# again with the tree built, so that the port budgets count from the mean clock arrival, and repairs then.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DMC_MACRO_CLOCK_PINS = fakeram*/clk
# A macro's stage stands beside its clock pin, 46 to 81 um from the nearest leaf, and that wire put the
# macros 30 to 40 ps after the registers around them. One level ahead brings them back to the mean.
export DMC_MACRO_CLOCK_LEAD = 1
# The tree is balanced over registers and macros. The drop inputs' first registers and the macros' inputs
# meet hold with delay cells on their register legs, one HB4xp67 for most of them where three or four of
# the smallest buffers would stand. Scan chains are stitched again in clock-leaf order after the tree
# (scan_reorder.tcl), so that shift hops rarely see skew.
export DMC_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hold_cells.tcl
# SLVT clock buffers: the partition's latency comes on top of the top's trunk within the 600 ps cap.
# The stock leaf clusters keep the clock-pin slew within its limit (larger ones took it to 99 ps at TT).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# ECO on the routed database (flow/scripts/eco_repair.tcl), as the top's: the clock nets keep their
# wires, the router follows the ECO session's own guides, setup is repaired to 15 ps and the nets that
# the repair makes are timed on placement estimates. In the fourth run the partition's ECO routed every
# net again from a new global route and setup fell from +10.05 ps (its own reading) to -8.1 ps on the
# u_regs read mux; the same ECO with these settings on the same routed partition (trial peco) gave
# +24.3 ps setup and +5.2 ps hold in sign-off, with electrical and routing passing.
export DMC_ECO_KEEP_GUIDES = 1
export DMC_ECO_SETUP_MARGIN = 15
export DMC_ECO_ESTIMATE_NEW_NETS = 1

# Register clock pins on an upper-level tree net move to a leaf of that net nearer than this share of
# the distance to the net's driver (flow/scripts/eco_clock_pins.tcl)
export DMC_CLOCK_PINS_RATIO = 0.5

# Threshold swaps for the last hold misses after the ECO (flow/scripts/eco_hold_vt.tcl), judged against
# sign-off's functional constraints: swaps on every path under DMC_HOLD_MARGIN ps of hold at the fast
# corner on the flow's SPEF, and setup must stay at or above DMC_HOLD_SETUP_FLOOR ps at the slow corner.
export DMC_HOLD_SDC = $(PROJECT_DIR)/constraints/dmc_capture_func.sdc
export DMC_HOLD_MARGIN = 0
export DMC_HOLD_SETUP_FLOOR = 0
