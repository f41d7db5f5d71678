# ============================================================================
# views.mk : hand-off views of both levels and the through-bus table
# ============================================================================

.PHONY: through-bus-pins views-tests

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
THROUGH_TOP_DATABASE  ?= $(COMPACTOR_RESULTS)/$(THROUGH_STAGE).odb
THROUGH_BANK_DATABASE ?= $(BANK_RESULTS)/$(THROUGH_STAGE).odb
THROUGH_RUN           ?=

through-bus-pins:
	$(call need,$(THROUGH_TOP_DATABASE),compactor-final)
	$(call need,$(THROUGH_BANK_DATABASE),bank-final)
	openroad -python -exit scripts/through_bus_pins.py $(THROUGH_TOP_DATABASE) $(THROUGH_BANK_DATABASE) \
	  doc/through_bus_pins.rst --run '$(THROUGH_RUN)'

# The pin table's script on good and damaged databases
views-tests:
	bash tests/through_bus_pins_bad.sh $(THROUGH_TOP_DATABASE) $(THROUGH_BANK_DATABASE)
