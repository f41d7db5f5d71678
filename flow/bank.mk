# ============================================================================
# bank.mk : bank partition from RTL to GDS
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))stamps.mk

BANK_CONFIG  := $(CURDIR)/flow/bank/config.mk
BANK_WORK    ?= $(CURDIR)/build/bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/bank/base
BANK_CORES   ?= 4

# The platform assigns DONT_USE_CELLS after the design config, so the list
# goes on the command line. DFFHQx4 has no scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(BANK_CORES) DONT_USE_CELLS='$(BANK_DONT_USE)' \
	BANK_SCRIPTS=$(CURDIR)/flow/scripts BANK_WORK=$(BANK_WORK)

BANK_STAGE = $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(notdir $(basename $@))

BANK_COMMON := $(call src,flow/scripts/stage.tcl constraints/bank.sdc $(BANK_CONFIG))

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-eco \
        bank-check bank-clean bank-run

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

bank-synth: $(BANK_RESULTS)/1_synth.odb

# The bank's own units, as flow/bank/config.mk reads them.
BANK_UNITS := bank bank_control buffer_select sram_256x32 offset_table \
              scatter_queue digit_histogram receive_queue through_stage
BANK_SOURCES := rtl/compactor_pkg.sv $(patsubst %,rtl/%.sv,$(BANK_UNITS))

$(BANK_RESULTS)/1_synth.odb: $(call src,$(BANK_SOURCES) flow/scripts/synth.tcl constraints/bank.sdc $(BANK_CONFIG))
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_WORK)/synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

bank-floorplan: $(BANK_RESULTS)/2_5_pins.odb

$(BANK_RESULTS)/2_1_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(call src,flow/bank/floorplan.tcl) $(BANK_COMMON)
	$(call BANK_STAGE,flow/bank/floorplan.tcl)

$(BANK_RESULTS)/2_2_scan.odb: $(BANK_RESULTS)/2_1_floorplan.odb $(call src,flow/scripts/scan_replace.tcl)
	$(call BANK_STAGE,flow/scripts/scan_replace.tcl)

$(BANK_RESULTS)/2_3_macros.odb: $(BANK_RESULTS)/2_2_scan.odb $(call src,flow/bank/macros.tcl)
	$(call BANK_STAGE,flow/bank/macros.tcl)

$(BANK_RESULTS)/2_4_pdn.odb: $(BANK_RESULTS)/2_3_macros.odb $(call src,flow/bank/pdn.tcl)
	$(call BANK_STAGE,flow/bank/pdn.tcl)

$(BANK_RESULTS)/2_5_pins.odb: $(BANK_RESULTS)/2_4_pdn.odb $(call src,flow/bank/pins.tcl)
	$(call BANK_STAGE,flow/bank/pins.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

bank-place: $(BANK_RESULTS)/3_4_detail_place.odb

$(BANK_RESULTS)/3_1_global_place.odb: $(BANK_RESULTS)/2_5_pins.odb $(call src,flow/scripts/global_place.tcl)
	$(call BANK_STAGE,flow/scripts/global_place.tcl)

$(BANK_RESULTS)/3_2_scan_stitch.odb: $(BANK_RESULTS)/3_1_global_place.odb $(call src,flow/scripts/scan_stitch.tcl)
	$(call BANK_STAGE,flow/scripts/scan_stitch.tcl)

$(BANK_RESULTS)/3_3_repair.odb: $(BANK_RESULTS)/3_2_scan_stitch.odb $(call src,flow/scripts/repair.tcl)
	$(call BANK_STAGE,flow/scripts/repair.tcl)

$(BANK_RESULTS)/3_4_detail_place.odb: $(BANK_RESULTS)/3_3_repair.odb $(call src,flow/scripts/detail_place.tcl)
	$(call BANK_STAGE,flow/scripts/detail_place.tcl)

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

# From here the flow's own stages run, with the project's hooks (config.mk).
BANK_TREE_HOOKS := $(call src,flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl)
BANK_ROUTE_HOOKS := $(call src,flow/scripts/grt_pre.tcl flow/scripts/sdc_after_tree.tcl)

bank-cts: $(BANK_RESULTS)/4_1_cts.odb
bank-route: $(BANK_RESULTS)/5_2_route.odb
bank-final: $(BANK_WORK)/final.gds

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/3_4_detail_place.odb
	cp $(BANK_RESULTS)/3_4_detail_place.odb $(BANK_RESULTS)/3_place.odb
	cp constraints/bank.sdc $(BANK_RESULTS)/3_place.sdc

$(BANK_RESULTS)/4_1_cts.odb: $(BANK_RESULTS)/3_place.odb $(BANK_TREE_HOOKS)
	$(BANK_ORFS) do-4_1_cts do-4_cts

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_1_cts.odb $(BANK_ROUTE_HOOKS)
	$(BANK_ORFS) do-5_1_grt

$(BANK_RESULTS)/5_2_route.odb: $(BANK_RESULTS)/5_1_grt.odb
	$(BANK_ORFS) do-5_2_route

# The routed database is finished by the flow, then by the timing ECO,
# which swaps threshold voltages on the extraction and routes again only
# what it has to (flow/scripts/eco.tcl). The ECO's result is the bank's
# final database.
BANK_ECO := $(BANK_WORK)/results/asap7/bank/eco

bank-eco: $(BANK_WORK)/final.gds

$(BANK_WORK)/final.gds: $(BANK_RESULTS)/5_2_route.odb $(call src,flow/scripts/eco.tcl flow/scripts/eco_route.tcl)
	$(BANK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report
	$(BANK_ORFS) do-gds
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_DATABASE=$(BANK_RESULTS)/6_final.odb ECO_PARASITICS=$(BANK_RESULTS)/6_final.spef \
	  ECO_RESULTS=$(BANK_ECO)
	$(BANK_ORFS) FLOW_VARIANT=eco do-6_report
	$(BANK_ORFS) FLOW_VARIANT=eco do-gds
	cp $(BANK_ECO)/6_final.odb $(BANK_WORK)/final.odb
	cp $(BANK_ECO)/6_final.gds $(BANK_WORK)/final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bank-check: $(BANK_RESULTS)/3_4_detail_place.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DATABASE=$<

bank-clean:
	rm -rf $(BANK_WORK)/results $(BANK_WORK)/logs $(BANK_WORK)/reports $(BANK_WORK)/objects

# One openroad script in the flow's environment, for tests and inspection.
bank-run:
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath $(BANK_SCRIPT)) \
	  RUN_LOG_NAME_STEM=$(notdir $(basename $(BANK_SCRIPT)))
