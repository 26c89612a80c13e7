# Release 1.1 on the routed databases of both levels, included by eco/eco.mk
# Each level takes 1.0's final database as it stands (ECO_CAPTURE_BASE, ECO_TOP_BASE), and each stage
# starts from the database that the one before it saved under ECO_LAYOUT_WORK.

ECO_LAYOUT_WORK ?= build/$(ECO_NAME)/layout
# Detailed-route passes of the ladder's first step (the router counts from 0). The partition's route
# fell to 4 markers in its twelfth pass (fifth try), so step 1 gets sixteen before its rounds.
ECO_STEP1_PASSES ?= 15
# Share of a 5 um bin's row area that new cells may fill (eco/eco_apply.tcl, Placement). At the
# partition, 70% left 5,973 of global-route overflow and 60% left 744, against 10,691 unspread.
ECO_CAPTURE_DENSITY ?= 0.6
# At the top, 60% left the new cells in one 40 um window of the centre column, where the detailed route
# stalled (fifth try); 45% with a free site beside each new cell spread them along the column, and the
# route converged (11,778, 1,395, 1,001 and 36 violations after four passes).
ECO_TOP_DENSITY ?= 0.45
# Sweeps that place the new cones together before they are spread (eco/eco_apply.tcl). On the
# partition, ten sweeps cut the new nets' half-perimeter by 23%, step 1 routed clean in 5 passes (31.9
# min, against 8 and 40.5 min), and its database missed setup by 254.3 ps at SS on the sign-off's
# extraction, against 664.5 ps without them (runs/eco1_layout.rst, eighth try). No repair round has been
# run after them yet.
ECO_PLACE_SWEEPS ?= 10
ECO_CAPTURE_BASE ?= $(WORK_HOME)/results/asap7/dmc_capture/base
ECO_TOP_BASE ?= $(TOP_WORK_HOME)/results/asap7/dmc_top/base
ECO_CAPTURE_WORK = $(abspath $(ECO_LAYOUT_WORK))/dmc_capture
ECO_TOP_WORK = $(abspath $(ECO_LAYOUT_WORK))/dmc_top
ECO_CAPTURE_VIEWS ?= $(abspath $(CAPTURE_ECO_RESULTS))

# Plan
# The proof reads every Liberty file of the level's slow corner, as the flow lists them.
define eco_plan
	mkdir -p $(3)
	python3 eco/eco_plan.py --base $(2)/1_2_yosys.v --patched $(4)/1_2_yosys.v --final $(2)/6_final.v \
		$$($(1) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' | tr ' ' '\n' | sed '/^$$/d; s/^/--liberty /') \
		$(5) --prefix $(ECO_NAME)_ --work $(3)/plan --plan $(3)/eco_plan.tcl --report $(3)/eco_plan.rpt
endef

# Apply, place, spares, repair and one route step, in one session
# The route ladder: step 1 routes the nets whose pins changed, for two passes of the detailed router.
# When it stops on a pin without access (DRT-1231) or leaves markers, step 2 starts again from 1.0's
# database and adds every net of the cells that the router named and every net that its markers name,
# and is run again while new ones are named (three rounds at most). A whole-level reroute is not a step
# of this ECO.
define eco_step
	$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_step$(4) \
		ECO_START_ODB=$(abspath $(2))/6_final.odb ECO_START_SPEF=$(abspath $(2))/6_final.spef \
		ECO_PLAN=$(3)/eco_plan.tcl ECO_OUT_ODB=$(3)/1_applied.odb ECO_NETS=$(3)/route_nets.txt \
		ECO_CELLS=$(3)/cells.txt ECO_SPARES=$(CURDIR)/eco/eco_spares.tcl DMC_FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
		ECO_ROUTE_STEP=$(4) ECO_ROUTE_OUT=$(3)/2_routed.odb ECO_ROUTE_TABLE=$(3)/route_steps.txt \
		ECO_ROUTE_DRC=$(3)/route_step$(4).drc ECO_ROUTE_NAMED=$(3)/route_named.txt \
		ECO_ROUTE_CELLS=$(3)/route_named.txt ECO_ROUTE_MARKER_NETS=$(3)/route_markers$(5).txt \
		ECO_ROUTE_MARKERS_OUT=$(3)/route_markers$(4).txt ECO_PLACE_SWEEPS=$(ECO_PLACE_SWEEPS) $(6) > $(3)/step$(4).log 2>&1
endef

# Cells that the detailed router named (DRT-1231) in earlier runs of the same plan start the ladder's
# list (eco/dmc_*_route_named.txt): the partition's step 1 stopped on u_regs/line_reason[120]/SE in its
# third pass in two of the five tries (runs/eco1_layout.rst), and the top's on a flop of u_table.
define eco_apply_route
	printf '%-5s %8s %8s  %s\n' step nets minutes result > $(3)/route_steps.txt
	cp $(5) $(3)/route_named.txt
	$(call eco_step,$(1),$(2),$(3),1,0,ECO_ROUTE_PASSES=$(ECO_STEP1_PASSES) $(4)) || $(call eco_step,$(1),$(2),$(3),2,1,$(4)) || \
		$(call eco_step,$(1),$(2),$(3),2b,2,$(4)) || $(call eco_step,$(1),$(2),$(3),2c,2b,$(4))
	cat $(3)/route_steps.txt
endef

# Repair on the routed database (eco/eco_post.tcl), timed on the sign-off command's extraction of it, in
# ECO_POST_ROUNDS rounds, each on the database that the one before wrote. The sign-off configuration reads
# the level's final database, so each round's input stands there while it is extracted; the finish step
# below writes the real one over it.
# ECO_POST_FIRST > 1 goes on from the rounds that an earlier call left. Before each round,
# eco/eco_wire_factor.tcl measures the factor of its wire estimate on the nets that the step before it
# routed, in a session of its own.
ECO_POST_ROUNDS ?= 2
ECO_POST_FIRST ?= 1
# Detailed-route passes of each round's reroute before the rounds on its markers' nets (the router's
# default is 64, at about 2 min each once few markers are left). The seventh try's first round needed
# ten: 8,960, 978, 677, 121, 82, 41, 37, 37, 1 and 0.
ECO_POST_PASSES ?= 15
# Sweeps that move the ECO's cells on failing paths to their nets' centres (eco/eco_post.tcl). Off: on the
# partition's second-round database the moves read -10 ps on estimates and -368 ps once routed, since
# the moved cells' nets detoured and a split buffer's 25 loads spread (runs/eco1_layout.rst).
ECO_RELOCATE_SWEEPS ?= 0
define eco_post
	test $(ECO_POST_FIRST) -gt 1 || cp $(2)/2_routed.odb $(2)/3_post0.odb
	test $(ECO_POST_FIRST) -gt 1 || : > $(2)/post_changes0.txt
	for round in $$(seq $(ECO_POST_FIRST) $(ECO_POST_ROUNDS)); do \
		last=$$((round - 1)); \
		cp $(2)/3_post$$last.odb $(3)/6_final.odb || exit 1; \
		signoff run $(4) --only parasitics -j $(ECO_THREADS) --out $(2)/parasitics$$round > $(2)/parasitics$$round.log 2>&1 || \
			{ tail -5 $(2)/parasitics$$round.log; exit 1; }; \
		rm -f $(3)/6_final.odb; \
		$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco_wire_factor.tcl RUN_LOG_NAME_STEM=6_eco_factor$$round \
			ECO_ROUTED_ODB=$(2)/3_post$$last.odb ECO_PARASITICS=$(2)/parasitics$$round/parasitics \
			ECO_FACTOR_NETS=$$(test $$round -eq 1 && echo $(2)/route_nets.txt || echo $(2)/post_changes$$last.txt) \
			ECO_FACTOR_OUT=$(2)/wire_factor$$round.txt > $(2)/factor$$round.log 2>&1 || { tail -5 $(2)/factor$$round.log; exit 1; }; \
		$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco_post.tcl RUN_LOG_NAME_STEM=6_eco_post$$round \
			ECO_ROUTED_ODB=$(2)/3_post$$last.odb ECO_PARASITICS=$(2)/parasitics$$round/parasitics \
			ECO_CELLS="$(2)/cells.txt $$(seq -f '$(2)/post_changes%g.txt' 0 $$last)" \
			ECO_NETS="$(2)/route_nets.txt $$(seq -f '$(2)/post_changes%g.txt' 0 $$last)" \
			ECO_POST_CHANGES=$(2)/post_changes$$round.txt DMC_FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
			ECO_WIRE_FACTOR_FILE=$(2)/wire_factor$$round.txt ECO_RELOCATE_SWEEPS=$(ECO_RELOCATE_SWEEPS) ECO_ROUTE_STEP=post$$round ECO_ROUTE_OUT=$(2)/3_post$$round.odb ECO_ROUTE_PASSES=$(ECO_POST_PASSES) \
			ECO_ROUTE_TABLE=$(2)/route_steps.txt ECO_ROUTE_DRC=$(2)/route_post$$round.drc \
			ECO_ROUTE_NAMED=$(2)/route_named_post.txt > $(2)/post$$round.log 2>&1 || exit 1; \
	done
	cp $(2)/3_post$(ECO_POST_ROUNDS).odb $(2)/3_repaired.odb
	cat $(2)/route_steps.txt
endef

# The repaired database becomes the flow's filled database of the ECO variant, and the flow's final
# report and GDS steps write its 6_final files next to the patched synthesis.
define eco_finish
	cp $(2)/3_repaired.odb $(3)/6_1_fill.odb
	cp $(4)/6_1_fill.sdc $(3)/6_1_fill.sdc
	cp $(4)/6_final.sdc $(3)/6_final.sdc
	$(1) do-6_report do-gds
endef

.PHONY: capture-eco1 capture-eco1-plan capture-eco1-route capture-eco1-post capture-eco1-finish capture-eco1-views
capture-eco1: capture-eco1-plan capture-eco1-route capture-eco1-post capture-eco1-finish

capture-eco1-plan:
	$(call eco_plan,$(CAPTURE_ECO_FLOW),$(ECO_CAPTURE_BASE),$(ECO_CAPTURE_WORK),$(CAPTURE_ECO_RESULTS),)

capture-eco1-route:
	$(call eco_apply_route,$(CAPTURE_ECO_FLOW),$(ECO_CAPTURE_BASE),$(ECO_CAPTURE_WORK),ECO_DENSITY=$(ECO_CAPTURE_DENSITY),eco/dmc_capture_route_named.txt)

capture-eco1-post:
	$(call eco_post,$(CAPTURE_ECO_FLOW),$(ECO_CAPTURE_WORK),$(CAPTURE_ECO_RESULTS),signoff/dmc_capture_eco1.toml)

capture-eco1-finish:
	$(call eco_finish,$(CAPTURE_ECO_FLOW),$(ECO_CAPTURE_WORK),$(CAPTURE_ECO_RESULTS),$(ECO_CAPTURE_BASE))

# Timing views of the ECO'd partition, one corner a session as for 1.0; its LEF stays 1.0's.
capture-eco1-views:
	for corner in slow typical fast; do \
		$(CAPTURE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl \
			ODB_FILE=$(abspath $(CAPTURE_ECO_RESULTS))/6_final.odb SPEF_FILE=$(abspath $(CAPTURE_ECO_RESULTS))/6_final.spef \
			TIMING_SDC=$(CURDIR)/constraints/dmc_capture_func.sdc VIEW_DIR=$(ECO_CAPTURE_VIEWS) DMC_TIMING_VIEW=1 \
			VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	done
	cmp $(ECO_CAPTURE_BASE)/dmc_capture.lef $(ECO_CAPTURE_VIEWS)/dmc_capture.lef

# Top, against the ECO'd partition's views
TOP_ECO_LAYOUT_FLOW = $(TOP_ECO_FLOW) CAPTURE_VIEWS=$(ECO_CAPTURE_VIEWS)

.PHONY: top-eco1 top-eco1-plan top-eco1-route top-eco1-post top-eco1-finish
top-eco1: top-eco1-plan top-eco1-route top-eco1-post top-eco1-finish

top-eco1-plan:
	$(call eco_plan,$(TOP_ECO_LAYOUT_FLOW),$(ECO_TOP_BASE),$(ECO_TOP_WORK),$(TOP_ECO_RESULTS),)

top-eco1-route:
	$(call eco_apply_route,$(TOP_ECO_LAYOUT_FLOW),$(ECO_TOP_BASE),$(ECO_TOP_WORK),ECO_DENSITY=$(ECO_TOP_DENSITY),eco/dmc_top_route_named.txt)

top-eco1-post:
	$(call eco_post,$(TOP_ECO_LAYOUT_FLOW),$(ECO_TOP_WORK),$(TOP_ECO_RESULTS),signoff/dmc_top_eco1.toml)

top-eco1-finish:
	$(call eco_finish,$(TOP_ECO_LAYOUT_FLOW),$(ECO_TOP_WORK),$(TOP_ECO_RESULTS),$(ECO_TOP_BASE))
