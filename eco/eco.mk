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
