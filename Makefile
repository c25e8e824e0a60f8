# ============================================================================
# Makefile : build, test and sign-off of the imb block
# ============================================================================

SHELL          := /bin/bash
.DEFAULT_GOAL  := help
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
SIGNOFF_CONFIG  = signoff/imb.toml
export FLOW_HOME

# Size parameter, chosen by the cell count at first synthesis
LAGS ?= 2
export LAGS

# Tool rules: synthesis, layout, simulation, equivalence and own checks
include tools/tools.mk

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

.PHONY: model-test cases cases-check
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

RTL_LIST := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module imb $(RTL_LIST) $(wildcard tb/models/*.v)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-function signoff-early signoff
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

signoff-early: $(PNR_WORK)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/imb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even when an earlier one failed, so that one run shows
# every failure; the placement steps need synthesis and stop with it.
CI_STEPS ?= model-test cases-check signoff-ci synth pnr-place signoff-early pnr-check eqcheck

.PHONY: test signoff-ci
test:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	    else fail=$$((fail + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

.PHONY: help
help:
	@echo "make test              CI: model, cases, bench, synthesis, placement, early sign-off, floorplan check, equivalence"
	@echo "make sim               every bench run in Verilator"
	@echo "make synth             synthesis at the slow corner (LAGS=$(LAGS))"
	@echo "make pnr-place         floorplan and placement"
	@echo "make eqcheck           equivalence of the last netlist with the RTL"
	@echo "make signoff           the whole sign-off run"
