# Release 1.1: the first functional ECO (saturating, loadable counters), included by the root Makefile.
# The patches in eco/ are applied to a copy of the sources under build/, and 1.0's own sources,
# scripts and configurations stay as they are, so that the base targets still rebuild 1.0.

ECO_NAME    := eco1
ECO_SOURCES := build/$(ECO_NAME)/src
ECO_PATCHES := eco/counters_rtl.patch eco/counters_model.patch eco/counters_tb.patch

# Patched sources
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		test ! -f $$patch || patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done

# Synthesis of the patched RTL with 1.0's synthesis script and settings
ECO_RTL = $(abspath $(ECO_SOURCES))/rtl
CAPTURE_ECO_RESULTS := $(WORK_HOME)/results/asap7/dmc_capture/$(ECO_NAME)
TOP_ECO_RESULTS      = $(TOP_WORK_HOME)/results/asap7/dmc_top/$(ECO_NAME)

CAPTURE_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CAPTURE_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_NAME) \
	NUM_CORES=$(NUM_CORES) CAND_DEPTH=$(CAND_DEPTH) DONT_USE_CELLS="$(DONT_USE)" \
	MAKE_TRACKS=$(CURDIR)/flow/dmc_top/make_tracks.tcl \
	VERILOG_FILES="$(sort $(wildcard $(ECO_RTL)/*.sv))"

TOP_ECO_SOURCES = $(filter-out $(CAPTURE_SOURCE_NAMES:%=$(ECO_RTL)/%.sv),$(sort $(wildcard $(ECO_RTL)/*.sv)))
CAPTURE_SOURCE_NAMES = dmc_capture dmc_capture_arbiter dmc_capture_source dmc_capture_regs dmc_cand_queue \
	dmc_crc32 dmc_ring dmc_sram_256x128 dmc_sram_256x64

# The top is synthesized against 1.0's partition views: synthesis reads only the partition's pins.
TOP_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK_HOME) FLOW_VARIANT=$(ECO_NAME) \
	NUM_CORES=$(TOP_NUM_CORES) CAPTURE_VIEWS=$(abspath $(CAPTURE_RESULTS)) DONT_USE_CELLS="$(DONT_USE)" \
	MAKE_TRACKS=$(CURDIR)/flow/dmc_top/make_tracks.tcl \
	VERILOG_FILES="$(TOP_ECO_SOURCES)"

.PHONY: capture-eco-synth top-eco-synth
capture-eco-synth:
	test -d $(ECO_RTL)
	$(CAPTURE_ECO_FLOW) $(CAPTURE_ECO_RESULTS)/1_2_yosys.v

top-eco-synth:
	test -d $(ECO_RTL)
	$(TOP_ECO_FLOW) $(TOP_ECO_RESULTS)/1_2_yosys.v

# Layout stages of the ECO on both levels
-include eco/eco_layout.mk

# 1.0 rebuilt: the DEF and netlist of both levels and the partition's LEF have the checksums of 1.0's
# release run (eighth routed run, commit 96c8929), in eco/base_1.0.md5.
.PHONY: base-checksums
base-checksums:
	md5sum -c eco/base_1.0.md5

# Sign-off of release 1.1. 1.0 is rebuilt to GDS first. The partition's ECO and its sign-off run beside
# the top's 1.0 build, on 4 threads against the top's 8, and the top's ECO follows both. 1.0's own
# sign-off runs stay with make signoff-base: the checksums show that its layouts are the released ones.
ECO_THREADS ?= 4
ECO_LOGS := build/logs/$(ECO_NAME)

ECO_SCRIPT_VARS = CAPTURE_RESULTS=$(CAPTURE_ECO_RESULTS) TOP_VARIANT=$(ECO_NAME) \
	CAPTURE_VIEWS=$(abspath $(CAPTURE_ECO_RESULTS)) FLAT_OUT=$(WORK_HOME)/flat_$(ECO_NAME) \
	SCAN_SHIFT_WORK=$(WORK_HOME)/scan_shift_$(ECO_NAME) SENSOR_IR_RUN=build/signoff/dmc_top_$(ECO_NAME)/ir \
	FOUR_STATE_RTL=$(ECO_SOURCES)/rtl FOUR_STATE_BUILD=build/fourstate/$(ECO_NAME)

CAPTURE_ECO_STEPS = capture-eco1-signoff capture-eco1-scan-chains capture-eco1-spares capture-eco1-linear-cones \
	linear-cones-cases
ECO_SIGNOFF_STEPS = top-eco1-signoff top-eco1-scan-chains top-eco1-spares spares-cases top-check \
	top-check-cases flat-timing clock-insertion loop-report flat-timing-cases clock-insertion-cases sensor-ir \
	sensor-ir-cases scan-shift scan-shift-cases four-state four-state-cases

# 1.0's checks that read its placed partition, which CI runs too
BASE_CHECK_STEPS = base-checksums capture-check capture-check-cases

.PHONY: signoff signoff-capture-eco1 capture-eco1-signoff top-eco1-signoff
signoff:
	mkdir -p $(ECO_LOGS)
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory capture-views
	@$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.odb > $(ECO_LOGS)/top_base.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory signoff-capture-eco1 > $(ECO_LOGS)/capture_eco1.log 2>&1; capture=$$?; \
	wait $$top; status=$$?; \
	tail -n 5 $(ECO_LOGS)/top_base.log $(ECO_LOGS)/capture_eco1.log; \
	test $$status -eq 0 || { echo "make signoff: the top's 1.0 build failed"; exit 1; }; \
	test $$capture -eq 0 || echo "make signoff: the partition's ECO steps failed"; \
	test -f $(CAPTURE_ECO_RESULTS)/dmc_capture_fast.lib || { echo "make signoff: no ECO'd partition views"; exit 1; }; \
	$(MAKE) --no-print-directory top-eco1 || { echo "make signoff: the top's ECO failed"; exit 1; }; \
	failed=""; test $$capture -eq 0 || failed=" signoff-capture-eco1"; \
	for step in $(ECO_SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step $(ECO_SCRIPT_VARS) || failed="$$failed $$step"; \
	done; \
	for step in $(BASE_CHECK_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The partition's branch: ECO, views, sign-off and its own checks; every step runs
signoff-capture-eco1:
	$(MAKE) --no-print-directory capture-eco1 NUM_CORES=$(ECO_THREADS)
	$(MAKE) --no-print-directory capture-eco1-views NUM_CORES=$(ECO_THREADS)
	@failed=""; for step in $(CAPTURE_ECO_STEPS); do \
		$(MAKE) --no-print-directory $$step $(ECO_SCRIPT_VARS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-capture-eco1: failed:$$failed"; exit 1; fi

capture-eco1-signoff:
	signoff run signoff/dmc_capture_eco1.toml -j $(ECO_THREADS) --out build/signoff/dmc_capture_eco1 $(SIGNOFF_FLAGS)

top-eco1-signoff:
	signoff run signoff/dmc_top_eco1.toml -j 8 --out build/signoff/dmc_top_eco1 $(SIGNOFF_FLAGS)

# Scan chains of the ECO'd databases: the new registers are on chains of their own domain
.PHONY: capture-eco1-scan-chains top-eco1-scan-chains
capture-eco1-scan-chains:
	SCAN_ODB=$(CAPTURE_ECO_RESULTS)/6_final.odb SCAN_CHAINS=8 $(OPENROAD) scripts/scan_chains.tcl

top-eco1-scan-chains:
	SCAN_ODB=$(TOP_ECO_RESULTS)/6_final.odb SCAN_CHAINS=36 $(OPENROAD) scripts/scan_chains.tcl

# Spare groups of the ECO'd databases, and the check's bad cases: a group removed, a spare on a chain.
# The check reads the ECO'd layouts, so continuous integration does not run it.
.PHONY: capture-eco1-spares top-eco1-spares spares-cases
capture-eco1-spares:
	SPARE_ODB=$(CAPTURE_ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/check_spares.tcl

top-eco1-spares:
	SPARE_ODB=$(TOP_ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/check_spares.tcl

spares-cases:
	mkdir -p $(WORK_HOME)/cases
	for fault in group chain; do \
		SPARE_ODB=$(CAPTURE_ECO_RESULTS)/6_final.odb SPARE_BAD_ODB=$(WORK_HOME)/cases/spares_$$fault.odb \
			SPARE_FAULT=$$fault $(OPENROAD) tests/cases/spares_broken.tcl || exit 1; \
		SPARE_ODB=$(WORK_HOME)/cases/spares_$$fault.odb $(OPENROAD) scripts/check_spares.tcl \
			> $(WORK_HOME)/cases/spares_$$fault.log; test $$? -eq 1 || exit 1; \
	done
	grep -q '^FAIL   groups' $(WORK_HOME)/cases/spares_group.log
	grep -q '^FAIL   chains' $(WORK_HOME)/cases/spares_chain.log

# Exceptions of the [frozen] tables from an ECO's cell lists: the removed cells, the added flops and
# the changed registers, which take the patched netlist's names. Run after a trial of the ECO, and
# commit the configurations before the run that signs them off.
.PHONY: eco1-exceptions
eco1-exceptions:
	python3 eco/eco_frozen.py $(ECO_CAPTURE_WORK)/cells.txt signoff/dmc_capture_eco1.toml \
		--renamed 'u_regs.g_counter[*].u_counter.count[*]*'
	python3 eco/eco_frozen.py $(ECO_TOP_WORK)/cells.txt signoff/dmc_top_eco1.toml \
		--renamed 'u_table.u_registers.counter[*]*'

# Registers whose next state the sign-off command's equivalence check leaves undecided on the ECO'd
# partition: five CRC registers, whose parity trees the patched synthesis built otherwise than 1.0's.
# Their cones are proved equal as sums over GF(2) (eco/check_linear_cones.py); signoff/pending lists the
# check with this as its stand-in. The bad cases change one cell, one leaf and one gate kind.
LINEAR_CONE_REGISTERS = u_crc/partial_high[26] u_crc/partial_high[7] u_crc/partial_low[19] \
	u_crc/partial_low[24] u_crc/partial_low[3]
.PHONY: capture-eco1-linear-cones linear-cones-cases
capture-eco1-linear-cones:
	python3 eco/check_linear_cones.py --reference $(CAPTURE_ECO_RESULTS)/1_2_yosys.v \
		--layout $(CAPTURE_ECO_RESULTS)/6_final.v $(foreach reg,$(LINEAR_CONE_REGISTERS),'$(reg)')

linear-cones-cases:
	python3 eco/check_linear_cones.py --reference tests/cases/linear_cones/reference.v \
		--layout tests/cases/linear_cones/good.v r2 r0
	for case in bad_constant bad_leaf bad_cell; do \
		python3 eco/check_linear_cones.py --reference tests/cases/linear_cones/reference.v \
			--layout tests/cases/linear_cones/$$case.v r2 r0; test $$? -eq 1 || exit 1; \
	done

# Picture of the ECO'd partition for the README and the ECO's record (eco/eco_image.tcl): its added
# cells and spares highlighted on the final database
.PHONY: eco1-images
eco1-images:
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(CAPTURE_ECO_RESULTS)/6_final.odb IMAGE_FILE=doc/images/dmc_capture_eco1.png \
		IMAGE_WIDTH=420 ECO_CELLS="$(wildcard $(ECO_CAPTURE_WORK)/cells.txt $(ECO_CAPTURE_WORK)/post_changes*.txt)" \
		openroad -gui -no_init eco/eco_image.tcl
