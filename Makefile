# DOLORES-DMC build

# The default target builds both levels to GDS and collects their hand-off views.
.PHONY: all
all: handoff

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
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

# The platform overwrites MAKE_TRACKS too. Both levels share one track grid, so that the partition's pins
# stay on the top's tracks in every orientation.
CAPTURE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CAPTURE_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(CAPTURE_VARIANT) \
	NUM_CORES=$(NUM_CORES) CAND_DEPTH=$(CAND_DEPTH) DONT_USE_CELLS="$(DONT_USE)" \
	MAKE_TRACKS=$(CURDIR)/flow/dmc_top/make_tracks.tcl

.PHONY: capture-synth capture-floorplan capture-place capture-detail capture-check capture-check-cases capture-timing \
	capture-views capture-views-placed capture-clean capture-cts capture-route capture-final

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

# The check must refuse a mirrored ring macro, signals on M7 and an outline sized by utilization
capture-check-cases: capture-place
	mkdir -p $(WORK_HOME)/cases
	IN_ODB=$(CAPTURE_RESULTS)/3_3_place_gp.odb OUT_ODB=$(WORK_HOME)/cases/macro_mirrored.odb \
		$(OPENROAD) tests/cases/capture_macro_mirrored.tcl
	! CHECK_ODB=$(WORK_HOME)/cases/macro_mirrored.odb CHECK_CONFIG=$(CAPTURE_CONFIG) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_ODB=$(CAPTURE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=$(CURDIR)/tests/cases/capture_m7.mk \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_ODB=$(CAPTURE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=$(CURDIR)/tests/cases/capture_outline.mk \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/check_floorplan.tcl
	SCAN_ODB=$(CAPTURE_RESULTS)/3_3_place_gp.odb SCAN_CUT_ODB=$(WORK_HOME)/cases/chain_cut.odb \
		$(OPENROAD) tests/cases/scan_chain_cut.tcl
	! SCAN_ODB=$(WORK_HOME)/cases/chain_cut.odb SCAN_CHAINS=8 $(OPENROAD) scripts/scan_chains.tcl

# Repair and detailed placement after the global placement
capture-detail: capture-place
	$(CAPTURE_FLOW) place

# Clock tree, routing, fill and GDS
capture-cts: capture-detail
	$(CAPTURE_FLOW) cts

capture-route: capture-cts
	$(CAPTURE_FLOW) route

# ECO on the routed database (flow/scripts/eco_repair.tcl): the last slew, hold and setup misses, with
# the routed parasitics. It writes the filled database again, and the flow's final report, netlist,
# SPEF and GDS follow from it.
define eco_stage
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_ODB=$(abspath $(2))/6_1_fill.odb DMC_FLOW_SCRIPTS=$(CURDIR)/flow/scripts DMC_ECO_REROUTE_ALL=1
	$(1) do-6_report do-gds
endef

# After the partition's ECO, register clock pins that the tree left on an upper-level net beside a
# nearby leaf are moved to that leaf (flow/scripts/eco_clock_pins.tcl), which reroutes only those nets.
define clock_pins_stage
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_pins.tcl RUN_LOG_NAME_STEM=6_eco_clock_pins \
		ECO_ODB=$(abspath $(2))/6_1_fill.odb
	$(1) do-6_report
endef

# After the partition's ECO and clock-pin stage, the last hold misses are mended by threshold swaps alone, which move no
# cell and no wire (flow/scripts/eco_hold_vt.tcl); a slow session then checks setup.
define hold_vt_stage
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_vt.tcl RUN_LOG_NAME_STEM=6_eco_hold DMC_HOLD_CORNER=fast \
		DMC_HOLD_ODB=$(abspath $(2))/6_final.odb ECO_ODB=$(abspath $(2))/6_1_fill.odb
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_vt.tcl RUN_LOG_NAME_STEM=6_eco_hold_check DMC_HOLD_CORNER=slow \
		DMC_HOLD_CHECK_ONLY=1 ECO_ODB=$(abspath $(2))/6_1_fill.odb
	$(1) do-6_report do-gds
endef

capture-final: capture-route
	$(CAPTURE_FLOW) finish
	$(call eco_stage,$(CAPTURE_FLOW),$(CAPTURE_RESULTS))
	$(call clock_pins_stage,$(CAPTURE_FLOW),$(CAPTURE_RESULTS))
	$(call hold_vt_stage,$(CAPTURE_FLOW),$(CAPTURE_RESULTS))

# The clock-pin stage alone, on the partition's final database as it stands
.PHONY: capture-eco-clock-pins clock-pins-cases
capture-eco-clock-pins:
	$(call clock_pins_stage,$(CAPTURE_FLOW),$(CAPTURE_RESULTS))

# Bad case of the clock-pin stage: the final database has no pin left to move, so a run that expects
# one must stop before it routes and write nothing.
clock-pins-cases: $(CAPTURE_RESULTS)/6_final.odb
	mkdir -p $(HOLD_CASES)
	! $(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_pins.tcl RUN_LOG_NAME_STEM=6_eco_clock_pins_case \
		ECO_ODB=$(HOLD_CASES)/clock_pins.odb DMC_CLOCK_PINS_EXPECT=1 > $(HOLD_CASES)/clock_pins.log 2>&1
	grep "FLW-0976" $(HOLD_CASES)/clock_pins.log
	test ! -f $(HOLD_CASES)/clock_pins.odb

# The hold stage alone, again on the partition's final database as it stands
.PHONY: capture-eco-hold hold-vt-cases
capture-eco-hold:
	$(call hold_vt_stage,$(CAPTURE_FLOW),$(CAPTURE_RESULTS))

# Bad cases of the hold stage on a copy of the partition's final database: a resize that is not a
# threshold swap must stop the fast session, and a setup floor that the database cannot meet must
# stop the slow session's check.
HOLD_CASES = $(abspath $(WORK_HOME))/cases/hold_vt
hold-vt-cases: $(CAPTURE_RESULTS)/6_final.odb
	mkdir -p $(HOLD_CASES)
	! $(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_vt.tcl RUN_LOG_NAME_STEM=6_eco_hold_case_resize \
		DMC_HOLD_CORNER=fast DMC_HOLD_ODB=$(abspath $(CAPTURE_RESULTS))/6_final.odb ECO_ODB=$(HOLD_CASES)/resize.odb \
		DMC_HOLD_CASE_RESIZE="u_ring/u_buffer_gate/u_icg ICGx2_ASAP7_75t_R" > $(HOLD_CASES)/resize.log 2>&1
	grep "FLW-0946" $(HOLD_CASES)/resize.log
	test ! -f $(HOLD_CASES)/resize.odb
	! $(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_vt.tcl RUN_LOG_NAME_STEM=6_eco_hold_case_floor \
		DMC_HOLD_CORNER=slow DMC_HOLD_CHECK_ONLY=1 ECO_ODB=$(abspath $(CAPTURE_RESULTS))/6_final.odb \
		DMC_HOLD_SETUP_FLOOR=1000 > $(HOLD_CASES)/floor.log 2>&1
	grep "FLW-0941" $(HOLD_CASES)/floor.log

# Setup at the slow corner after detailed placement, in the functional mode of sign-off
capture-timing: capture-detail
	$(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed_timing.tcl RUN_LOG_NAME_STEM=3_5_timing \
		ODB_FILE=$(abspath $(CAPTURE_RESULTS))/3_5_place_dp.odb TIMING_SDC=$(CURDIR)/constraints/dmc_capture_func.sdc

# Abstract of the routed partition for the top: LEF, and a Liberty view per corner, each written in a
# session of its own with that corner alone loaded. With several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The functional constraints are read with
# DMC_TIMING_VIEW set, which leaves the clock port undriven, so that no driving cell counts into the arcs.
CAPTURE_VIEW = $(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl \
	ODB_FILE=$(abspath $(CAPTURE_RESULTS))/6_final.odb SPEF_FILE=$(abspath $(CAPTURE_RESULTS))/6_final.spef \
	TIMING_SDC=$(CURDIR)/constraints/dmc_capture_func.sdc VIEW_DIR=$(abspath $(CAPTURE_RESULTS)) DMC_TIMING_VIEW=1

# The views and the top take the partition's final database as it stands: ORFS merges the GDS again
# at every 'finish', which would leave the top beside a GDS that the partition's sign-off run has not
# judged. make capture-final rebuilds the partition itself.
capture-views: $(foreach corner,slow typical fast,$(CAPTURE_RESULTS)/dmc_capture_$(corner).lib)

$(CAPTURE_RESULTS)/6_final.odb:
	$(CAPTURE_FLOW) finish
	$(call eco_stage,$(CAPTURE_FLOW),$(CAPTURE_RESULTS))
	$(call clock_pins_stage,$(CAPTURE_FLOW),$(CAPTURE_RESULTS))
	$(call hold_vt_stage,$(CAPTURE_FLOW),$(CAPTURE_RESULTS))

$(CAPTURE_RESULTS)/dmc_capture_slow.lib $(CAPTURE_RESULTS)/dmc_capture.lef &: $(CAPTURE_RESULTS)/6_final.odb
	$(CAPTURE_VIEW) VIEW_CORNER=slow RUN_LOG_NAME_STEM=6_views_slow

$(CAPTURE_RESULTS)/dmc_capture_%.lib: $(CAPTURE_RESULTS)/6_final.odb
	$(CAPTURE_VIEW) VIEW_CORNER=$* RUN_LOG_NAME_STEM=6_views_$*

# Views of the placed partition with ideal clocks, so that continuous integration can synthesize and
# check the top without routing the partition
CAPTURE_PLACED_VIEWS = $(abspath $(CAPTURE_RESULTS))/placed

capture-views-placed: capture-detail
	mkdir -p $(CAPTURE_PLACED_VIEWS)
	for corner in slow typical fast; do \
		$(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl \
			ODB_FILE=$(abspath $(CAPTURE_RESULTS))/3_5_place_dp.odb SPEF_FILE= DMC_VIEW_IDEAL=1 \
			TIMING_SDC=$(CURDIR)/constraints/dmc_capture_func.sdc VIEW_DIR=$(CAPTURE_PLACED_VIEWS) \
			DMC_TIMING_VIEW=1 VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=3_5_views_$$corner || exit 1; \
	done

capture-clean:
	rm -rf $(WORK_HOME)/*/asap7/dmc_capture/$(CAPTURE_VARIANT)

# The join of the views' slew parts: two parts that agree give tables and pin limits; a part whose pin
# differs in anything but its constraint values is refused.
VIEW_CASES = tests/cases/liberty_slew_tables
.PHONY: view-cases
view-cases:
	mkdir -p $(WORK_HOME)/cases
	python3 flow/scripts/liberty_slew_tables.py --out $(WORK_HOME)/cases/slew_tables.lib --max-transition 40 \
		10=$(VIEW_CASES)/view_10.lib 40=$(VIEW_CASES)/view_40.lib
	grep -q 'values("-20.00000, -5.00000")' $(WORK_HOME)/cases/slew_tables.lib
	grep -c 'max_transition : 40.00000;' $(WORK_HOME)/cases/slew_tables.lib | grep -qx 2
	! python3 flow/scripts/liberty_slew_tables.py --out $(WORK_HOME)/cases/slew_tables_bad.lib --max-transition 40 \
		10=$(VIEW_CASES)/view_10.lib 40=$(VIEW_CASES)/view_40_other_pin.lib 2> $(WORK_HOME)/cases/slew_tables_bad.log
	cat $(WORK_HOME)/cases/slew_tables_bad.log
	grep -q "differs in 40=" $(WORK_HOME)/cases/slew_tables_bad.log

# Continuous integration: the benches of both levels with mutants and coverage, the partition through
# placement with its checks and bad cases, and the constraints of both levels before routing. The top is synthesized for its early run, which times the
# paths into the partitions by the views of this build.
CI_OUT ?= build/ci
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

# Scan shift through every chain of the final netlists; the partitions stand as stubs at the top, whose
# own chains are checked in the partition's run. The cases cut one chain and invert another.
SCAN_SHIFT_CAPTURE ?= $(CAPTURE_RESULTS)/6_final.v
SCAN_SHIFT_TOP ?= $(TOP_RESULTS)/6_final.v
SCAN_SHIFT_WORK ?= $(WORK_HOME)/scan_shift
SCAN_SHIFT = python3 scripts/scan_shift.py
SCAN_SHIFT_CAPTURE_RUN = $(SCAN_SHIFT) --clock core_clk --chains 8

.PHONY: scan-shift scan-shift-cases
scan-shift:
	$(SCAN_SHIFT_CAPTURE_RUN) --netlist $(SCAN_SHIFT_CAPTURE) --work $(SCAN_SHIFT_WORK)/dmc_capture
	$(SCAN_SHIFT) --netlist $(SCAN_SHIFT_TOP) --clock scan_clk --set scan_mode=1 --set core_clk=0 --chains 36 \
		--lef $(CAPTURE_VIEWS)/dmc_capture.lef --work $(SCAN_SHIFT_WORK)/dmc_top

scan-shift-cases:
	mkdir -p $(SCAN_SHIFT_WORK)/cases
	python3 tests/cases/scan_shift_break.py cut $(SCAN_SHIFT_CAPTURE) $(SCAN_SHIFT_WORK)/cases/cut.v
	$(SCAN_SHIFT_CAPTURE_RUN) --netlist $(SCAN_SHIFT_WORK)/cases/cut.v --work $(SCAN_SHIFT_WORK)/cases/cut \
		> $(SCAN_SHIFT_WORK)/cases/cut.log; status=$$?; cat $(SCAN_SHIFT_WORK)/cases/cut.log; \
		test $$status -eq 1 && grep -q "FAIL no response" $(SCAN_SHIFT_WORK)/cases/cut.log
	python3 tests/cases/scan_shift_break.py invert $(SCAN_SHIFT_CAPTURE) $(SCAN_SHIFT_WORK)/cases/invert.v --chain 5
	$(SCAN_SHIFT_CAPTURE_RUN) --netlist $(SCAN_SHIFT_WORK)/cases/invert.v --work $(SCAN_SHIFT_WORK)/cases/invert \
		> $(SCAN_SHIFT_WORK)/cases/invert.log; status=$$?; cat $(SCAN_SHIFT_WORK)/cases/invert.log; \
		test $$status -eq 1 && grep -q "FAIL inversion" $(SCAN_SHIFT_WORK)/cases/invert.log

# Flat timing and clock insertion across both levels in sta, from the final netlists and SPEF of
# both levels, one corner and mode a session; the cases delay one partition's clock or cap the slew.
FLAT_OUT ?= $(WORK_HOME)/flat
# A case that reads another top netlist gives FLAT_TOP_NETLIST after FLAT_STA_ENV: in a command's prefix
# the last assignment of a name wins, so one given before FLAT_STA would be overridden.
FLAT_STA_ENV = FLOW_HOME=$(FLOW_HOME) \
	FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	FLAT_CAPTURE_NETLIST=$(CAPTURE_RESULTS)/6_final.v FLAT_CAPTURE_SPEF=$(CAPTURE_RESULTS)/6_final.spef
FLAT_STA = $(FLAT_STA_ENV) FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v sta -no_init -no_splash -exit

.PHONY: flat-timing flat-timing-cases clock-insertion clock-insertion-cases loop-report loop-report-cases
flat-timing:
	status=0; for corner in ss ff; do for mode in func shift; do \
		FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(FLAT_OUT)/timing $(FLAT_STA) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# The write-back loop and the sensor's interface, path by path, at SS and FF
loop-report:
	status=0; for corner in ss ff; do \
		FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT_OUT)/loop $(FLAT_STA) scripts/loop_report.tcl || status=1; \
	done; exit $$status

clock-insertion:
	status=0; for corner in ss ff tt; do \
		FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT_OUT)/clock $(FLAT_STA) scripts/clock_insertion.tcl || status=1; \
	done; exit $$status

flat-timing-cases:
	mkdir -p $(FLAT_OUT)/cases
	FLAT_CORNER=ff FLAT_SDC=tests/cases/flat_timing_late_partition.sdc FLAT_REPORTS=$(FLAT_OUT)/cases \
		$(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/cases/flat_timing_late_partition.log; \
		test $$? -ne 0 && grep -E "hold +u_capture1 +-[0-9.]+ +u_capture1/" $(FLAT_OUT)/cases/flat_timing_late_partition.log

# With the clocks' uncertainty raised, the loop must fail setup at SS and the sensor's inputs hold at FF.
loop-report-cases:
	mkdir -p $(FLAT_OUT)/cases
	for corner in ss ff; do \
		FLAT_CORNER=$$corner FLAT_SDC=tests/cases/loop_report_tight_clocks.sdc FLAT_REPORTS=$(FLAT_OUT)/cases \
			$(FLAT_STA) scripts/loop_report.tcl > $(FLAT_OUT)/cases/loop_report_tight_clocks_$$corner.log; \
		status=$$?; cat $(FLAT_OUT)/cases/loop_report_tight_clocks_$$corner.log; \
		test $$status -ne 0 || exit 1; \
	done
	grep -E "loop report func ss: FAIL .*setup bank read data to bank inputs -[0-9.]+ ps" \
		$(FLAT_OUT)/cases/loop_report_tight_clocks_ss.log
	grep -E "loop report func ff: FAIL .*hold sensor inputs -[0-9.]+ ps" $(FLAT_OUT)/cases/loop_report_tight_clocks_ff.log

# The ports and the sensor's clock while the unit reset is held (constraints/dmc_top_reset.sdc), at SS and
# FF. The case is the final top netlist with the receivers' phase and the sensor's gate held open.
.PHONY: reset-timing reset-timing-cases
reset-timing:
	status=0; for corner in ss ff; do \
		FLAT_CORNER=$$corner FLAT_MODE=reset FLAT_REPORTS=$(FLAT_OUT)/reset $(FLAT_STA) scripts/reset_timing.tcl || status=1; \
	done; exit $$status

reset-timing-cases:
	mkdir -p $(FLAT_OUT)/cases
	python3 tests/cases/reset_timing_open.py $(TOP_RESULTS)/6_final.v $(FLAT_OUT)/cases/reset_open.v
	FLAT_CORNER=ss FLAT_MODE=reset FLAT_REPORTS=$(FLAT_OUT)/cases $(FLAT_STA_ENV) \
		FLAT_TOP_NETLIST=$(FLAT_OUT)/cases/reset_open.v sta -no_init -no_splash -exit scripts/reset_timing.tcl \
		> $(FLAT_OUT)/cases/reset_open.log; status=$$?; \
		cat $(FLAT_OUT)/cases/reset_open.log; \
		test $$status -eq 1 && grep -q "sensor clock at a period of 941 ps" $(FLAT_OUT)/cases/reset_open.log \
			&& grep -E -q "ports setup -[0-9.]+ ps" $(FLAT_OUT)/cases/reset_open.log

clock-insertion-cases:
	mkdir -p $(FLAT_OUT)/cases
	FLAT_CORNER=ss FLAT_SDC=tests/cases/clock_insertion_late_partition.sdc FLAT_REPORTS=$(FLAT_OUT)/cases \
		$(FLAT_STA) scripts/clock_insertion.tcl > $(FLAT_OUT)/cases/clock_insertion_late_partition.log; \
		test $$? -ne 0 && grep -E "core_clk skew .* latest u_capture2/" $(FLAT_OUT)/cases/clock_insertion_late_partition.log
	FLAT_CORNER=ss FLAT_SDC=tests/cases/clock_insertion_slew_limit.sdc FLAT_REPORTS=$(FLAT_OUT)/cases \
		$(FLAT_STA) scripts/clock_insertion.tcl > $(FLAT_OUT)/cases/clock_insertion_slew_limit.log; \
		test $$? -ne 0 && grep "over the SDC's 20 ps slew limit" $(FLAT_OUT)/cases/clock_insertion_slew_limit.log

# Static drop at the sensor's pins from the top's sign-off ir run, and a case over the limit
SENSOR_IR_RUN ?= build/signoff/dmc_top/ir

.PHONY: sensor-ir sensor-ir-cases
sensor-ir:
	python3 scripts/sensor_ir.py $(SENSOR_IR_RUN) --instance u_sensor --limit 1.5

sensor-ir-cases:
	! python3 scripts/sensor_ir.py tests/cases/sensor_ir_high --instance u_sensor --limit 1.5

# SLVT share of both levels' final databases and of the whole unit. The cases are the partition with
# every cell swapped to SLVT, and a database that is missing.
.PHONY: vt-share vt-share-cases
vt-share:
	VT_CAPTURE_ODB=$(CAPTURE_RESULTS)/6_final.odb VT_TOP_ODB=$(TOP_RESULTS)/6_final.odb $(OPENROAD) scripts/vt_share.tcl

vt-share-cases:
	mkdir -p $(WORK_HOME)/cases
	IN_ODB=$(CAPTURE_RESULTS)/6_final.odb OUT_ODB=$(WORK_HOME)/cases/capture_slvt.odb \
		$(OPENROAD) tests/cases/vt_share_slvt.tcl
	VT_CAPTURE_ODB=$(WORK_HOME)/cases/capture_slvt.odb VT_TOP_ODB=$(TOP_RESULTS)/6_final.odb \
		$(OPENROAD) scripts/vt_share.tcl > $(WORK_HOME)/cases/vt_share_slvt.log; status=$$?; \
		cat $(WORK_HOME)/cases/vt_share_slvt.log; \
		test $$status -eq 1 && grep -q "^FAIL   dmc_capture" $(WORK_HOME)/cases/vt_share_slvt.log \
			&& grep -q "^FAIL   unit" $(WORK_HOME)/cases/vt_share_slvt.log
	VT_CAPTURE_ODB=$(WORK_HOME)/cases/no_such.odb VT_TOP_ODB=$(TOP_RESULTS)/6_final.odb \
		$(OPENROAD) scripts/vt_share.tcl > $(WORK_HOME)/cases/vt_share_missing.log; status=$$?; \
		cat $(WORK_HOME)/cases/vt_share_missing.log; \
		test $$status -eq 1 && grep -q "^FAIL   setup .*is missing" $(WORK_HOME)/cases/vt_share_missing.log

# Four-state simulation from power-up, and the cases that it must refuse
.PHONY: four-state four-state-cases
four-state:
	FLOW_HOME=$(FLOW_HOME) scripts/four_state.sh

four-state-cases:
	FLOW_HOME=$(FLOW_HOME) tests/cases/four_state_reset_removed.sh

# The sign-off runs of CI, two at a time
.PHONY: ci-bench ci-top-coverage ci-capture-coverage
ci-bench:
	signoff run signoff/dmc_capture.toml --only lock,design,bench -j 4 --out $(CI_OUT)/capture-bench
	signoff run signoff/dmc_top.toml --only lock,design,bench -j 4 --out $(CI_OUT)/top-bench

ci-top-coverage:
	signoff run signoff/dmc_top.toml --only coverage -j 4 --out $(CI_OUT)/top-coverage

ci-capture-coverage:
	signoff run signoff/dmc_capture.toml --only coverage -j 4 --out $(CI_OUT)/capture-coverage

.PHONY: ci
ci:
	$(MAKE) --no-print-directory ci-bench
	signoff run signoff/dmc_top.toml --only mutants -j 8 --out $(CI_OUT)/top-mutants
	signoff run signoff/dmc_capture.toml --only mutants -j 8 --out $(CI_OUT)/capture-mutants
	$(MAKE) --no-print-directory -j 2 ci-top-coverage ci-capture-coverage
	$(MAKE) --no-print-directory four-state four-state-cases view-cases
	$(MAKE) --no-print-directory capture-check capture-check-cases capture-timing
	signoff run signoff/dmc_capture.toml --early $(CAPTURE_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/capture-early
	$(MAKE) --no-print-directory capture-views-placed
	$(MAKE) --no-print-directory top-synth CAPTURE_VIEWS=$(CAPTURE_PLACED_VIEWS)
	signoff run signoff/dmc_top.toml --early $(TOP_SYNTH_NETLIST) -D capture_views=$(CAPTURE_RESULTS)/placed \
		--out $(CI_OUT)/top-early

include flow/dmc_top/top.mk

# Hand-off to chip integration: the views of both levels, the top's routed database, the partition
# budgets and the sensor's views, from each level's final database as it stands
HANDOFF ?= build/handoff
HANDOFF_BUDGETS = $(HANDOFF)/budgets
HANDOFF_SENSOR = $(HANDOFF)/thermal_sensor

.PHONY: handoff handoff-views partition-budgets handoff-check handoff-check-cases
handoff: capture-views top-views-out
	$(MAKE) --no-print-directory handoff-views partition-budgets handoff-check

# ASAP7 has one set of extraction rules, so the flow's own extraction serves every corner, and it is
# handed off once under each corner's name. The flow's timing views all name their library after the
# design, which clashes when a tool loads two corners at once, so the copies take the corner's name too.
handoff-views:
	for entry in dmc_capture:$(CAPTURE_RESULTS) dmc_top:$(TOP_RESULTS); do \
		level=$${entry%%:*}; \
		results=$${entry#*:}; \
		rm -rf $(HANDOFF)/$$level; \
		mkdir -p $(HANDOFF)/$$level; \
		cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
		cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
		for corner in slow typical fast; do \
			cp $$results/6_final.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
			sed "1s/^library ($$level)/library ($${level}_$$corner)/" $$results/$${level}_$$corner.lib \
				> $(HANDOFF)/$$level/$${level}_$$corner.lib; \
			cp $$results/$${level}_$${corner}_latency.txt $(HANDOFF)/$$level/; \
		done; \
		cp $$results/$$level.lef $(HANDOFF)/$$level/; \
		cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done
	cp $(TOP_RESULTS)/6_final.odb $(HANDOFF)/dmc_top/dmc_top.odb
	HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_DEF=$(HANDOFF)/dmc_top/dmc_top.def $(OPENROAD) scripts/handoff_def.tcl
	rm -rf $(HANDOFF_SENSOR)
	mkdir -p $(HANDOFF_SENSOR)
	cp views/thermal_sensor.lef views/thermal_sensor_ss.lib views/thermal_sensor_tt.lib views/thermal_sensor_ff.lib \
		views/thermal_sensor.v tb/thermal_sensor_stimulus_pkg.sv views/thermal_sensor.rst $(HANDOFF_SENSOR)/

# One SDC per partition instance from the routed top at SS, compared port by port with the flat run
partition-budgets:
	rm -rf $(HANDOFF_BUDGETS)
	mkdir -p $(HANDOFF_BUDGETS)
	FLAT_CORNER=ss FLAT_MODE=func FLAT_REPORTS=$(HANDOFF_BUDGETS) $(FLAT_STA) scripts/partition_port_slack.tcl
	FLOW_HOME=$(FLOW_HOME) BUDGET_TOP_NETLIST=$(TOP_RESULTS)/6_final.v BUDGET_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
		BUDGET_CAPTURE_VIEWS=$(CAPTURE_VIEWS) BUDGET_FLAT_SLACK=$(HANDOFF_BUDGETS)/port_slack_func_ss.tsv \
		BUDGET_OUT=$(HANDOFF_BUDGETS) sta -no_init -no_splash -exit scripts/partition_budgets.tcl

# Every view opened once in fresh sessions of the tools that chip integration uses, and a package
# with a truncated Liberty view that the check must refuse
handoff-check:
	FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(NUM_CORES) scripts/handoff_check.sh $(HANDOFF)

handoff-check-cases:
	FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(NUM_CORES) HANDOFF_CASES=$(HANDOFF)-cases \
		tests/cases/handoff_truncated_liberty.sh $(HANDOFF)

# Pictures of both routed levels for the README
.PHONY: images
images:
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(CAPTURE_RESULTS)/6_final.odb IMAGE_FILE=doc/images/dmc_capture_routed.png \
		IMAGE_WIDTH=420 openroad -gui -no_init flow/scripts/routed_image.tcl
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(TOP_RESULTS)/6_final.odb IMAGE_FILE=doc/images/dmc_top_routed.png \
		IMAGE_WIDTH=600 openroad -gui -no_init flow/scripts/routed_image.tcl

# Sign-off of both levels from an empty build, then the project's own checks. Every step runs, and the
# target fails at the end if any of them failed.
SIGNOFF_STEPS = capture-signoff top-signoff top-check top-check-cases vt-share vt-share-cases flat-timing \
	clock-insertion loop-report loop-report-cases reset-timing reset-timing-cases flat-timing-cases \
	clock-insertion-cases sensor-ir sensor-ir-cases scan-shift scan-shift-cases four-state four-state-cases \
	capture-check capture-check-cases hold-vt-cases clock-pins-cases vt-clock-slew-cases

.PHONY: signoff capture-signoff top-signoff
signoff: capture-views $(TOP_RESULTS)/6_final.odb
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run (from an empty build).
SIGNOFF_FLAGS ?=
capture-signoff: $(CAPTURE_RESULTS)/6_final.odb
	signoff run signoff/dmc_capture.toml -j 8 --out build/signoff/dmc_capture $(SIGNOFF_FLAGS)

top-signoff: $(TOP_RESULTS)/6_final.odb
	signoff run signoff/dmc_top.toml -j 8 --out build/signoff/dmc_top $(SIGNOFF_FLAGS)
