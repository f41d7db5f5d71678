# ============================================================================
# Makefile : builds, tests and sign-off of the compactor
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4

.PHONY: test model-test bench-top bench-bank

# ----------------------------------------------------------------------------
# Tests run in continuous integration
# ----------------------------------------------------------------------------

test: model-test bench-top bench-bank

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_model.py'

bench-top:
	signoff run signoff/compactor.toml --only lock,design,bench

bench-bank:
	signoff run signoff/bank.toml --only lock,design,bench
