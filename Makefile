# ============================================================================
# Makefile : builds, tests and sign-off of the compactor
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3

.PHONY: test stamps-test view-script-test model-test bench-top bench-bank bank-early floorplan-tests top-early \
        four-state script-tests flat-timing feed-points signoff scan-shift \
        scan-shift-bank scan-shift-top check-targets views drain-latency

include flow/bank.mk
include flow/compactor.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Tests run in continuous integration
# ----------------------------------------------------------------------------

test: stamps-test model-test bench-top bench-bank bank-check bank-early floorplan-tests top-early \
      four-state view-script-test

# The content stamps of flow/stamps.mk, on good and damaged rules
stamps-test:
	bash tests/stamps_test.sh

# The fast view's min-arc rewrite, on good and damaged inputs
view-script-test:
	bash tests/view_min_arcs_bad.sh

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_model.py'

bench-top:
	signoff run signoff/compactor.toml --only lock,design,bench,mutants,coverage

bench-bank:
	signoff run signoff/bank.toml --only lock,design,bench,coverage

bank-early: $(BANK_RESULTS)/3_4_detail_place.odb
	signoff run signoff/bank.toml --early $(BANK_WORK)/placed.odb

floorplan-tests: $(BANK_RESULTS)/3_4_detail_place.odb
	bash tests/check_floorplan_bad.sh
	bash tests/bank_stage_faults.sh

# The top's views come from the bank's database, which a new make finds.
top-early: $(BANK_RESULTS)/3_4_detail_place.odb
	$(MAKE) compactor-views compactor-synth
	signoff run signoff/compactor.toml --early $(COMPACTOR_WORK)/synth.v

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# The picture is generated from the placed database and committed with its run.
runs/%.png: build/%.boxes $(call src,scripts/layout_picture.py)
	klayout -zz -r scripts/layout_picture.py -rd boxes=$< -rd image=$@

build/bank_place.boxes: $(BANK_RESULTS)/3_4_detail_place.odb $(call src,scripts/dump_placement.py)
	openroad -python -exit scripts/dump_placement.py $(BANK_WORK)/placed.odb $@

# The routed bank's picture is the flow's own final image, scaled down.
runs/bank_route.png: $(BANK_WORK)/final.gds
	convert $(BANK_WORK)/reports/asap7/bank/base/final_all.webp.png -resize 560x -colors 64 $@

# The top's picture is drawn from its final GDS without the M8 and M9
# mesh, which would cover the whole die. The GDS is not a prerequisite,
# so that drawing the picture never starts the flow.
runs/compactor_route.png: $(call src,scripts/route_picture.py)
	test -f $(COMPACTOR_WORK)/final.gds || { echo "$(COMPACTOR_WORK)/final.gds is missing (make compactor-final)"; exit 1; }
	klayout -zz -r scripts/route_picture.py -rd gds=$(COMPACTOR_WORK)/final.gds -rd image=$@

build/bank_route.boxes: $(BANK_WORK)/final.gds $(call src,scripts/dump_placement.py)
	openroad -python -exit scripts/dump_placement.py $(BANK_WORK)/final.odb $@

build/compactor_place.boxes: $(call src,scripts/dump_placement.py)
	openroad -python -exit scripts/dump_placement.py $(COMPACTOR_WORK)/placed.odb $@

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Four-state simulation of the RTL from power-up: no control output unknown.
four-state:
	bash scripts/four_state.sh

# Scan shift through every chain of each level's final netlist; the top's
# chains run through its eight banks.
scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank:
	$(PYTHON) scripts/scan_shift.py $(BANK_ECO)/6_final.v --top bank --chains 4 \
	  --set rst_n=1 --build build/scan_shift/bank

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py $(COMPACTOR_ECO)/6_final.v $(BANK_ECO)/6_final.v \
	  --top compactor --chains 52 --set rst_n=1 --set rst_lite_n=1 --build build/scan_shift/compactor

# Targets that sign-off does not measure: SLVT share, utilization,
# channels, layers and the top's mesh, on each level's routed database.
check-targets:
	openroad -python -exit scripts/check_targets.py bank $(BANK_WORK)/final.odb --routed
	openroad -python -exit scripts/check_targets.py compactor $(COMPACTOR_WORK)/final.odb --routed

# Drain read latency of the corner banks, from the top's bench on the RTL
# with a probe bound to the banks. The build takes about 17 minutes on one
# thread.
drain-latency:
	$(PYTHON) -m unittest discover -s tests -p 'test_drain_latency.py'

# Each own check is shown failing on damaged inputs.
script-tests:
	bash tests/four_state_bad.sh
	bash tests/scan_shift_bad.sh $(BANK_WORK)/placed.odb
	bash tests/check_targets_bad.sh
	bash tests/view_min_arcs_bad.sh
	bash tests/route_picture_bad.sh

# Flat timing of the top with its eight banks, from each level's sign-off
# netlist and parasitics, one corner and mode a session.
FLAT_WORK := $(CURDIR)/build/flat

# OpenSTA links the two netlists without a technology, which OpenROAD
# needs. Every mode and corner runs, and any negative slack fails the target.
FLAT_LIBRARIES = $(shell $(COMPACTOR_ORFS) print-$(1) | sed 's/^[A-Z_]*: //')

flat-timing:
	rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  WC_NLDM_LIB_FILES='$(call FLAT_LIBRARIES,WC_NLDM_LIB_FILES)' \
	  BC_NLDM_LIB_FILES='$(call FLAT_LIBRARIES,BC_NLDM_LIB_FILES)' \
	  PLATFORM_DIR='$(call FLAT_LIBRARIES,PLATFORM_DIR)' \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_BANK_DIR=$(CURDIR)/build/signoff/bank FLAT_TOP_DIR=$(CURDIR)/build/signoff/compactor \
	  FLAT_FUNC_SDC=$(CURDIR)/constraints/compactor_func.sdc \
	  FLAT_SHIFT_SDC=$(CURDIR)/constraints/compactor_shift.sdc \
	  FLAT_SUMMARY=$(FLAT_WORK)/summary.txt \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	done; done; \
	cat $(FLAT_WORK)/summary.txt; exit $$status

# Supply feed points of both levels' sign-off runs, from the placed top.
feed-points:
	openroad -python -exit scripts/bank_feed_points.py $(COMPACTOR_WORK)/final.odb \
	  $(BANK_WORK)/final.odb signoff/bank_feed.toml
	openroad -python -exit scripts/top_bump_points.py $(COMPACTOR_WORK)/final.odb \
	  signoff/compactor_bumps.toml

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ----------------------------------------------------------------------------

signoff:
	$(MAKE) bank-final
	signoff run signoff/bank.toml
	$(MAKE) compactor-views compactor-final
	signoff run signoff/compactor.toml
	$(MAKE) flat-timing scan-shift check-targets four-state script-tests
	$(MAKE) views
