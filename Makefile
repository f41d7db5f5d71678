# ============================================================================
# Makefile : builds, tests and sign-off of the compactor
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3

.PHONY: test model-test bench-top bench-bank bank-early floorplan-tests top-early

include flow/bank.mk
include flow/compactor.mk

# ----------------------------------------------------------------------------
# Tests run in continuous integration
# ----------------------------------------------------------------------------

test: model-test bench-top bench-bank bank-check bank-early floorplan-tests top-early

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_model.py'

bench-top:
	signoff run signoff/compactor.toml --only lock,design,bench,mutants

bench-bank:
	signoff run signoff/bank.toml --only lock,design,bench

bank-early: $(BANK_RESULTS)/3_4_detail_place.odb
	signoff run signoff/bank.toml --early $(BANK_WORK)/placed.odb

floorplan-tests: $(BANK_RESULTS)/3_4_detail_place.odb
	bash tests/check_floorplan_bad.sh
	bash tests/bank_stage_faults.sh

# The top's views come from the bank's database, which a new make finds.
top-early: $(BANK_RESULTS)/3_4_detail_place.odb
	$(MAKE) compactor-synth
	signoff run signoff/compactor.toml --early $(COMPACTOR_WORK)/synth.v

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# The picture is generated from the placed database and committed with its run.
runs/%.png: build/%.boxes scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd boxes=$< -rd image=$@

build/bank_place.boxes: $(BANK_RESULTS)/3_4_detail_place.odb scripts/dump_placement.py
	openroad -python -exit scripts/dump_placement.py $(BANK_WORK)/placed.odb $@

build/compactor_place.boxes: scripts/dump_placement.py
	openroad -python -exit scripts/dump_placement.py $(COMPACTOR_WORK)/placed.odb $@
