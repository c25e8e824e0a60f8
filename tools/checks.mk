# ============================================================================
# checks.mk : the project's own checks and their bad-input tests
# ============================================================================

# Included files must not take the default goal from the main Makefile.
checks_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME       ?= /opt/orfs/flow
CHECKS_DIR      ?= build/checks
CHECK_NETLIST   ?= build/synth/imb_synth.v
CHECK_DEF       ?=
CHECK_SPEF      ?=
CHECK_SEED      ?= 1

# Grade whose clocks the power and clock checks take: 1600 (1.6 GHz, the
# grade the layout is built for) or 1470 (1.47 GHz)
CHECK_GRADE     ?= 1600
GRADE_SDC_1600   = constraints/func_1600.sdc
GRADE_SDC_1470   = constraints/func.sdc
GRADE_PERIOD_1600 = 0.625
GRADE_PERIOD_1470 = 0.68
GRADE_LIMITS_1600 = signoff/imb_1600.limits.toml
GRADE_LIMITS_1470 = signoff/imb.limits.toml
GRADE_SDC        = $(or $(GRADE_SDC_$(CHECK_GRADE)),$(error CHECK_GRADE is $(CHECK_GRADE), not 1600 or 1470))

# A patched copy is checked with its own design file, whose paths count
# from the project's root, and its own testbench, which reads the cases
# beside it.
CHECK_DESIGN    ?= design.json
CHECK_BENCH     ?= tb/imb_tb.sv
check_json      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[2]))[sys.argv[1]]))' $(1) $(CHECK_DESIGN))
CHECK_RTL      := $(call check_json,files)
CHECK_MACROS   := $(call check_json,macros)

# ----------------------------------------------------------------------------
# Platform views
# ----------------------------------------------------------------------------

CHECK_PLATFORM  = $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR   = $(CHECK_PLATFORM)/lib/NLDM
CHECK_LEF_DIR   = $(CHECK_PLATFORM)/lef

# One corner (SS, TT or FF) in every threshold, with the macros' one view
check_corner_libs = $(foreach vt,RVT LVT SLVT, \
    $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
CHECK_TYPICAL_LIBS = $(call check_corner_libs,TT)
CHECK_LEFS      = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(CHECK_MACROS),$(CHECK_LEF_DIR)/$(macro).lef)
CHECK_RC        = $(CHECK_PLATFORM)/setRC.tcl

# The kit models RVT cells only. LVT and SLVT get copies with their own
# suffix, written outside the repository.
CHECK_KIT_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
                   $(CHECK_PLATFORM)/verilog/stdcell/empty.v
CHECK_CELLS_DIR  = $(CHECKS_DIR)/cells
CHECK_MACRO_MODELS = $(foreach macro,$(CHECK_MACROS),tb/models/$(macro).v)

$(CHECK_CELLS_DIR)/stamp: $(CHECK_KIT_MODELS) tools/checks.mk
	mkdir -p $(@D)
	for model in $(CHECK_KIT_MODELS); do \
	    for vt in L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	    done; \
	done
	touch $@

.PHONY: checks check-power check-shares check-xcheck check-clocks check-scan
checks: check-shares check-xcheck check-power check-scan

# ----------------------------------------------------------------------------
# Power ratios
# ----------------------------------------------------------------------------

# A check takes the netlist and layout as they stand and never rebuilds
# them, because synthesis or the layout flow may be running beside it.
# Named by absolute path, these files match none of the build rules.
check_built  = $(abspath $(1))

POWER_RUNS   = idle quarter workload
POWER_DIR    = $(CHECKS_DIR)/power-$(CHECK_GRADE)/$(subst /,_,$(basename $(CHECK_NETLIST)))
POWER_SCOPE  = power_window/bench/dut
# The power runs take their own SRAM models, which hold the read data of an
# idle macro as the silicon does (checks/power_sram.v).
CHECK_CASES  = $(patsubst %tb/imb_tb.sv,%tests/cases,$(CHECK_BENCH))
POWER_SIM    = poppy sim --top power_window -nospecify -initreg random:$(CHECK_SEED) +period_ns=$(GRADE_PERIOD_$(CHECK_GRADE)) \
               checks/power_window.sv $(CHECK_BENCH) $(CHECK_NETLIST) \
               $(CHECK_KIT_MODELS) $(CHECK_CELLS_DIR)/*.v checks/power_sram.v
POWER_INPUTS = $(call check_built,$(CHECK_NETLIST)) checks/power_window.sv $(CHECK_BENCH) checks/power_sram.v \
               $(CHECK_CELLS_DIR)/stamp $(wildcard $(CHECK_CASES)/*/*.hex)

# The first run finds the window and the testbench verdict. The second
# records activity from the window's opening edge, in ticks of 1 ps (the
# testbench's precision), and stops when the window closes.
$(POWER_DIR)/%.log: $(POWER_INPUTS)
	mkdir -p $(@D)
	$(POWER_SIM) +test=$* > $@ 2>&1; echo "SIMULATOR exit $$?" >> $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.log
	rm -f $@
	from=$$(awk '/^WINDOW open_ns/ { printf "%.0f", $$3 * 1000 }' $<); \
	if [ -n "$$from" ]; then \
	    $(POWER_SIM) +test=$* +window_stop --activity $@ \
	        --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $$from \
	        > $(@D)/$*.activity.log 2>&1 || { tail -5 $(@D)/$*.activity.log; rm -f $@; }; \
	fi

# A routed netlist is judged with its extracted parasitics (CHECK_SPEF) and,
# where given, its layout (CHECK_DEF), whose net names are exactly those of
# the parasitics file.
POWER_JUDGE = python3 checks/power_ratios.py --netlist $(CHECK_NETLIST) \
    --sdc $(GRADE_SDC) --scope $(POWER_SCOPE) \
    $(foreach lib,$(CHECK_TYPICAL_LIBS),--lib $(lib)) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
    $(if $(CHECK_DEF),--def $(CHECK_DEF) --rc $(CHECK_RC)) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

check-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).log $(POWER_DIR)/$(run).saif)
	$(POWER_JUDGE) --work $(POWER_DIR) > $(POWER_DIR)/power.rpt; \
	    status=$$?; cat $(POWER_DIR)/power.rpt; exit $$status

# ----------------------------------------------------------------------------
# Power report
# ----------------------------------------------------------------------------

# The hand-off report takes the routed netlist with its layout and extracted
# parasitics, named as for checks-final, and the run name from the caller.
# Old check results are removed first, so that a check that stops early
# leaves nothing for the report to read. The share check's status also
# counts the SLVT share, so it is not used here, and the report refuses a
# share report without its gated line and verdict. A figure that misses its
# limit is written into the report, and the target then fails.
POWER_REPORT    ?= $(CHECKS_DIR)/power_report.rst
POWER_RUN_NAME  ?=
POWER_SHARES     = $(POWER_DIR)/shares.rpt
POWER_LIMITS     = $(GRADE_LIMITS_$(CHECK_GRADE))
POWER_DOCUMENT   = python3 checks/power_doc.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef $(CHECK_SPEF) \
    $(foreach lib,$(CHECK_TYPICAL_LIBS),--lib $(lib)) --limits $(POWER_LIMITS) \
    $(POWER_BASELINE_ARGS)
power_routed     = test -n "$(CHECK_DEF)" && test -n "$(CHECK_SPEF)" \
    || { echo "error: the power report needs the routed block (CHECK_NETLIST, CHECK_DEF, CHECK_SPEF)"; exit 1; }

.PHONY: power-report
power-report:
	@test -n "$(strip $(POWER_RUN_NAME))" || { echo "error: POWER_RUN_NAME is not set"; exit 1; }
	@$(power_routed)
	rm -f $(POWER_DIR)/power.rpt $(POWER_SHARES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-power; power=$$?; \
	    python3 checks/netlist_shares.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) > $(POWER_SHARES); \
	    $(POWER_DOCUMENT) --work $(POWER_DIR) --shares $(POWER_SHARES) --run-name "$(POWER_RUN_NAME)" \
	        --output $(POWER_REPORT); report=$$?; \
	    [ $$power -eq 0 ] && [ $$report -eq 0 ]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The latest layout of the flow, unless one is named
CLOCK_DEF       ?= $(firstword $(wildcard build/pnr/final.def build/pnr/5_route.def \
                                          build/pnr/4_cts.def build/pnr/3_place.def))
CLOCK_SDC       ?= $(GRADE_SDC)
CLOCK_DIR        = $(CHECKS_DIR)/clocks-$(CHECK_GRADE)/$(subst /,_,$(basename $(CLOCK_DEF)))$(if $(CHECK_SPEF),_extracted)
CLOCK_CORNERS    = slow typical fast
CLOCK_LIBS_slow    = $(call check_corner_libs,SS)
CLOCK_LIBS_typical = $(call check_corner_libs,TT)
CLOCK_LIBS_fast    = $(call check_corner_libs,FF)

# Resets and scan ports are bounded without the clock's latency, so their
# registers may sit anywhere on the tree.
CLOCK_FREE_PORTS ?= core_rst_n cfg_rst_n scan_*

$(CLOCK_DIR)/%.log: $(call check_built,$(CLOCK_DEF) $(CHECK_SPEF)) checks/clock_tree.tcl $(CLOCK_SDC) $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	CLOCK_CORNER=$* CLOCK_LIBS="$(CLOCK_LIBS_$*)" CLOCK_LEFS="$(CHECK_LEFS)" \
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_RC=$(CHECK_RC) CLOCK_SDC=$(CLOCK_SDC) \
	CLOCK_FREE_PORTS="$(CLOCK_FREE_PORTS)" \
	    openroad -exit -no_init checks/clock_tree.tcl > $@ 2>&1; echo "exit $$?" >> $@

check-clocks: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner).log)
	@test -n "$(CLOCK_DEF)" || { echo "error: no layout under build/pnr"; echo "CLOCKS FAIL"; exit 1; }
	@echo "layout        $(CLOCK_DEF)"
	@grep -h "^utilization\|^parasitics\|^tree \|^bounds\|^ports" $(CLOCK_DIR)/typical.log
	@grep -h "^libraries" $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner).log)
	@for corner in $(CLOCK_CORNERS); do \
	    grep -h "^clock \|^core_clk \|^cfg_clk \|^error\|^no clock tree\|^Error" $(CLOCK_DIR)/$$corner.log \
	        | sed "s/^error/error ($$corner)/"; \
	done | awk '!seen[$$0]++'
	@if grep -L "^CLOCKS PASS" $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner).log) | grep -q .; then \
	    echo "CLOCKS FAIL"; exit 1; \
	fi; echo "CLOCKS PASS"

# ----------------------------------------------------------------------------
# Gated flops and SLVT share
# ----------------------------------------------------------------------------

# A layout (CHECK_DEF) adds its fill, tap and decap cells to the count,
# which the routed netlist is written without.
check-shares:
	python3 checks/netlist_shares.py --netlist $(CHECK_NETLIST) $(if $(CHECK_DEF),--def $(CHECK_DEF))

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_SIM = poppy sim --seed $(CHECK_SEED) $(CHECK_RTL) $(CHECK_MACRO_MODELS) \
             tb/models/ICGx1_ASAP7_75t_R.v $(dir $(CHECK_BENCH))xcheck_tb.sv

check-xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) --top xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	    grep -v "warning:" $(XCHECK_DIR)/xcheck.log | grep -v "^ "; \
	    test $$status -eq 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The trace gives each chain's length and polarity, and the simulation
# shifts a pattern through the netlist and must see exactly those. The
# simulation runs even where the trace fails, to show the broken chain at
# its pins.
SCAN_NETLIST   ?= build/pnr/final.v
SCAN_DIR        = $(CHECKS_DIR)/scan/$(subst /,_,$(basename $(SCAN_NETLIST)))
SCAN_CELLS      = $(foreach model,$(CHECK_KIT_MODELS), \
                      $(foreach vt,L SL,$(CHECK_CELLS_DIR)/$(basename $(notdir $(model)))_$(vt).v))
scan_sim        = poppy sim --top scan_shift_tb -nospecify --threads 2 --seed $(CHECK_SEED) \
                  +seed=$(CHECK_SEED) checks/scan_shift_tb.sv $(1) \
                  $(CHECK_KIT_MODELS) $(SCAN_CELLS) $(CHECK_MACRO_MODELS)

check-scan: $(CHECK_CELLS_DIR)/stamp
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.f
	@python3 checks/scan_chains.py --netlist $(SCAN_NETLIST) --bench-arguments $(SCAN_DIR)/chains.f \
	    > $(SCAN_DIR)/trace.rpt 2>&1; trace=$$?; cat $(SCAN_DIR)/trace.rpt; \
	test -f $(SCAN_DIR)/chains.f && lengths="-f $(SCAN_DIR)/chains.f"; \
	$(call scan_sim,$(SCAN_NETLIST)) $$lengths > $(SCAN_DIR)/shift.log 2>&1; shift=$$?; \
	grep -v "warning" $(SCAN_DIR)/shift.log | grep -v "^ "; \
	if [ $$trace -eq 0 ] && [ $$shift -eq 0 ] && grep -q "^SCAN TRACE PASS" $(SCAN_DIR)/trace.rpt \
	        && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift.log; then \
	    echo "SCAN PASS"; \
	else echo "SCAN FAIL"; exit 1; fi

# One flop of one chain is bypassed in a copy of the routed netlist. The
# check must fail on that chain and no other, in the trace and in the
# simulation. The copy is then simulated once more against the intact
# netlist's chains, so that the simulation is seen to fail on its own.
SCAN_TEST_DIR   = $(CHECKS_DIR)/tests/scan_skip
SCAN_SKIPPED    = $(SCAN_TEST_DIR)/scan_skip.v

$(SCAN_SKIPPED): $(call check_built,$(SCAN_NETLIST)) tests/cases/checks/scan_skip.py checks/scan_chains.py
	mkdir -p $(@D)
	python3 tests/cases/checks/scan_skip.py --netlist $(SCAN_NETLIST) --output $@

# Failure lines of a log (prefix, chain number, suffix) name the bypassed
# chain alone
scan_failures   = chain=$$(sed -n "2s/^.* chain \([0-9]*\) bypasses .*/\1/p" $(SCAN_SKIPPED)); \
                  grep -q "$(2)$$chain $(3)" $(1) \
                      || { echo "error: no failure of chain $$chain in $(1)"; exit 1; }; \
                  grep "$(2)[0-9][0-9]* $(3)" $(1) | grep -v "$(2)$$chain " | grep . \
                      && { echo "error: another chain fails in $(1)"; exit 1; }; \
                  echo "chain $$chain alone fails in $(1)"

check-scan-test: $(SCAN_SKIPPED) $(CHECK_CELLS_DIR)/stamp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_NETLIST=$(SCAN_SKIPPED) \
	    > $(SCAN_TEST_DIR)/check.log 2>&1; \
	    $(call expect_failure,$(SCAN_TEST_DIR)/check.log,"^SCAN FAIL$$")
	@$(call scan_failures,$(SCAN_TEST_DIR)/check.log,^error: chain ,)
	@$(call scan_failures,$(SCAN_TEST_DIR)/check.log,^chain *,.*FAIL$$)
	python3 checks/scan_chains.py --netlist $(SCAN_NETLIST) --bench-arguments $(SCAN_TEST_DIR)/intact.f \
	    > $(SCAN_TEST_DIR)/intact.rpt
	$(call scan_sim,$(SCAN_SKIPPED)) -f $(SCAN_TEST_DIR)/intact.f > $(SCAN_TEST_DIR)/intact.log 2>&1; \
	    $(call expect_failure,$(SCAN_TEST_DIR)/intact.log,"^SCAN SHIFT FAIL$$")
	@$(call scan_failures,$(SCAN_TEST_DIR)/intact.log,^chain *,.*FAIL$$)
	mkdir -p $(CHECKS_DIR)/tests
	python3 checks/scan_chains.py --netlist tests/cases/checks/scan_spare.v > $(CHECKS_DIR)/tests/scan_spare.log; \
	    $(call expect_failure,$(CHECKS_DIR)/tests/scan_spare.log,"^error: spare flop spare_c00_flop0 is on a chain")

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check runs once on an input that must fail it, and the target fails
# unless the check fails for that reason.
.PHONY: check-tests check-power-test check-shares-test check-xcheck-test check-clocks-test check-scan-test \
        power-report-test
check-tests: check-shares-test check-xcheck-test check-clocks-test check-power-test check-scan-test \
             power-report-test

expect_failure = status=$$?; cat $(1); \
    if [ $$status -ne 0 ] && grep -q $(2) $(1); then echo "failed as expected"; \
    else echo "error: the check did not fail on its bad input"; exit 1; fi

check-shares-test:
	mkdir -p $(CHECKS_DIR)/tests
	python3 checks/netlist_shares.py --netlist tests/cases/checks/gating_ungated.v \
	    > $(CHECKS_DIR)/tests/gating_ungated.log; \
	    $(call expect_failure,$(CHECKS_DIR)/tests/gating_ungated.log,"^gated flops .*FAIL$$")
	python3 checks/netlist_shares.py --netlist tests/cases/checks/slvt_heavy.v \
	    > $(CHECKS_DIR)/tests/slvt_heavy.log; \
	    $(call expect_failure,$(CHECKS_DIR)/tests/slvt_heavy.log,"^SLVT cells .*FAIL$$")
	python3 checks/netlist_shares.py --netlist tests/cases/checks/gating_spare.v \
	    > $(CHECKS_DIR)/tests/gating_spare.log
	grep -q "^spare flops left out of the gated share: 2$$" $(CHECKS_DIR)/tests/gating_spare.log

check-xcheck-test:
	mkdir -p $(CHECKS_DIR)/tests
	$(XCHECK_SIM) tests/cases/checks/xcheck_forced_x.sv --top xcheck_forced_x \
	    > $(CHECKS_DIR)/tests/xcheck_forced_x.log 2>&1; \
	    $(call expect_failure,$(CHECKS_DIR)/tests/xcheck_forced_x.log,"upd_valid is .*x$$")

SKEWED_DEF = $(CHECKS_DIR)/tests/clock_skewed.def

$(SKEWED_DEF): tests/cases/checks/clock_skewed.v tests/cases/checks/clock_skewed_def.tcl
	mkdir -p $(@D)
	CLOCK_LEFS="$(CHECK_LEFS)" SKEWED_NETLIST=tests/cases/checks/clock_skewed.v SKEWED_DEF=$@ \
	    openroad -exit -no_init tests/cases/checks/clock_skewed_def.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

check-clocks-test: $(SKEWED_DEF)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clocks \
	    CLOCK_DEF=$(SKEWED_DEF) CLOCK_SDC=tests/cases/checks/clock_skewed.sdc CHECK_SPEF= \
	    > $(CHECKS_DIR)/tests/clock_skewed.log 2>&1; \
	    $(call expect_failure,$(CHECKS_DIR)/tests/clock_skewed.log,"^core_clk .*FAIL$$")

# The quarter-load activity stands in for the idle run: a run whose slot
# stays open, so the ingress registers and lanes keep toggling.
POWER_TEST_DIR = $(CHECKS_DIR)/tests/power_open_slot

check-power-test: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).log $(POWER_DIR)/$(run).saif)
	mkdir -p $(POWER_TEST_DIR)
	cp $(POWER_DIR)/quarter.log $(POWER_TEST_DIR)/idle.log
	cp $(POWER_DIR)/quarter.activity.log $(POWER_TEST_DIR)/idle.activity.log
	cp $(POWER_DIR)/quarter.saif $(POWER_TEST_DIR)/idle.saif
	cp $(POWER_DIR)/quarter.log $(POWER_DIR)/quarter.saif $(POWER_DIR)/workload.log $(POWER_DIR)/workload.saif \
	    $(POWER_DIR)/quarter.activity.log $(POWER_DIR)/workload.activity.log \
	    $(POWER_TEST_DIR)
	$(POWER_JUDGE) --work $(POWER_TEST_DIR) > $(POWER_TEST_DIR)/power.rpt; \
	    $(call expect_failure,$(POWER_TEST_DIR)/power.rpt,"^idle / full .*FAIL$$")

# A quarter-load run whose window never closed, and a full-load run without
# its activity file
	rm -rf $(POWER_TEST_DIR)/no_window $(POWER_TEST_DIR)/no_activity
	mkdir -p $(POWER_TEST_DIR)/no_window $(POWER_TEST_DIR)/no_activity
	for run in $(POWER_RUNS); do \
	    cp $(POWER_DIR)/$$run.log $(POWER_DIR)/$$run.activity.log $(POWER_DIR)/$$run.saif $(POWER_TEST_DIR)/no_window; \
	    cp $(POWER_DIR)/$$run.log $(POWER_DIR)/$$run.activity.log $(POWER_DIR)/$$run.saif $(POWER_TEST_DIR)/no_activity; \
	done
	grep -v "^WINDOW close_ns" $(POWER_DIR)/quarter.log > $(POWER_TEST_DIR)/no_window/quarter.log
	rm $(POWER_TEST_DIR)/no_activity/workload.saif
	$(POWER_JUDGE) --work $(POWER_TEST_DIR)/no_window > $(POWER_TEST_DIR)/no_window/power.rpt; \
	    $(call expect_failure,$(POWER_TEST_DIR)/no_window/power.rpt,"^error: .*quarter.log: the measurement window")
	$(POWER_JUDGE) --work $(POWER_TEST_DIR)/no_activity > $(POWER_TEST_DIR)/no_activity/power.rpt; \
	    $(call expect_failure,$(POWER_TEST_DIR)/no_activity/power.rpt,"^error: .*workload.saif: missing")

# The report is written from the share report of a netlist with ungated
# flops, and must show the miss and fail. It must then refuse a full-load
# session report without its counts of nets by activity origin.
POWER_REPORT_TEST_DIR = $(CHECKS_DIR)/tests/power_report

power-report-test: check-power
	@$(power_routed)
	rm -rf $(POWER_REPORT_TEST_DIR)
	mkdir -p $(POWER_REPORT_TEST_DIR)/no_origins
	python3 checks/netlist_shares.py --netlist tests/cases/checks/gating_ungated.v \
	    > $(POWER_REPORT_TEST_DIR)/ungated_shares.rpt || true
	$(POWER_DOCUMENT) --work $(POWER_DIR) --shares $(POWER_REPORT_TEST_DIR)/ungated_shares.rpt --run-name test \
	    --output $(POWER_REPORT_TEST_DIR)/ungated.rst > $(POWER_REPORT_TEST_DIR)/ungated.log; \
	    $(call expect_failure,$(POWER_REPORT_TEST_DIR)/ungated.log,"^gated flops .*FAIL$$")
	grep "^Flip-flops behind clock gates .*NOT MET$$" $(POWER_REPORT_TEST_DIR)/ungated.rst
	python3 checks/netlist_shares.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	    > $(POWER_REPORT_TEST_DIR)/shares.rpt || true
	for run in $(POWER_RUNS); do \
	    cp $(POWER_DIR)/$$run.log $(POWER_DIR)/$$run.power.rpt $(POWER_REPORT_TEST_DIR)/no_origins; \
	done
	cp $(POWER_DIR)/power.rpt $(POWER_REPORT_TEST_DIR)/no_origins
	grep -v "^net_activity " $(POWER_DIR)/workload.power.rpt > $(POWER_REPORT_TEST_DIR)/no_origins/workload.power.rpt
	$(POWER_DOCUMENT) --work $(POWER_REPORT_TEST_DIR)/no_origins --shares $(POWER_REPORT_TEST_DIR)/shares.rpt \
	    --run-name test --output $(POWER_REPORT_TEST_DIR)/no_origins.rst > $(POWER_REPORT_TEST_DIR)/no_origins.log; \
	    $(call expect_failure,$(POWER_REPORT_TEST_DIR)/no_origins.log,"^error: .*workload.power.rpt: .*no count of nets")
	test ! -e $(POWER_REPORT_TEST_DIR)/no_origins.rst

# A check report that lost the split line of one unit
	mkdir -p $(POWER_REPORT_TEST_DIR)/no_unit
	for run in $(POWER_RUNS); do \
	    cp $(POWER_DIR)/$$run.log $(POWER_DIR)/$$run.power.rpt $(POWER_REPORT_TEST_DIR)/no_unit; \
	done
	grep -v "^energy " $(POWER_DIR)/power.rpt > $(POWER_REPORT_TEST_DIR)/no_unit/power.rpt
	$(POWER_DOCUMENT) --work $(POWER_REPORT_TEST_DIR)/no_unit --shares $(POWER_REPORT_TEST_DIR)/shares.rpt \
	    --run-name test --output $(POWER_REPORT_TEST_DIR)/no_unit.rst > $(POWER_REPORT_TEST_DIR)/no_unit.log; \
	    $(call expect_failure,$(POWER_REPORT_TEST_DIR)/no_unit.log,"^error: .*no split line for unit 'energy'")
	test ! -e $(POWER_REPORT_TEST_DIR)/no_unit.rst

# A check report that lost the split line of one class. The line of the
# lanes' term registers is taken, which a netlist without that stage keeps
# with 0 cells.
	mkdir -p $(POWER_REPORT_TEST_DIR)/no_class
	for run in $(POWER_RUNS); do \
	    cp $(POWER_DIR)/$$run.log $(POWER_DIR)/$$run.power.rpt $(POWER_REPORT_TEST_DIR)/no_class; \
	done
	grep -v "^lanes: term registers " $(POWER_DIR)/power.rpt > $(POWER_REPORT_TEST_DIR)/no_class/power.rpt
	$(POWER_DOCUMENT) --work $(POWER_REPORT_TEST_DIR)/no_class --shares $(POWER_REPORT_TEST_DIR)/shares.rpt \
	    --run-name test --output $(POWER_REPORT_TEST_DIR)/no_class.rst > $(POWER_REPORT_TEST_DIR)/no_class.log; \
	    $(call expect_failure,$(POWER_REPORT_TEST_DIR)/no_class.log,"^error: .*no split line for class 'lanes: term registers'")
	test ! -e $(POWER_REPORT_TEST_DIR)/no_class.rst

.DEFAULT_GOAL := $(checks_default_goal)

# ----------------------------------------------------------------------------
# Failing setup endpoints by register class
# ----------------------------------------------------------------------------

# Every setup endpoint of a routed netlist below CLASS_BOUND (ps) at the
# slow corner, with the parasitics of a sign-off run, grouped by class
CLASS_NETLIST ?= $(PNR_WORK)/final.v
CLASS_SPEF    ?= $(SIGNOFF_OUT)/parasitics/SS.spef
CLASS_SDC     ?= constraints/func_1600.sdc
CLASS_DIR     ?= build/checks/classes
CLASS_BOUND   ?= 0
CLASS_TITLE   ?= Failing setup endpoints by class

.PHONY: slack-classes
slack-classes:
	mkdir -p $(CLASS_DIR)
	CLASS_LIBS="$(call check_corner_libs,SS)" CLASS_LEFS="$(CHECK_LEFS)" CLASS_NETLIST=$(CLASS_NETLIST) \
	CLASS_SPEF=$(CLASS_SPEF) CLASS_SDC=$(CLASS_SDC) CLASS_BOUND=$(CLASS_BOUND) \
	CLASS_OUTPUT=$(CLASS_DIR)/ends.tsv \
	    openroad -no_splash -no_init -threads 1 -exit checks/slack_classes.tcl > $(CLASS_DIR)/session.log 2>&1 \
	    || { tail -5 $(CLASS_DIR)/session.log; exit 1; }
	grep -q "CLASSES DONE" $(CLASS_DIR)/session.log
	python3 checks/slack_classes.py --ends $(CLASS_DIR)/ends.tsv --title "$(CLASS_TITLE)" \
	    --output $(CLASS_DIR)/classes.rst
