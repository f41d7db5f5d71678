# ============================================================================
# compactor.mk : top level from bank views to GDS
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))stamps.mk

COMPACTOR_CONFIG  := $(CURDIR)/flow/compactor/config.mk
COMPACTOR_WORK    ?= $(CURDIR)/build/compactor
COMPACTOR_VIEWS   := $(COMPACTOR_WORK)/views
COMPACTOR_RESULTS := $(COMPACTOR_WORK)/results/asap7/compactor/base
COMPACTOR_CORES   ?= 4

# Views come from the latest bank stage that exists, the ECO's final
# database last, unless one is named.
# The database is named by its real path, which no rule of the bank's own
# makefile matches, so that this file compares dates and never rebuilds the
# bank. The top's clock tree needs views of a bank with its own tree, since
# before it the bank's clock pin carries every register's clock pin (the
# early taps then arrived 370 ps late).
BANK_STAGES   := 2_5_pins 3_4_detail_place 4_1_cts 5_1_grt 6_final
BANK_DATABASE ?= $(realpath $(lastword $(wildcard $(foreach stage,$(BANK_STAGES), \
                   $(CURDIR)/build/bank/results/asap7/bank/base/$(stage).odb) \
                   $(CURDIR)/build/bank/results/asap7/bank/eco/6_final.odb)))

# The platform assigns DONT_USE_CELLS after the design config, so the list
# goes on the command line. DFFHQx4 has no scan twin.
COMPACTOR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

COMPACTOR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(COMPACTOR_CONFIG) WORK_HOME=$(COMPACTOR_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(COMPACTOR_CORES) DONT_USE_CELLS='$(COMPACTOR_DONT_USE)' \
	COMPACTOR_VIEWS=$(COMPACTOR_VIEWS) BANK_SCRIPTS=$(CURDIR)/flow/scripts \
	BANK_WORK=$(COMPACTOR_WORK)

COMPACTOR_STAGE = $(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(notdir $(basename $@))

COMPACTOR_COMMON := $(call src,flow/scripts/stage.tcl constraints/compactor_func.sdc $(COMPACTOR_CONFIG))

.PHONY: compactor-views compactor-synth compactor-floorplan compactor-place \
        compactor-cts compactor-route compactor-final compactor-eco compactor-early \
        compactor-clean compactor-run

# ----------------------------------------------------------------------------
# Bank views
# ----------------------------------------------------------------------------

compactor-views: $(COMPACTOR_VIEWS)/bank_slow.lib $(COMPACTOR_VIEWS)/bank_fast.lib \
                 $(COMPACTOR_VIEWS)/bank_typical.lib

$(COMPACTOR_VIEWS)/bank_slow.lib $(COMPACTOR_VIEWS)/bank.lef &: $(BANK_DATABASE) $(call src,constraints/bank.sdc flow/compactor/bank_views.tcl)
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/compactor/bank_views.tcl \
	  RUN_LOG_NAME_STEM=bank_views_slow VIEW_CORNER=slow \
	  BANK_DATABASE=$(BANK_DATABASE) BANK_SDC=$(CURDIR)/constraints/bank.sdc

$(COMPACTOR_VIEWS)/bank_fast.lib: $(BANK_DATABASE) $(call src,constraints/bank.sdc flow/compactor/bank_views.tcl \
    scripts/view_min_arcs.py)
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/compactor/bank_views.tcl \
	  RUN_LOG_NAME_STEM=bank_views_fast VIEW_CORNER=fast VIEW_MIN_ARCS=$(CURDIR)/scripts/view_min_arcs.py \
	  BANK_DATABASE=$(BANK_DATABASE) BANK_SDC=$(CURDIR)/constraints/bank.sdc

$(COMPACTOR_VIEWS)/bank_typical.lib: $(BANK_DATABASE) $(call src,constraints/bank.sdc flow/compactor/bank_views.tcl)
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/compactor/bank_views.tcl \
	  RUN_LOG_NAME_STEM=bank_views_typical VIEW_CORNER=typical \
	  BANK_DATABASE=$(BANK_DATABASE) BANK_SDC=$(CURDIR)/constraints/bank.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

compactor-synth: $(COMPACTOR_RESULTS)/1_synth.odb

# The bank's own units (BANK_UNITS, flow/bank.mk) reach the top only
# through its views.
COMPACTOR_SOURCES := $(filter-out $(patsubst %,rtl/%.sv,$(BANK_UNITS)),$(wildcard rtl/*.sv))

$(COMPACTOR_RESULTS)/1_synth.odb: $(call src,$(COMPACTOR_SOURCES) flow/scripts/synth.tcl \
    constraints/compactor_func.sdc $(COMPACTOR_CONFIG)) \
    $(COMPACTOR_VIEWS)/bank_slow.lib $(COMPACTOR_VIEWS)/bank_fast.lib $(COMPACTOR_VIEWS)/bank.lef
	$(COMPACTOR_ORFS) clean_synth
	$(COMPACTOR_ORFS) synth
	cp $(COMPACTOR_RESULTS)/1_2_yosys.v $(COMPACTOR_WORK)/synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

compactor-floorplan: $(COMPACTOR_RESULTS)/2_5_pins.odb

$(COMPACTOR_RESULTS)/2_1_floorplan.odb: $(COMPACTOR_RESULTS)/1_synth.odb $(call src,flow/compactor/floorplan.tcl) $(COMPACTOR_COMMON)
	$(call COMPACTOR_STAGE,flow/compactor/floorplan.tcl)

$(COMPACTOR_RESULTS)/2_2_scan.odb: $(COMPACTOR_RESULTS)/2_1_floorplan.odb $(call src,flow/compactor/scan_replace.tcl)
	$(call COMPACTOR_STAGE,flow/compactor/scan_replace.tcl)

$(COMPACTOR_RESULTS)/2_3_taps.odb: $(COMPACTOR_RESULTS)/2_2_scan.odb $(call src,flow/compactor/taps.tcl)
	$(call COMPACTOR_STAGE,flow/compactor/taps.tcl)

$(COMPACTOR_RESULTS)/2_4_pdn.odb: $(COMPACTOR_RESULTS)/2_3_taps.odb $(call src,flow/compactor/pdn.tcl flow/compactor/pdn_grid.tcl)
	$(call COMPACTOR_STAGE,flow/compactor/pdn.tcl)

$(COMPACTOR_RESULTS)/2_5_pins.odb: $(COMPACTOR_RESULTS)/2_4_pdn.odb $(call src,flow/compactor/pins.tcl)
	$(call COMPACTOR_STAGE,flow/compactor/pins.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

compactor-place: $(COMPACTOR_RESULTS)/3_4_detail_place.odb

$(COMPACTOR_RESULTS)/3_1_global_place.odb: $(COMPACTOR_RESULTS)/2_5_pins.odb $(call src,flow/scripts/global_place.tcl)
	$(call COMPACTOR_STAGE,flow/scripts/global_place.tcl)

$(COMPACTOR_RESULTS)/3_2_scan_stitch.odb: $(COMPACTOR_RESULTS)/3_1_global_place.odb $(call src,flow/compactor/scan_stitch.tcl)
	$(call COMPACTOR_STAGE,flow/compactor/scan_stitch.tcl)

$(COMPACTOR_RESULTS)/3_3_repair.odb: $(COMPACTOR_RESULTS)/3_2_scan_stitch.odb $(call src,flow/scripts/repair.tcl)
	$(call COMPACTOR_STAGE,flow/scripts/repair.tcl)

$(COMPACTOR_RESULTS)/3_4_detail_place.odb: $(COMPACTOR_RESULTS)/3_3_repair.odb $(call src,flow/compactor/detail_place.tcl)
	$(call COMPACTOR_STAGE,flow/compactor/detail_place.tcl)

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

COMPACTOR_TREE_HOOKS  := $(call src,flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl)
COMPACTOR_ROUTE_HOOKS := $(call src,flow/scripts/grt_pre.tcl flow/scripts/sdc_after_tree.tcl flow/compactor/grt_pre.tcl)

compactor-cts: $(COMPACTOR_RESULTS)/4_1_cts.odb
compactor-route: $(COMPACTOR_RESULTS)/5_2_route.odb
compactor-final: $(COMPACTOR_WORK)/final.gds

$(COMPACTOR_RESULTS)/3_place.odb: $(COMPACTOR_RESULTS)/3_4_detail_place.odb
	cp $(COMPACTOR_RESULTS)/3_4_detail_place.odb $(COMPACTOR_RESULTS)/3_place.odb
	cp constraints/compactor_func.sdc $(COMPACTOR_RESULTS)/3_place.sdc

$(COMPACTOR_RESULTS)/4_1_cts.odb: $(COMPACTOR_RESULTS)/3_place.odb $(COMPACTOR_TREE_HOOKS)
	$(COMPACTOR_ORFS) do-4_1_cts do-4_cts

# The top's own hook sources the shared one and routes resistance-aware.
$(COMPACTOR_RESULTS)/5_1_grt.odb: $(COMPACTOR_RESULTS)/4_1_cts.odb $(COMPACTOR_ROUTE_HOOKS)
	$(COMPACTOR_ORFS) do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/compactor/grt_pre.tcl

# The top's detailed route runs in two stages that each write their
# database, since in one it took over six hours at 14 threads and wrote
# nothing until it ended (run top route 04: 132 violations left after ten
# iterations). The first stage is the flow's own detailed route, stopped
# after its iteration COMPACTOR_DRT_FIRST (counted from 0, so 5 runs six
# iterations: 322 violations left in run top route 04, section 8),
# without its antenna repair; its database keeps every wire and its
# report the violations left. The second (flow/compactor/route_finish.tcl)
# takes off the wires of the signal nets that the report names, routes
# them again with every other wire kept, repairs antennas as the flow
# does, and writes the routed database.
COMPACTOR_DRT_FIRST ?= 5
COMPACTOR_REPORTS := $(COMPACTOR_WORK)/reports/asap7/compactor/base

$(COMPACTOR_RESULTS)/5_2_route_a.odb: $(COMPACTOR_RESULTS)/5_1_grt.odb
	rm -f $@ $(COMPACTOR_REPORTS)/5_route_drc_a.rpt
	$(COMPACTOR_ORFS) do-5_2_route DETAILED_ROUTE_END_ITERATION=$(COMPACTOR_DRT_FIRST) \
	  SKIP_ANTENNA_REPAIR_POST_DRT=1
	cp $(COMPACTOR_REPORTS)/5_route_drc.rpt $(COMPACTOR_REPORTS)/5_route_drc_a.rpt
	mv $(COMPACTOR_RESULTS)/5_2_route.odb $@

$(COMPACTOR_RESULTS)/5_2_route.odb: $(COMPACTOR_RESULTS)/5_2_route_a.odb \
  $(call src,flow/compactor/route_finish.tcl flow/scripts/eco_route.tcl)
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/compactor/route_finish.tcl RUN_LOG_NAME_STEM=5_2_route_b \
	  ROUTE_INPUT=$(COMPACTOR_RESULTS)/5_2_route_a.odb ROUTE_FIRST_REPORT=$(COMPACTOR_REPORTS)/5_route_drc_a.rpt

# The routed database is finished by the flow and extracted, then the
# timing ECO swaps threshold voltages on the extraction, repairs, and
# routes again only what it has to (flow/scripts/eco.tcl), as on the bank.
# The grid ECO then builds the power grid of pdn_grid.tcl again on its
# result (flow/compactor/pdn_eco.tcl): M8 and M9 changed after the top was
# routed and carry no signal. Supply shapes that the grid gains on M1 to
# M7 (the spine's M5 straps to its east edge, SPINE_M5_EAST_EDGE) would
# free the signal nets that they meet, which flow/scripts/route_open.tcl
# routes again; with that setting at 0 the grid ECO frees none. A second
# timing ECO works on the extraction of that database, so that the misses
# left by the first one's estimates (new nets, new clock buffers) and by
# the rerouted nets are repaired on real parasitics, and a third on the
# second's extraction mends what the second's own new nets left (run top
# ECO 05: two hold endpoints at -0.9 ps and two slew pins). A fourth
# repairs hold only, with the fast corner alone and the SDC in its func
# mode, as sign-off times it: the SDC's port budgets count from the
# register whose clock arrival lies nearest the mean over the corners
# loaded, and in flow mode the lite registers count as clk registers, so
# the flow's sessions can take another register than sign-off (runs top
# ECO 07 to 09). Its result is the top's final database.
# The routing of the nets that the grid ECO frees runs in up to
# ROUTE_SESSIONS sessions (flow/scripts/route_open.tcl).
ROUTE_SESSIONS ?= 3
COMPACTOR_ECO1 := $(COMPACTOR_WORK)/results/asap7/compactor/eco1
COMPACTOR_ECO2 := $(COMPACTOR_WORK)/results/asap7/compactor/eco2
COMPACTOR_ECO3 := $(COMPACTOR_WORK)/results/asap7/compactor/eco3
COMPACTOR_ECO  := $(COMPACTOR_WORK)/results/asap7/compactor/eco

compactor-eco: $(COMPACTOR_WORK)/final.gds

# Each round is a stage of its own, so that a run stopped in one round
# starts again from that round. A stage's target is a marker written once
# its report has ended, since the report writes its database before the
# extraction that the next round reads.
COMPACTOR_ECO_SCRIPTS := $(call src,flow/scripts/eco.tcl flow/scripts/eco_route.tcl)

$(COMPACTOR_RESULTS)/report.done: $(COMPACTOR_RESULTS)/5_2_route.odb
	rm -f $@
	$(COMPACTOR_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report
	touch $@

$(COMPACTOR_ECO1)/report.done: $(COMPACTOR_RESULTS)/report.done $(COMPACTOR_ECO_SCRIPTS) \
  $(call src,flow/scripts/route_open.tcl flow/compactor/pdn_grid.tcl flow/compactor/pdn_eco.tcl)
	rm -f $@
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco1 \
	  ECO_DATABASE=$(COMPACTOR_RESULTS)/6_final.odb ECO_PARASITICS=$(COMPACTOR_RESULTS)/6_final.spef \
	  ECO_RESULTS=$(COMPACTOR_ECO1)
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/compactor/pdn_eco.tcl RUN_LOG_NAME_STEM=pdn_eco \
	  PDN_ECO_INPUT=$(COMPACTOR_ECO1)/6_1_fill.odb PDN_ECO_OUTPUT=$(COMPACTOR_ECO1)/6_1_fill.odb
	rm -f $(COMPACTOR_ECO1)/route_again
	for session in $$(seq 1 $(ROUTE_SESSIONS)); do \
	  $(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_open.tcl RUN_LOG_NAME_STEM=route_open_$$session \
	    ROUTE_INPUT=$(COMPACTOR_ECO1)/6_1_fill.odb ROUTE_OUTPUT=$(COMPACTOR_ECO1)/6_1_fill.odb \
	    ROUTE_AGAIN=$(COMPACTOR_ECO1)/route_again || exit 1; \
	  test -f $(COMPACTOR_ECO1)/route_again || break; \
	done; \
	if test -f $(COMPACTOR_ECO1)/route_again; then \
	  echo "route_open: nets still open after $(ROUTE_SESSIONS) sessions"; exit 1; fi
	$(COMPACTOR_ORFS) FLOW_VARIANT=eco1 do-6_report
	touch $@

$(COMPACTOR_ECO2)/report.done: $(COMPACTOR_ECO1)/report.done $(COMPACTOR_ECO_SCRIPTS)
	rm -f $@
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco2 \
	  ECO_DATABASE=$(COMPACTOR_ECO1)/6_final.odb ECO_PARASITICS=$(COMPACTOR_ECO1)/6_final.spef \
	  ECO_RESULTS=$(COMPACTOR_ECO2) ECO_FREE_NETS=
	$(COMPACTOR_ORFS) FLOW_VARIANT=eco2 do-6_report
	touch $@

$(COMPACTOR_ECO3)/report.done: $(COMPACTOR_ECO2)/report.done $(COMPACTOR_ECO_SCRIPTS)
	rm -f $@
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco3 \
	  ECO_DATABASE=$(COMPACTOR_ECO2)/6_final.odb ECO_PARASITICS=$(COMPACTOR_ECO2)/6_final.spef \
	  ECO_RESULTS=$(COMPACTOR_ECO3) ECO_FREE_NETS=
	$(COMPACTOR_ORFS) FLOW_VARIANT=eco3 do-6_report
	touch $@

$(COMPACTOR_ECO)/report.done: $(COMPACTOR_ECO3)/report.done $(COMPACTOR_ECO_SCRIPTS)
	rm -f $@
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco4 \
	  ECO_DATABASE=$(COMPACTOR_ECO3)/6_final.odb ECO_PARASITICS=$(COMPACTOR_ECO3)/6_final.spef \
	  ECO_RESULTS=$(COMPACTOR_ECO) ECO_FREE_NETS= CORNERS=fast ECO_DESIGN_REPAIR=0 ECO_SDC_MODE=func
	$(COMPACTOR_ORFS) FLOW_VARIANT=eco do-6_report
	touch $@

$(COMPACTOR_WORK)/final.gds: $(COMPACTOR_ECO)/report.done
	$(COMPACTOR_ORFS) FLOW_VARIANT=eco do-gds
	cp $(COMPACTOR_ECO)/6_final.odb $(COMPACTOR_WORK)/final.odb
	cp $(COMPACTOR_ECO)/6_final.gds $(COMPACTOR_WORK)/final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

compactor-early: $(COMPACTOR_RESULTS)/3_4_detail_place.odb
	signoff run signoff/compactor.toml --early $(COMPACTOR_WORK)/placed.odb

compactor-clean:
	rm -rf $(COMPACTOR_WORK)/results $(COMPACTOR_WORK)/logs $(COMPACTOR_WORK)/reports $(COMPACTOR_WORK)/objects

# One openroad script in the flow's environment, for tests and inspection.
compactor-run:
	$(COMPACTOR_ORFS) run RUN_SCRIPT=$(abspath $(COMPACTOR_SCRIPT)) \
	  RUN_LOG_NAME_STEM=$(notdir $(basename $(COMPACTOR_SCRIPT)))
