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

# Earlier builds that the power report sets its figures beside. Releases 3.0
# and 3.1 are taken at the grade of the report (CHECK_GRADE, 1600 or 1470).
POWER_BASELINE_ARGS = --baseline "Release 1.0, published=runs/reports/power-1.0-published.txt" \
                      --baseline "Release 1.0, corrected=runs/reports/power-1.0-corrected.txt" \
                      --baseline "Release 3.0 (views-3.0)=runs/reports/power-3.0-$(CHECK_GRADE).txt" \
                      --baseline "Release 3.1 (views-3.1)=runs/reports/power-3.1-$(CHECK_GRADE).txt"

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
# Bank assertions on a forced collision
# ----------------------------------------------------------------------------

# Each bank wrapper asserts that no read falls in a write cycle. In a copy of
# the RTL each bank's read request is also raised in its write cycles, and
# the workload run must then stop on that wrapper's assertion.
ASSERT_DIR      = build/bank-assert
ASSERT_BANKS    = power sinr share
ASSERT_FORCE_power = s/\.keep_word        (power_slot_read\[code\])/.keep_word        (power_slot_read[code] | power_write[code])/
ASSERT_FORCE_sinr  = s/\.keep_word        (sinr_slot_read\[code\])/.keep_word        (sinr_slot_read[code] | sinr_write[code])/
ASSERT_FORCE_share = s/\.keep_word        (stage_read\[1\])/.keep_word        (stage_read[1] | share_write)/

.PHONY: bank-assert-test
bank-assert-test:
	rm -rf $(ASSERT_DIR)
	for bank in $(ASSERT_BANKS); do \
	    dir=$(ASSERT_DIR)/$$bank; mkdir -p $$dir/rtl; cp $(RTL_LIST) $$dir/rtl/; \
	    case $$bank in power) force='$(ASSERT_FORCE_power)';; sinr) force='$(ASSERT_FORCE_sinr)';; \
	                   share) force='$(ASSERT_FORCE_share)';; esac; \
	    sed -i "$$force" $$dir/rtl/imb_update.sv; \
	    if cmp -s rtl/imb_update.sv $$dir/rtl/imb_update.sv; then echo "error: no collision forced on $$bank"; exit 1; fi; \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module imb_tb -Mdir $$dir/obj \
	        $$(for file in $(notdir $(RTL_LIST)); do echo $$dir/rtl/$$file; done) $(wildcard tb/models/*.v) tb/imb_tb.sv \
	        > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	    $$dir/obj/Vimb_tb +test=workload +period_ns=0.625 > $$dir/run.log 2>&1; \
	    if grep -q "Assertion failed in .*u_$$bank" $$dir/run.log && ! grep -q "^BENCH PASS" $$dir/run.log; then \
	        echo "$$bank: $$(grep -m1 'Assertion failed' $$dir/run.log)"; \
	    else echo "error: the $$bank bank's assertion did not fire"; exit 1; fi; \
	done
	@echo "BANK ASSERTIONS FIRE"

# ----------------------------------------------------------------------------
# Energy gates on disabled pairs
# ----------------------------------------------------------------------------

# A checker bound into the energy unit asserts that the square and lag-sum
# gates stay closed for a pair whose lanes are both disabled. The RTL must
# pass the runs below, each of which reads such pairs. In a copy whose
# select_on loads 1 when it should hold, the quarter-load run must stop on
# the checker. That copy opens the gates only while a disabled pair waits in
# the select stage on a full queue, which the quarter-load run reaches.
SELECT_DIR       = build/select-gate
SELECT_CHECK     = checks/select_gate_check.sv
SELECT_RUNS      = +test=quarter+then=held +test=fields+then=openers +test=clear+seed=5+then=floor \
                   +test=readback+seed=6+then=windows +test=resets+then=pipeline +test=slots+seed=7 \
                   +test=random+seed=1 +test=random+seed=2+then=top
SELECT_STUCK_RUN = +test=quarter +then=held
SELECT_STUCK     = s/^      select_on <= read_on;$$/      select_on <= read_on;\n    end\n    else begin\n      select_on <= 1'\''b1;/

.PHONY: select-gate-test
select-gate-test:
	rm -rf $(SELECT_DIR)
	for copy in rtl stuck; do \
	    dir=$(SELECT_DIR)/$$copy; mkdir -p $$dir/rtl; cp $(RTL_LIST) $$dir/rtl/; \
	    if [ $$copy = stuck ]; then \
	        sed -i '$(SELECT_STUCK)' $$dir/rtl/imb_energy.sv; \
	        if cmp -s rtl/imb_energy.sv $$dir/rtl/imb_energy.sv; then echo "error: select_on not changed"; exit 1; fi; \
	    fi; \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module imb_tb -Mdir $$dir/obj \
	        $$(for file in $(notdir $(RTL_LIST)); do echo $$dir/rtl/$$file; done) $(wildcard tb/models/*.v) \
	        tb/imb_tb.sv $(SELECT_CHECK) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	done
	for run in $(SELECT_RUNS); do \
	    log=$(SELECT_DIR)/rtl/$$(echo $${run#+} | tr '+=' ',-').log; \
	    $(SELECT_DIR)/rtl/obj/Vimb_tb $$(echo $$run | sed 's/+/ +/g') +period_ns=0.625 > $$log 2>&1; status=$$?; \
	    held=$$(sed -n 's/^SELECT GATE \([0-9]*\) disabled pairs held$$/\1/p' $$log); \
	    if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "Assertion failed\|%Error" $$log; then \
	        echo "error: $$run fails on the RTL ($$log)"; exit 1; fi; \
	    if [ -z "$$held" ] || [ "$$held" -eq 0 ]; then echo "error: $$run reads no disabled pair"; exit 1; fi; \
	    echo "rtl $$run: BENCH PASS, $$held disabled pairs held"; \
	done
	log=$(SELECT_DIR)/stuck/run.log; \
	$(SELECT_DIR)/stuck/obj/Vimb_tb $(SELECT_STUCK_RUN) +period_ns=0.625 > $$log 2>&1; \
	if grep -q "Assertion failed in .*u_select_gate_check" $$log && ! grep -q "^BENCH PASS" $$log; then \
	    echo "stuck $(SELECT_STUCK_RUN): $$(grep -m1 'Assertion failed' $$log)"; \
	else echo "error: the select gate check did not fire on select_on held at 1 ($$log)"; exit 1; fi
	@echo "SELECT GATE CHECK PASS"

# ----------------------------------------------------------------------------
# CONTROL.CLEAR at the end of a clear
# ----------------------------------------------------------------------------

# The bench writes CONTROL.CLEAR so that the core first sees the request from
# 8 core_clk edges before the end of a running clear to 3 after it, and
# expects a second clear only for a request seen after the end. The RTL must
# pass. In a copy that takes the request at either of its two core_clk edges
# the request seen first at the last edge of the clear starts a second clear,
# and the bench must fail at offset +0.
CLEAR_DIR   = build/clear-request
CLEAR_BENCH = checks/clear_request_tb.sv
CLEAR_OLD   = s/clear_request && !clear_request_seen && !clearing/clear_request \&\& !clearing/

.PHONY: clear-request-test
clear-request-test:
	rm -rf $(CLEAR_DIR)
	for copy in rtl before; do \
	    dir=$(CLEAR_DIR)/$$copy; mkdir -p $$dir/rtl; cp $(RTL_LIST) $$dir/rtl/; \
	    if [ $$copy = before ]; then \
	        sed -i '$(CLEAR_OLD)' $$dir/rtl/imb_update.sv; \
	        if cmp -s rtl/imb_update.sv $$dir/rtl/imb_update.sv; then echo "error: the clear guard not changed"; exit 1; fi; \
	    fi; \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --top-module clear_request_tb \
	        -Mdir $$dir/obj $$(for file in $(notdir $(RTL_LIST)); do echo $$dir/rtl/$$file; done) \
	        $(wildcard tb/models/*.v) $(CLEAR_BENCH) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	    timeout 300 $$dir/obj/Vclear_request_tb > $$dir/run.log 2>&1; echo $$? > $$dir/status; \
	done
	log=$(CLEAR_DIR)/rtl/run.log; grep "^trial\|^ERROR" $$log; \
	if [ $$(cat $(CLEAR_DIR)/rtl/status) -ne 0 ] || ! grep -q "^CLEAR REQUEST PASS$$" $$log; then \
	    echo "error: the RTL fails the clear request test ($$log)"; exit 1; fi
	log=$(CLEAR_DIR)/before/run.log; grep "FAIL$$" $$log; \
	if [ $$(cat $(CLEAR_DIR)/before/status) -ne 0 ] && grep -q "^CLEAR REQUEST FAIL$$" $$log && \
	   grep -q "offset +0 .*FAIL$$" $$log; then \
	    echo "before: failed as expected at offsets $$(grep 'FAIL$$' $$log | sed -n 's/.*offset \([-+][0-9]*\) .*/\1/p' | sort -un | xargs)"; \
	else echo "error: the copy with the old clear guard passes at offset +0 ($$log)"; exit 1; fi
	@echo "CLEAR REQUEST PASS"

# ----------------------------------------------------------------------------
# Latency at another size
# ----------------------------------------------------------------------------

# The workload run of the bench on a copy of the RTL whose LAGS default is
# LAGS_CHECK, with the workload case generated for that size. The other
# cases assume the size built, so only the workload runs.
LAGS_CHECK ?= 5
LAGS_DIR   ?= build/lags$(LAGS_CHECK)

# An edit of the copy's energy unit, for the latency check's own test
LAGS_EDIT  ?=

.PHONY: lags-latency
lags-latency:
	rm -rf $(LAGS_DIR)
	mkdir -p $(LAGS_DIR)/rtl $(LAGS_DIR)/tb
	cp $(RTL_LIST) $(LAGS_DIR)/rtl/
	sed -i 's/parameter int LAGS = 2$$/parameter int LAGS = $(LAGS_CHECK)/' $(LAGS_DIR)/rtl/imb.sv
	grep -q "parameter int LAGS = $(LAGS_CHECK)$$" $(LAGS_DIR)/rtl/imb.sv
	$(if $(LAGS_EDIT),sed -i '$(LAGS_EDIT)' $(LAGS_DIR)/rtl/imb_energy.sv; \
	    ! cmp -s rtl/imb_energy.sv $(LAGS_DIR)/rtl/imb_energy.sv)
	cp tb/imb_tb.sv $(LAGS_DIR)/tb/
	$(PYTHON) model/gen_cases.py --lags $(LAGS_CHECK) --run workload --out $(LAGS_DIR)/tests/cases
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module imb_tb -Mdir $(LAGS_DIR)/obj \
	    $(addprefix $(LAGS_DIR)/rtl/,$(notdir $(RTL_LIST))) $(wildcard tb/models/*.v) $(LAGS_DIR)/tb/imb_tb.sv \
	    > $(LAGS_DIR)/build.log 2>&1 || { tail -20 $(LAGS_DIR)/build.log; exit 1; }
	$(LAGS_DIR)/obj/Vimb_tb +test=workload +period_ns=0.625 > $(LAGS_DIR)/run.log 2>&1; \
	    status=$$?; grep "FIGURE\|BENCH" $(LAGS_DIR)/run.log; \
	    [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(LAGS_DIR)/run.log

# The workload's latency at each size against the specification's figures
# (section Per-field schedule). The locked bench bounds the latency at 64
# cycles only, so a cycle lost on the update path would pass it unseen.
LATENCY_FIGURES = 2:60 3:61 4:61 5:62

.PHONY: latency-check latency-check-test
latency-check:
	@status=0; for entry in $(LATENCY_FIGURES); do \
	    lags=$${entry%:*}; expected=$${entry#*:}; \
	    $(MAKE) --no-print-directory lags-latency LAGS_CHECK=$$lags LAGS_DIR=$(LATENCY_DIR)/lags$$lags \
	        > $(LATENCY_DIR).lags$$lags.log 2>&1 || { echo "LAGS $$lags: run failed"; status=1; continue; }; \
	    measured=$$(sed -n 's/^FIGURE update_latency_cycles //p' $(LATENCY_DIR)/lags$$lags/run.log); \
	    if [ "$$measured" = "$$expected" ]; then echo "LAGS $$lags: latency $$measured cycles, as specified"; \
	    else echo "LAGS $$lags: latency '$$measured' cycles, specified $$expected: FAIL"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "LATENCY PASS"; else echo "LATENCY FAIL"; exit 1; fi

LATENCY_DIR ?= build/latency

# The energy unit reading one cycle early, in a copy at LAGS 2: the check
# must fail on it.
LATENCY_EARLY = s/reading       <= close_delay\[1\]/reading       <= close_delay[0]/

latency-check-test:
	mkdir -p build
	$(MAKE) --no-print-directory latency-check LATENCY_FIGURES=2:60 LATENCY_DIR=build/latency-test \
	    LAGS_EDIT='$(LATENCY_EARLY)' > build/latency-test.log 2>&1; \
	    status=$$?; cat build/latency-test.log | grep "^LAGS\|^LATENCY"; \
	    if [ $$status -ne 0 ] && grep -q "^LAGS 2: latency '59' cycles, specified 60: FAIL" build/latency-test.log; then \
	        echo "failed as expected"; else echo "error: the latency check did not fail on its bad input"; exit 1; fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-function signoff-early signoff signoff-run
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

signoff-early: $(PNR_WORK)/3_place.def
	signoff run $(FAST_SIGNOFF_CONFIG) --early $< --out build/signoff/early

# The README's picture: the routed block's picture, cut to 128 colours
doc/imb_layout.png: $(PNR_WORK)/final.png
	convert $< -colors 128 PNG8:$@

# The run record's picture of the spare clusters (red) and decap (green)
runs/route-2.0-plan.png: $(PNR_WORK)/plan.png
	convert $< -resize 600x -colors 64 PNG8:$@

# Every level from the committed files to GDS, then the own checks and the
# whole sign-off runs of the one layout at both grades, 1.6 GHz (imb_1600)
# and 1.47 GHz (imb). Each goes ahead when an earlier one fails, and the
# target then fails.
SIGNOFF_JOBS       ?= 8
SIGNOFF_ARGS       ?=
SIGNOFF_OUT        ?= build/signoff/imb
FAST_SIGNOFF_CONFIG = signoff/imb_1600.toml
FAST_SIGNOFF_OUT   ?= build/signoff/imb_1600

signoff:
	$(MAKE) --no-print-directory pnr-final
	$(MAKE) --no-print-directory -k own-checks; checks=$$?; \
	    $(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(FAST_SIGNOFF_CONFIG) SIGNOFF_OUT=$(FAST_SIGNOFF_OUT); \
	    fast=$$?; \
	    $(MAKE) --no-print-directory signoff-run; slow=$$?; \
	    echo "own checks exit $$checks, sign-off exit $$fast (imb_1600), $$slow (imb)"; \
	    [ $$checks -eq 0 ] && [ $$fast -eq 0 ] && [ $$slow -eq 0 ]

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
# The function mode's constraints of the grade that SIGNOFF_OUT signed off:
# func (1.47 GHz) or func_1600 (1.6 GHz)
PATHS_FUNC_SDC ?= func

.PHONY: worst-paths worst-paths-test
worst-paths:
	mkdir -p $(PATHS_DIR)
	test -f $(SIGNOFF_OUT)/report.json || { echo "error: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	for session in $(PATHS_SESSIONS); do \
	    mode=$${session%-*}; corner=$${session#*-}; kit=$$([ $$corner = slow ] && echo SS || echo FF); \
	    libs="$(call check_corner_libs,SS)"; [ $$kit = FF ] && libs="$(call check_corner_libs,FF)"; \
	    WORST_MODE=$$mode WORST_CORNER=$$corner WORST_LIBS="$$libs" WORST_LEFS="$(CHECK_LEFS)" \
	    WORST_NETLIST=$(PNR_WORK)/final.v WORST_SPEF=$(SIGNOFF_OUT)/parasitics/$$kit.spef \
	    WORST_SDC=constraints/$$([ $$mode = func ] && echo $(PATHS_FUNC_SDC) || echo $$mode).sdc \
	    WORST_OUTPUT=$(PATHS_DIR)/$$session.tsv \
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

# The steps run in four lanes side by side: the function at both grades and
# the CONTROL.CLEAR test, the layout with its sign-off at 1.6 GHz, the early
# sign-off once the block is placed, and the checks of the routed block once
# it is routed. Each step runs even when an earlier one failed, so that one
# run shows every failure, and the layout steps need synthesis and stop with
# it.
CI_LANE_FUNCTION     = model-test cases-check signoff-ci signoff-ci-fast clear-request-test
CI_LANE_LAYOUT       = synth pnr-place pnr-check pnr-final signoff-ci-layout
CI_LANE_EARLY        = after:pnr-place signoff-early
CI_LANE_ROUTED       = after:pnr-final equiv equiv-routed checks-final
CI_SIGNOFF_DIR  ?= build/signoff
CI_SIGNOFF_JOBS ?= 4
CI_LAYOUT_JOBS  ?= 8

# Either netlist is proved in under a minute. A search that runs far longer
# ends without an answer, which fails anyway, so CI cuts it short.
CI_EQ_WALL_S    ?= 900

# Unconstrained endpoints, SDC names that match nothing, macros, supply
# connections, routing and slack of the routed block
CI_LAYOUT_CHECKS = constrained,sdc,macros,grid,routing,slack

.PHONY: test signoff-ci signoff-ci-fast signoff-ci-layout
test:
	CI_MAKE_ARGS="EQ_WALL_S=$(CI_EQ_WALL_S)" .ci/steps "$(CI_LANE_FUNCTION)" "$(CI_LANE_LAYOUT)" \
	    "$(CI_LANE_EARLY)" "$(CI_LANE_ROUTED)"

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
	    --out $(CI_SIGNOFF_DIR)/ci

# The bench at 1.6 GHz
signoff-ci-fast:
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_SIGNOFF_JOBS) --out $(CI_SIGNOFF_DIR)/ci-fast

# The configuration names the layout and netlist that this judges (those of
# build/pnr and build/synth), whatever PNR_WORK and SYNTH_DIR say. The layout
# is built for the faster grade, so it is judged at that grade.
signoff-ci-layout:
	signoff run $(FAST_SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) -j $(CI_LAYOUT_JOBS) \
	    --out $(CI_SIGNOFF_DIR)/ci-layout

# Own checks on the routed block: power ratios and clock trees at three
# corners with the 1.6 GHz clocks, gated flops and SLVT share, scan shift,
# the four-state reset run, and each check once on its bad input
FINAL_CHECKS = CHECK_NETLIST=$(PNR_WORK)/final.v CHECK_SPEF=$(PNR_WORK)/final.spef \
               CHECK_DEF=$(PNR_WORK)/final.def CLOCK_DEF=$(PNR_WORK)/final.def \
               SCAN_NETLIST=$(PNR_WORK)/final.v

.PHONY: checks-final own-checks
checks-final:
	$(MAKE) --no-print-directory -k -j 3 checks check-clocks check-tests check-spares check-spares-test \
	    check-pins check-pins-test $(FINAL_CHECKS)

# Pins of the routed block at release 2.1's places, and the check once on
# each damaged copy
PIN_DEF ?= $(PNR_WORK)/final.def

.PHONY: check-pins check-pins-test
check-pins: $(PIN_DEF)
	python3 checks/pin_places.py --def $(PIN_DEF) --places flow/pin_places.tcl

check-pins-test: $(PIN_DEF)
	python3 checks/pin_places_test.py --def $(PIN_DEF) --places flow/pin_places.tcl --work $(CHECKS_DIR)/pins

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

# Utilization, keep-outs, pins and chains of the placed block, the checks
# on the routed block, the update latency at every size and the energy
# unit's gates on disabled pairs, and CONTROL.CLEAR at the end of a clear
own-checks:
	$(MAKE) --no-print-directory -k pnr-check pnr-check-test checks-final checks-slow-grade \
	    latency-check latency-check-test select-gate-test clear-request-test

# Power ratios and clock trees of the routed block at the 1.47 GHz clocks
.PHONY: checks-slow-grade
checks-slow-grade:
	$(MAKE) --no-print-directory -k -j 2 check-power check-clocks CHECK_GRADE=1470 $(FINAL_CHECKS)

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
	@echo "make signoff           synthesis, layout to GDS, own checks and both grades' whole sign-off runs"
	@echo "make signoff-run       the whole sign-off run on the layout as it stands"
	@echo "make worst-paths       record of the worst paths, with the last sign-off run's parasitics"
	@echo "make views             hand-off views and power report in build/views; views-check checks them"
	@echo "make views-slow-grade  Liberty, constraints and power report of the 1.47 GHz grade in build/views-1470"
	@echo "make bank-assert-test  each bank wrapper's read/write assertion seen to fire on a forced collision"
	@echo "make select-gate-test  energy gates shut for disabled pairs, and the check seen to fire with select_on stuck"
	@echo "make clear-request-test CONTROL.CLEAR near the end of a clear, and the test seen to fail on the old guard"
	@echo "make lags-latency      the workload on a copy of the RTL at LAGS_CHECK (default 5)"
	@echo "make latency-check     the workload's latency at LAGS 2 to 5 against the specification"
