# Top level dmc_top, included by the root Makefile
# The partition's abstract (LEF and a Liberty view per corner) must be written first.

TOP_CONFIG    := $(CURDIR)/flow/dmc_top/config.mk
TOP_WORK_HOME ?= $(WORK_HOME)
TOP_VARIANT   ?= base
TOP_RESULTS    = $(TOP_WORK_HOME)/results/asap7/dmc_top/$(TOP_VARIANT)
TOP_REPORTS    = $(TOP_WORK_HOME)/reports/asap7/dmc_top/$(TOP_VARIANT)
CAPTURE_VIEWS ?= $(abspath $(CAPTURE_RESULTS))

# The top runs on 8 threads: its detailed route would take well over an hour on 4.
TOP_NUM_CORES ?= 8

# The platform overwrites MAKE_TRACKS, so the track grid that both levels share is given on the command line.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK_HOME) FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(TOP_NUM_CORES) CAPTURE_VIEWS=$(CAPTURE_VIEWS) DONT_USE_CELLS="$(DONT_USE)" \
	MAKE_TRACKS=$(CURDIR)/flow/dmc_top/make_tracks.tcl

.PHONY: top-views top-synth top-floorplan top-place top-place-repair top-cts top-route top-final top-timing top-image top-clean

# The die size is taken from the partition's LEF, so the flow stops early without it. The partition
# flow writes the views first, unless CAPTURE_VIEWS names a folder of other views.
top-views: $(if $(filter $(abspath $(CAPTURE_RESULTS)),$(CAPTURE_VIEWS)),capture-views)
	@for file in dmc_capture.lef dmc_capture_slow.lib dmc_capture_fast.lib; do \
		test -f $(CAPTURE_VIEWS)/$$file || { echo "top-views: $(CAPTURE_VIEWS)/$$file is missing"; exit 1; }; \
	done

top-synth: top-views
	$(TOP_FLOW) synth
	grep -E "Number of cells|Chip area" $(TOP_REPORTS)/synth_stat.txt | tail -2

top-floorplan: top-views
	$(TOP_FLOW) floorplan

# Global placement, with the partitions, macros and pins fixed at the floorplan
top-place: top-views
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

# Detailed placement and a first setup repair, to see what the later stages can recover
top-place-repair: top-place
	$(TOP_FLOW) $(TOP_RESULTS)/3_6_place_repair_timing.odb

# Clock trunk, H and trees, routing, fill and GDS
top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

# The last step is the ECO on the routed database (flow/scripts/eco_repair.tcl), as for the partition
# After the routed ECO, the last setup misses are mended by threshold swaps alone, which move no cell
# and no wire (flow/scripts/eco_vt.tcl), and then the last hold misses by swaps to a slower flavour, as
# in the partition (hold_vt_stage of the Makefile, flow/scripts/eco_hold_vt.tcl), whose slow session
# checks setup again. The hold swaps take every path under DMC_HOLD_MARGIN, the floor that the setup
# stage's own fast check held before the hold stage came.
define vt_stage
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt DMC_VT_CORNER=slow \
		DMC_VT_ODB=$(abspath $(2))/6_final.odb ECO_ODB=$(abspath $(2))/6_1_fill.odb
	$(1) do-6_report
	$(call hold_vt_stage,$(1),$(2))
endef

top-final: top-route
	$(TOP_FLOW) finish
	$(call eco_stage,$(TOP_FLOW),$(TOP_RESULTS))
	$(call vt_stage,$(TOP_FLOW),$(TOP_RESULTS))

# The ECO alone, again on the top's final database as it stands
.PHONY: top-eco top-eco-vt
top-eco:
	$(call eco_stage,$(TOP_FLOW),$(TOP_RESULTS))

# The threshold-swap stage alone, on the top's final database as it stands
top-eco-vt:
	$(call vt_stage,$(TOP_FLOW),$(TOP_RESULTS))

# Bad case of the setup stage's clock-pin slew swaps: with every pin limited to 5 ps, no flavour of the
# clock cells meets the limit, so the slow session must stop and write nothing.
.PHONY: vt-clock-slew-cases
vt-clock-slew-cases: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(abspath $(WORK_HOME))/cases/vt_slew
	! $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt_case_slew DMC_VT_CORNER=slow \
		DMC_VT_ODB=$(abspath $(TOP_RESULTS))/6_final.odb ECO_ODB=$(abspath $(WORK_HOME))/cases/vt_slew/slew.odb \
		DMC_VT_CASE_SLEW=5 > $(abspath $(WORK_HOME))/cases/vt_slew/slew.log 2>&1
	grep "FLW-0927" $(abspath $(WORK_HOME))/cases/vt_slew/slew.log
	test ! -f $(abspath $(WORK_HOME))/cases/vt_slew/slew.odb

# Steps after the top's GDS take its final database as it stands, as for the partition
$(TOP_RESULTS)/6_final.odb: | top-views
	$(TOP_FLOW) finish
	$(call eco_stage,$(TOP_FLOW),$(TOP_RESULTS))
	$(call vt_stage,$(TOP_FLOW),$(TOP_RESULTS))

# Placed timing at the slow corner in the functional mode of sign-off, by path group, and the table's
# write-back loop term by term (TOP_STAGE=3_6_place_repair_timing for the repaired placement)
TOP_STAGE ?= 3_3_place_gp

top-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dmc_top/placed_timing.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_timing \
		ODB_FILE=$(abspath $(TOP_RESULTS))/$(TOP_STAGE).odb TIMING_SDC=$(CURDIR)/constraints/dmc_top_func.sdc

# Pictures of the placed top, drawn offscreen
top-image:
	ODB_FILE=$(TOP_RESULTS)/$(TOP_STAGE).odb IMAGE_DIR=$(TOP_REPORTS) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init flow/dmc_top/placed_image.tcl

top-clean:
	rm -rf $(TOP_WORK_HOME)/*/asap7/dmc_top/$(TOP_VARIANT)

# Floorplan targets of the routed top, and the case that the check must refuse
top-check: $(TOP_RESULTS)/6_final.odb
	CHECK_ODB=$(TOP_RESULTS)/6_final.odb $(OPENROAD) scripts/check_top.tcl

top-check-cases: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(WORK_HOME)/cases
	IN_ODB=$(TOP_RESULTS)/6_final.odb OUT_ODB=$(WORK_HOME)/cases/top_channel_wide.odb \
		$(OPENROAD) tests/cases/top_channel_wide.tcl
	! CHECK_ODB=$(WORK_HOME)/cases/top_channel_wide.odb $(OPENROAD) scripts/check_top.tcl

# Hand-off views of the top, as of the partition: LEF and a Liberty view per corner from the routed
# database and its SPEF, each corner in a session of its own
TOP_VIEW = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl \
	ODB_FILE=$(abspath $(TOP_RESULTS))/6_final.odb SPEF_FILE=$(abspath $(TOP_RESULTS))/6_final.spef \
	TIMING_SDC=$(CURDIR)/constraints/dmc_top_func.sdc VIEW_DIR=$(abspath $(TOP_RESULTS)) DMC_TIMING_VIEW=1 \
	DMC_VIEW_CLOCK_INPUTS="scan_clk scan_mode"

top-views-out: $(TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(foreach corner,slow typical fast,$(TOP_RESULTS)/dmc_top_$(corner).lib)

$(TOP_RESULTS)/dmc_top_slow.lib $(TOP_RESULTS)/dmc_top.lef &: $(TOP_RESULTS)/6_final.odb
	$(TOP_VIEW) VIEW_CORNER=slow RUN_LOG_NAME_STEM=6_views_slow

$(TOP_RESULTS)/dmc_top_%.lib: $(TOP_RESULTS)/6_final.odb
	$(TOP_VIEW) VIEW_CORNER=$* RUN_LOG_NAME_STEM=6_views_$*

.PHONY: top-check top-check-cases top-views-out
