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

.PHONY: signoff-function signoff-early signoff results
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

signoff-early: $(PNR_WORK)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/imb

# The README's picture: the routed block's picture, cut to 128 colours
doc/imb_layout.png: $(PNR_WORK)/final.png
	convert $< -colors 128 PNG8:$@

# Every result from the committed files. The sign-off run follows even
# when an own check fails, and the target then fails.
results:
	$(MAKE) --no-print-directory pnr-final
	$(MAKE) --no-print-directory checks-final; checks=$$?; \
	    $(MAKE) --no-print-directory signoff; signoff=$$?; \
	    [ $$checks -eq 0 ] && [ $$signoff -eq 0 ]

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even when an earlier one failed, so that one run shows
# every failure. The layout steps need synthesis and stop with it.
CI_STEPS ?= model-test cases-check signoff-ci synth pnr-place signoff-early pnr-check \
            pnr-final signoff-ci-layout eqcheck eqcheck-routed checks-final
CI_SIGNOFF_DIR  ?= build/signoff
CI_SIGNOFF_JOBS ?= 4

# Either netlist is proved in under a minute. A search that runs far longer
# ends without an answer, which fails anyway, so CI cuts it short.
CI_EQ_WALL_S    ?= 900

# Unconstrained endpoints, SDC names that match nothing, macros, supply
# connections, routing and slack of the routed block
CI_LAYOUT_CHECKS = constrained,sdc,macros,grid,routing,slack

.PHONY: test signoff-ci signoff-ci-layout
test:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step EQ_WALL_S=$(CI_EQ_WALL_S); then \
	        pass=$$((pass + 1)); result=passed; \
	    else \
	        fail=$$((fail + 1)); result=FAILED; \
	    fi; \
	    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
	    --out $(CI_SIGNOFF_DIR)/ci

# The configuration names the layout and netlist that this judges (those of
# build/pnr and build/synth), whatever PNR_WORK and SYNTH_DIR say.
signoff-ci-layout:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) -j $(CI_SIGNOFF_JOBS) \
	    --out $(CI_SIGNOFF_DIR)/ci-layout

# Own checks on the routed block: power ratios, gated flops and SLVT share,
# clock trees at three corners, scan shift, the four-state reset run, and
# each check once on its bad input
FINAL_CHECKS = CHECK_NETLIST=$(PNR_WORK)/final.v CHECK_SPEF=$(PNR_WORK)/final.spef \
               CHECK_DEF=$(PNR_WORK)/final.def CLOCK_DEF=$(PNR_WORK)/final.def \
               SCAN_NETLIST=$(PNR_WORK)/final.v

.PHONY: checks-final
checks-final:
	$(MAKE) --no-print-directory -k -j 3 checks check-clocks check-tests $(FINAL_CHECKS)

.PHONY: help
help:
	@echo "make test              CI: model, cases, bench, synthesis, layout through routing, sign-off of"
	@echo "                       the placed and routed block, floorplan check, equivalence of both netlists"
	@echo "make sim               every bench run in Verilator"
	@echo "make synth             synthesis at the slow corner (LAGS=$(LAGS))"
	@echo "make pnr-place         floorplan and placement"
	@echo "make pnr-final         layout through detailed routing, ECO and the final views"
	@echo "make signoff-ci-layout sign-off checks of the routed block that CI runs"
	@echo "make eqcheck           equivalence of the synthesized netlist with the RTL"
	@echo "make eqcheck-routed    equivalence of the routed netlist with the RTL"
	@echo "make checks-final      own checks on the routed block and on their bad inputs"
	@echo "make signoff           the whole sign-off run"
	@echo "make results           synthesis, layout, own checks and the whole sign-off run"
