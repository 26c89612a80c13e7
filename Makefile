# DOLORES-DMC build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
export NUM_CORES

WORK_HOME := build/flow
OPENROAD := $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -exit -no_splash -threads $(NUM_CORES)

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line. DFFHQx4 is barred
# because it has no scan twin, so every flop can later be swapped for SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Capture partition
CAND_DEPTH ?= 32
CAPTURE_VARIANT ?= $(if $(filter 32,$(CAND_DEPTH)),base,depth$(CAND_DEPTH))
CAPTURE_CONFIG := $(CURDIR)/flow/dmc_capture/config.mk
CAPTURE_RESULTS := $(WORK_HOME)/results/asap7/dmc_capture/$(CAPTURE_VARIANT)

CAPTURE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CAPTURE_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(CAPTURE_VARIANT) \
	NUM_CORES=$(NUM_CORES) CAND_DEPTH=$(CAND_DEPTH) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: capture-synth capture-floorplan capture-place capture-detail capture-check capture-check-cases capture-timing capture-clean

capture-synth:
	$(CAPTURE_FLOW) synth
	awk '/=== dmc_capture ===/ {top = 1} top && / cells$$/ {print "cells", $$1} /Chip area for module/ {print "area", $$NF}' \
		$(WORK_HOME)/reports/asap7/dmc_capture/$(CAPTURE_VARIANT)/synth_stat.txt

capture-floorplan:
	$(CAPTURE_FLOW) floorplan

# Global placement, with the pins placed at the floorplan
capture-place:
	$(CAPTURE_FLOW) $(CAPTURE_RESULTS)/3_3_place_gp.odb

# Floorplan and scan targets of the placed partition
capture-check: capture-place
	CHECK_ODB=$(CAPTURE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=$(CAPTURE_CONFIG) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) scripts/check_floorplan.tcl
	SCAN_ODB=$(CAPTURE_RESULTS)/3_3_place_gp.odb SCAN_CHAINS=8 $(OPENROAD) scripts/scan_chains.tcl

# The check must refuse a mirrored ring macro and signals on M7
capture-check-cases: capture-place
	mkdir -p $(WORK_HOME)/cases
	IN_ODB=$(CAPTURE_RESULTS)/3_3_place_gp.odb OUT_ODB=$(WORK_HOME)/cases/macro_mirrored.odb \
		$(OPENROAD) tests/cases/capture_macro_mirrored.tcl
	! CHECK_ODB=$(WORK_HOME)/cases/macro_mirrored.odb CHECK_CONFIG=$(CAPTURE_CONFIG) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_ODB=$(CAPTURE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=$(CURDIR)/tests/cases/capture_m7.mk \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/check_floorplan.tcl
	SCAN_ODB=$(CAPTURE_RESULTS)/3_3_place_gp.odb SCAN_CUT_ODB=$(WORK_HOME)/cases/chain_cut.odb \
		$(OPENROAD) tests/cases/scan_chain_cut.tcl
	! SCAN_ODB=$(WORK_HOME)/cases/chain_cut.odb SCAN_CHAINS=8 $(OPENROAD) scripts/scan_chains.tcl

# Repair and detailed placement after the global placement
capture-detail: capture-place
	$(CAPTURE_FLOW) place

# Setup at the slow corner after detailed placement, in the functional mode of sign-off
capture-timing: capture-detail
	$(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed_timing.tcl RUN_LOG_NAME_STEM=3_5_timing \
		ODB_FILE=$(CURDIR)/$(CAPTURE_RESULTS)/3_5_place_dp.odb TIMING_SDC=$(CURDIR)/constraints/dmc_capture_func.sdc

capture-clean:
	rm -rf $(WORK_HOME)/*/asap7/dmc_capture/$(CAPTURE_VARIANT)
