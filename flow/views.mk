# ============================================================================
# views.mk : hand-off views of both levels and the through-bus table
# ============================================================================

VIEWS_WORK      ?= $(CURDIR)/build/views
SIGNOFF_WORK    ?= $(CURDIR)/build/signoff
SIGNOFF_CORNERS := SS TT FF
SIGNOFF_MODES   := func shift
VIEW_CORNERS    := slow typical fast

.PHONY: views views-bank views-compactor through-bus-pins views-tests budget-table

# An input that is missing, or older than the layout it must come from,
# stops the step with the target that makes it.
need  = @test -f $(1) || { echo "views: $(1) is missing (make $(2))"; exit 1; }
newer = @test $(1) -nt $(2) || { echo "views: $(1) is older than $(2) (make $(3))"; exit 1; }

# ----------------------------------------------------------------------------
# Through-bus pin table
# ----------------------------------------------------------------------------

# The table comes from the routed databases. A draft from another stage or
# build names its databases, and says so in its first lines. THROUGH_RUN
# names the run that made them.
THROUGH_STAGE         ?= 6_final
THROUGH_TOP_DATABASE  ?= $(COMPACTOR_ECO)/$(THROUGH_STAGE).odb
THROUGH_BANK_DATABASE ?= $(BANK_ECO)/$(THROUGH_STAGE).odb
THROUGH_RUN           ?=

through-bus-pins:
	$(call need,$(THROUGH_TOP_DATABASE),compactor-final)
	$(call need,$(THROUGH_BANK_DATABASE),bank-final)
	openroad -python -exit scripts/through_bus_pins.py $(THROUGH_TOP_DATABASE) $(THROUGH_BANK_DATABASE) \
	  doc/through_bus_pins.rst --run '$(THROUGH_RUN)'

# The pin table's script, the budget table check and the GDS merge check,
# each on good and damaged inputs
views-tests:
	bash tests/through_bus_pins_bad.sh $(THROUGH_TOP_DATABASE) $(THROUGH_BANK_DATABASE)
	bash tests/check_budget_table_bad.sh
	bash tests/check_gds_merge_bad.sh

# The bank's port budget table in the integration notes against its SDC
# and sign-off configuration
budget-table:
	$(PYTHON) scripts/check_budget_table.py

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views: views-bank views-compactor

# Sign-off writes each level's parasitics and the constraints as it read
# them into its own folder, and empties that folder on every run.
$(SIGNOFF_WORK)/%/report.json:
	@echo "views: $@ is missing; it is written by 'signoff run signoff/$*.toml' (make signoff)"
	@exit 1

# Each define below ends in an empty line, so that the copies that a
# foreach joins stay separate recipe lines.
define spef_view
	$(call need,$(SIGNOFF_WORK)/$(1)/parasitics/$(2).spef,signoff)
	$(call newer,$(SIGNOFF_WORK)/$(1)/parasitics/$(2).spef,$(3)/6_final.odb,signoff)
	cp $(SIGNOFF_WORK)/$(1)/parasitics/$(2).spef $(VIEWS_WORK)/$(1)/$(1)_$(2).spef

endef

define sdc_view
	$(call need,$(SIGNOFF_WORK)/$(1)/timing/$(2)/SS/effective.sdc,signoff)
	cp $(SIGNOFF_WORK)/$(1)/timing/$(2)/SS/effective.sdc $(VIEWS_WORK)/$(1)/$(1)_$(2).sdc

endef

define library_view
	$(call need,$(COMPACTOR_VIEWS)/bank_$(1).lib,compactor-views)
	@grep -q "bank_$(1).lib from .*/6_final.odb (routed 1)" \
	  $(COMPACTOR_WORK)/logs/asap7/compactor/base/bank_views_$(1).log || \
	  { echo "views: bank_$(1).lib was not written from the routed bank (make compactor-views)"; exit 1; }
	$(call newer,$(COMPACTOR_VIEWS)/bank_$(1).lib,$(BANK_ECO)/6_final.odb,compactor-views)
	cp $(COMPACTOR_VIEWS)/bank_$(1).lib $(VIEWS_WORK)/bank/bank_$(1).lib

endef

# One level's GDS, netlist, parasitics and constraints.
# Arguments: level, work folder, results folder, target of the layout.
define level_views
	$(call need,$(2)/final.gds,$(4))
	$(call need,$(3)/6_final.odb,$(4))
	$(call need,$(3)/6_final.v,$(4))
	$(call need,$(3)/6_final.sdc,$(4))
	rm -rf $(VIEWS_WORK)/$(1) && mkdir -p $(VIEWS_WORK)/$(1)
	cp $(2)/final.gds $(VIEWS_WORK)/$(1)/$(1).gds
	cp $(3)/6_final.v $(VIEWS_WORK)/$(1)/$(1).v
	cp $(3)/6_final.sdc $(VIEWS_WORK)/$(1)/$(1)_flow.sdc
	$(foreach corner,$(SIGNOFF_CORNERS),$(call spef_view,$(1),$(corner),$(3)))
	$(foreach mode,$(SIGNOFF_MODES),$(call sdc_view,$(1),$(mode)))
endef

# The bank's abstract and Liberty are the ones the top was built with, so
# they must have been written from the routed bank and its extraction.
views-bank: $(SIGNOFF_WORK)/bank/report.json
	$(call level_views,bank,$(BANK_WORK),$(BANK_ECO),bank-final)
	$(call need,$(COMPACTOR_VIEWS)/bank.lef,compactor-views)
	$(call newer,$(COMPACTOR_VIEWS)/bank.lef,$(BANK_ECO)/6_final.odb,compactor-views)
	cp $(COMPACTOR_VIEWS)/bank.lef $(VIEWS_WORK)/bank/bank.lef
	$(foreach corner,$(VIEW_CORNERS),$(call library_view,$(corner)))

# The top's GDS holds the banks' own, merged by the flow from
# ADDITIONAL_GDS, so it must be newer than the bank's GDS and hold eight
# banks with their layout.
views-compactor: $(SIGNOFF_WORK)/compactor/report.json
	$(call level_views,compactor,$(COMPACTOR_WORK),$(COMPACTOR_ECO),compactor-final)
	$(call newer,$(COMPACTOR_WORK)/final.gds,$(BANK_WORK)/final.gds,compactor-final)
	klayout -zz -r scripts/check_gds_merge.py -rd gds=$(VIEWS_WORK)/compactor/compactor.gds
	ABSTRACT_DATABASE=$(COMPACTOR_ECO)/6_final.odb ABSTRACT_LEF=$(VIEWS_WORK)/compactor/compactor.lef \
	  openroad -exit -no_splash -threads 2 -log $(VIEWS_WORK)/compactor/abstract.log scripts/write_abstract.tcl
	$(call need,$(VIEWS_WORK)/compactor/compactor.lef,views)
