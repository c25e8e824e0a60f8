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

# Earlier builds that the power report sets its figures beside
POWER_BASELINE_ARGS = --baseline "Release 1.0, published=runs/reports/power-1.0-published.txt" \
                      --baseline "Release 1.0, corrected=runs/reports/power-1.0-corrected.txt"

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
# Release 2.1: metal-only ECO on the frozen release 2.0
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The patches of eco/ are applied to a
# copy, whose RTL is synthesized with the same script; the layout stage then
# maps the change onto spare cells of release 2.0's routed database.
ECO_DIR         = build/eco
ECO_SRC         = $(ECO_DIR)/src
ECO_SYNTH_DIR   = $(ECO_DIR)/synth
ECO_FROZEN      = $(shell find rtl model tb tests -type f -not -name '*.pyc') design.json
ECO_SRC_INPUTS  = $(ECO_FROZEN) $(sort $(wildcard eco/*.patch)) eco/apply.py
ECO_RTL_FILES   = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-src eco-synth eco-model-test eco-lint
eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_SRC_INPUTS) | cmp -s - $@ || md5sum $(ECO_SRC_INPUTS) > $@

$(ECO_SRC)/design.json: $(ECO_DIR)/src.md5
	$(PYTHON) eco/apply.py --out $(ECO_SRC)

# The patched model's own tests, in the copy
eco-model-test: $(ECO_SRC)/design.json
	$(PYTHON) -m pytest -q $(ECO_SRC)/model

eco-lint: $(ECO_SRC)/design.json
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module imb $(ECO_RTL_FILES) $(wildcard tb/models/*.v)

# Synthesis decides for itself whether the copy's RTL is newer.
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# The ECO's routed netlist against the copy's RTL. The netlist is named by
# absolute path so that no layout rule is asked to remake it.
ECO_EQ_DIR ?= build/equiv-eco

.PHONY: eco-equiv
eco-equiv: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(abspath $(ECO_PNR_WORK)/final.v) EQ_DIR=$(ECO_EQ_DIR) \
	    EQ_STAGES=$(ECO_SYNTH_DIR)/stages RTL_FILES="$(ECO_RTL_FILES)"

# Hand-off views of release 2.1, written from the ECO's layout, with their
# check and its test on damaged copies
ECO_VIEWS_DIR ?= build/views-eco

.PHONY: eco-views
eco-views: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory views views-check views-check-test VIEWS_FROM=$(ECO_PNR_WORK) \
	    VIEWS_ODB=$(ECO_PNR_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_RUN_NAME=views-2.1 \
	    CHECK_BENCH=$(ECO_SRC)/tb/imb_tb.sv CHECK_DESIGN=$(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-function signoff-early signoff signoff-run
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

signoff-early: $(PNR_WORK)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# The README's picture: the routed block's picture, cut to 128 colours
doc/imb_layout.png: $(ECO_PNR_WORK)/final.png
	convert $< -colors 128 PNG8:$@

# The run record's picture of the ECO's area, its cells filled in red and
# ringed, since a cell is a few pixels wide
runs/eco-2.1-area.png: $(ECO_PNR_WORK)/eco_area.png $(ECO_PNR_WORK)/eco_boxes.txt
	mapfile -t boxes < $(ECO_PNR_WORK)/eco_boxes.txt; \
	    arguments=(-fill 'rgba(255,0,0,0.9)' -stroke red -strokewidth 2); \
	    for box in "$${boxes[@]}"; do arguments+=(-draw "$$box"); done; \
	    arguments+=(-fill none -stroke yellow -strokewidth 3); \
	    for box in "$${boxes[@]}"; do \
	        read -r x0 y0 x1 y1 <<< "$$(echo $$box | tr -c '0-9\n' ' ')"; \
	        arguments+=(-draw "circle $$(((x0 + x1) / 2)),$$(((y0 + y1) / 2)) $$(((x0 + x1) / 2 + 12)),$$(((y0 + y1) / 2))"); \
	    done; \
	    convert $< "$${arguments[@]}" -resize 500x -colors 64 PNG8:$@

# The run record's picture of the spare clusters (red) and decap (green)
runs/route-2.0-plan.png: $(PNR_WORK)/plan.png
	convert $< -resize 600x -colors 64 PNG8:$@

# Every level from the committed files to GDS, the ECO stage included, then
# the own checks and the whole sign-off runs of release 2.0's layout (imb)
# and of the ECO's layout (imb_eco). Each goes ahead when an earlier one
# fails, and the target then fails.
SIGNOFF_JOBS       ?= 8
SIGNOFF_ARGS       ?=
SIGNOFF_OUT        ?= build/signoff/imb
ECO_SIGNOFF_CONFIG  = signoff/imb_eco.toml
ECO_SIGNOFF_OUT    ?= build/signoff/imb_eco

signoff:
	$(MAKE) --no-print-directory pnr-final
	$(MAKE) --no-print-directory eco-synth eco-final
	$(MAKE) --no-print-directory -k own-checks; checks=$$?; \
	    $(MAKE) --no-print-directory -k eco-checks; eco_checks=$$?; \
	    $(MAKE) --no-print-directory signoff-run; signoff=$$?; \
	    $(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT); \
	    eco_signoff=$$?; \
	    echo "own checks exit $$checks, ECO checks exit $$eco_checks, sign-off exit $$signoff (imb)," \
	         "$$eco_signoff (imb_eco)"; \
	    [ $$checks -eq 0 ] && [ $$eco_checks -eq 0 ] && [ $$signoff -eq 0 ] && [ $$eco_signoff -eq 0 ]

# The sign-off command alone, on the layout as it stands
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Worst paths of the signed-off layout
# ----------------------------------------------------------------------------

# One timing session for each mode and corner, with the parasitics that the
# last whole sign-off run (SIGNOFF_OUT) extracted, then the record. Its worst
# slacks must equal the sign-off run's within 1 ps.
PATHS_DIR      ?= build/checks/paths
PATHS_RECORD   ?= $(PATHS_DIR)/worst-paths.rst
PATHS_TITLE    ?= Worst paths of the routed block
PATHS_LAYOUT   ?= the routed layout
PATHS_SESSIONS  = func-slow func-fast shift-slow shift-fast

.PHONY: worst-paths worst-paths-test
worst-paths:
	mkdir -p $(PATHS_DIR)
	test -f $(SIGNOFF_OUT)/report.json || { echo "error: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	for session in $(PATHS_SESSIONS); do \
	    mode=$${session%-*}; corner=$${session#*-}; kit=$$([ $$corner = slow ] && echo SS || echo FF); \
	    libs="$(call check_corner_libs,SS)"; [ $$kit = FF ] && libs="$(call check_corner_libs,FF)"; \
	    WORST_MODE=$$mode WORST_CORNER=$$corner WORST_LIBS="$$libs" WORST_LEFS="$(CHECK_LEFS)" \
	    WORST_NETLIST=$(PNR_WORK)/final.v WORST_SPEF=$(SIGNOFF_OUT)/parasitics/$$kit.spef \
	    WORST_SDC=constraints/$$mode.sdc WORST_OUTPUT=$(PATHS_DIR)/$$session.tsv \
	    WORST_WORK=$(PATHS_DIR)/liberty-$$session \
	        openroad -no_splash -no_init -threads 1 -exit checks/worst_paths.tcl \
	        > $(PATHS_DIR)/$$session.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for session in $(PATHS_SESSIONS); do tail -1 $(PATHS_DIR)/$$session.log; done; \
	[ $$status -eq 0 ]
	python3 checks/worst_paths.py $(foreach session,$(PATHS_SESSIONS),--session $(PATHS_DIR)/$(session).tsv) \
	    --signoff-report $(SIGNOFF_OUT)/report.json --title "$(PATHS_TITLE)" --layout "$(PATHS_LAYOUT)" \
	    --output $(PATHS_RECORD)

# The record must fail on a cut-off session, an endpoint of no unit and a
# sign-off figure that differs.
worst-paths-test:
	python3 checks/worst_paths_test.py $(foreach session,$(PATHS_SESSIONS),--session $(PATHS_DIR)/$(session).tsv) \
	    --signoff-report $(SIGNOFF_OUT)/report.json

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The steps run in six lanes side by side: the function, the layout with
# its sign-off, the early sign-off once the block is placed, the checks of
# the routed block once it is routed, the patched copy's function, and the
# ECO. The two routed-block sign-offs take eight jobs each and run one
# after the other: side by side, one of them was killed for want of memory
# (run ci-2.1-parallel). Each step runs even when an earlier one failed, so
# that one run shows every failure, and the layout steps need synthesis and
# stop with it.
CI_LANE_FUNCTION     = model-test cases-check signoff-ci
CI_LANE_LAYOUT       = synth pnr-place pnr-check pnr-final signoff-ci-layout
CI_LANE_EARLY        = after:pnr-place signoff-early
CI_LANE_ROUTED       = after:pnr-final equiv equiv-routed checks-final
CI_LANE_ECO_FUNCTION = eco-src eco-model-test signoff-ci-eco
CI_LANE_ECO_LAYOUT   = after:eco-src eco-synth after:pnr-final eco-final eco-equiv after:signoff-ci-layout \
                       signoff-ci-eco-layout
CI_SIGNOFF_DIR  ?= build/signoff
CI_SIGNOFF_JOBS ?= 4
CI_LAYOUT_JOBS  ?= 8

# Either netlist is proved in under a minute. A search that runs far longer
# ends without an answer, which fails anyway, so CI cuts it short.
CI_EQ_WALL_S    ?= 900

# Unconstrained endpoints, SDC names that match nothing, macros, supply
# connections, routing and slack of the routed block
CI_LAYOUT_CHECKS = constrained,sdc,macros,grid,routing,slack

.PHONY: test signoff-ci signoff-ci-layout
test:
	CI_MAKE_ARGS="EQ_WALL_S=$(CI_EQ_WALL_S)" .ci/steps "$(CI_LANE_FUNCTION)" "$(CI_LANE_LAYOUT)" \
	    "$(CI_LANE_EARLY)" "$(CI_LANE_ROUTED)" "$(CI_LANE_ECO_FUNCTION)" "$(CI_LANE_ECO_LAYOUT)"

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
	    --out $(CI_SIGNOFF_DIR)/ci

# The configuration names the layout and netlist that this judges (those of
# build/pnr and build/synth), whatever PNR_WORK and SYNTH_DIR say.
signoff-ci-layout:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) -j $(CI_LAYOUT_JOBS) \
	    --out $(CI_SIGNOFF_DIR)/ci-layout

# The ECO: function of the patched copy, and the checks of the routed block
# on the ECO's layout, with the frozen start
.PHONY: signoff-ci-eco signoff-ci-eco-layout
signoff-ci-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
	    --out $(CI_SIGNOFF_DIR)/ci-eco

signoff-ci-eco-layout:
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS),frozen -j $(CI_LAYOUT_JOBS) \
	    --out $(CI_SIGNOFF_DIR)/ci-eco-layout

# Own checks on the routed block: power ratios, gated flops and SLVT share,
# clock trees at three corners, scan shift, the four-state reset run, and
# each check once on its bad input
FINAL_CHECKS = CHECK_NETLIST=$(PNR_WORK)/final.v CHECK_SPEF=$(PNR_WORK)/final.spef \
               CHECK_DEF=$(PNR_WORK)/final.def CLOCK_DEF=$(PNR_WORK)/final.def \
               SCAN_NETLIST=$(PNR_WORK)/final.v

.PHONY: checks-final own-checks
checks-final:
	$(MAKE) --no-print-directory -k -j 3 checks check-clocks check-tests check-spares check-spares-test \
	    $(FINAL_CHECKS)

# Spare-cell clusters of the routed block against the floorplan stage's
# places and the cluster mix, and the check once on each damaged copy
SPARE_DEF       ?= $(PNR_WORK)/final.def
SPARE_FLOORPLAN ?= $(PNR_WORK)/2_floorplan.def
SPARE_TAKEN     ?=
SPARE_ARGS       = --def $(SPARE_DEF) --floorplan-def $(SPARE_FLOORPLAN) --mix flow/spare_mix.txt \
                   $(foreach lef,$(CHECK_LEFS),--lef $(lef)) $(if $(SPARE_TAKEN),--taken $(SPARE_TAKEN))

.PHONY: check-spares check-spares-test
check-spares: $(SPARE_DEF) $(SPARE_FLOORPLAN)
	python3 checks/spare_cells.py $(SPARE_ARGS)

check-spares-test: $(SPARE_DEF) $(SPARE_FLOORPLAN)
	mkdir -p $(CHECKS_DIR)/tests
	python3 checks/spare_cells_test.py $(SPARE_ARGS) --work $(CHECKS_DIR)/tests --jobs 2

# Utilization, keep-outs, pins and chains of the placed block, then the
# checks on the routed block
own-checks:
	$(MAKE) --no-print-directory -k pnr-check pnr-check-test checks-final

# The same checks of the routed block on the ECO's layout, the spare cells
# with the list of those taken, and the equivalence of its netlist to the
# copy's RTL. The bad-input tests do not depend on the layout and run with
# own-checks.
ECO_FINAL_CHECKS = CHECK_NETLIST=$(ECO_PNR_WORK)/final.v CHECK_SPEF=$(ECO_PNR_WORK)/final.spef \
                   CHECK_DEF=$(ECO_PNR_WORK)/final.def CLOCK_DEF=$(ECO_PNR_WORK)/final.def \
                   SCAN_NETLIST=$(ECO_PNR_WORK)/final.v SPARE_DEF=$(ECO_PNR_WORK)/final.def \
                   SPARE_TAKEN=eco/spares_taken.txt CHECK_BENCH=$(ECO_SRC)/tb/imb_tb.sv \
                   CHECK_DESIGN=$(ECO_SRC)/design.json \
                   CHECKS_DIR=build/checks-eco

.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory -k -j 3 checks check-clocks check-spares eco-equiv check-gds-layers \
	    check-gds-layers-test $(ECO_FINAL_CHECKS)

# Layer-by-layer XOR of release 2.0's GDS against the ECO's, which may
# differ on routing layers alone, and the check once on each damaged copy
GDS_OLD       ?= $(PNR_WORK)/final.gds
GDS_NEW       ?= $(ECO_PNR_WORK)/final.gds
GDS_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
GDS_ARGS       = --old $(GDS_OLD) --new $(GDS_NEW) --top imb --layer-map $(GDS_LAYER_MAP) --threads 4

.PHONY: check-gds-layers check-gds-layers-test
check-gds-layers:
	python3 checks/gds_layers.py $(GDS_ARGS)

check-gds-layers-test:
	mkdir -p build/checks-gds
	python3 checks/gds_layers_test.py $(GDS_ARGS) --work build/checks-gds

# The trial ECO's netlist against the RTL. The spare-cell check reads no
# list of taken spares yet, so on the trial it must fail where the taken
# cells left their cluster; its report is kept for the run record.
.PHONY: spare-trial-checks
spare-trial-checks: spare-trial
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(abspath $(SPARE_TRIAL_DIR)/trial.v) EQ_DIR=build/equiv-trial
	python3 checks/spare_cells.py --def $(SPARE_TRIAL_DIR)/trial.def --floorplan-def $(SPARE_FLOORPLAN) \
	    --mix flow/spare_mix.txt $(foreach lef,$(CHECK_LEFS),--lef $(lef)) > $(SPARE_TRIAL_DIR)/spares.log; \
	    status=$$?; grep -E "^[a-z].*(PASS|FAIL)|^SPARE" $(SPARE_TRIAL_DIR)/spares.log; \
	    [ $$status -ne 0 ] && grep -q "^mix .*FAIL" $(SPARE_TRIAL_DIR)/spares.log

.PHONY: help
help:
	@echo "make test              CI: model, cases, bench, synthesis, layout through routing, sign-off of"
	@echo "                       the placed and routed block, floorplan check, equivalence of both netlists"
	@echo "make sim               every bench run in Verilator"
	@echo "make synth             synthesis at the slow corner (LAGS=$(LAGS))"
	@echo "make pnr-place         floorplan and placement"
	@echo "make pnr-final         layout through detailed routing, timing ECO and the final views"
	@echo "make signoff-ci-layout sign-off checks of the routed block that CI runs"
	@echo "make equiv             equivalence of the synthesized netlist with the RTL"
	@echo "make equiv-routed      equivalence of the routed netlist with the RTL"
	@echo "make checks-final      own checks on the routed block and on their bad inputs"
	@echo "make signoff           synthesis, layout to GDS, own checks and the whole sign-off run"
	@echo "make signoff-run       the whole sign-off run on the layout as it stands"
	@echo "make worst-paths       record of the worst paths, with the last sign-off run's parasitics"
	@echo "make views             hand-off views and power report in build/views; views-check checks them"
	@echo "make eco-final         release 2.1: the metal-only ECO on release 2.0's routed database"
	@echo "make eco-checks        own checks, spare cells and equivalence on the ECO's layout"
	@echo "make eco-views         hand-off views of release 2.1 from the ECO's layout, checked"
