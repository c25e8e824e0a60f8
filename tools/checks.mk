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

check_json      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]]))' $(1))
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

.PHONY: checks check-power check-shares check-xcheck check-clocks
checks: check-shares check-xcheck check-power

# ----------------------------------------------------------------------------
# Power ratios
# ----------------------------------------------------------------------------

POWER_RUNS   = idle quarter workload
POWER_DIR    = $(CHECKS_DIR)/power/$(subst /,_,$(basename $(CHECK_NETLIST)))
POWER_SCOPE  = power_window/bench/dut
POWER_SIM    = poppy sim --top power_window -nospecify -initreg random:$(CHECK_SEED) \
               checks/power_window.sv tb/imb_tb.sv $(CHECK_NETLIST) \
               $(CHECK_KIT_MODELS) $(CHECK_CELLS_DIR)/*.v $(CHECK_MACRO_MODELS)
POWER_INPUTS = $(CHECK_NETLIST) checks/power_window.sv tb/imb_tb.sv $(CHECK_MACRO_MODELS) \
               $(CHECK_CELLS_DIR)/stamp $(wildcard tests/cases/*/*.hex)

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

POWER_JUDGE = python3 checks/power_ratios.py --netlist $(CHECK_NETLIST) \
    --sdc constraints/func.sdc --scope $(POWER_SCOPE) \
    $(foreach lib,$(CHECK_TYPICAL_LIBS),--lib $(lib)) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
    $(if $(CHECK_DEF),--def $(CHECK_DEF) --rc $(CHECK_RC)) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

check-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).log $(POWER_DIR)/$(run).saif)
	$(POWER_JUDGE) --work $(POWER_DIR) > $(POWER_DIR)/power.rpt; \
	    status=$$?; cat $(POWER_DIR)/power.rpt; exit $$status

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The latest layout of the flow, unless one is named
CLOCK_DEF       ?= $(firstword $(wildcard build/pnr/final.def build/pnr/5_route.def \
                                          build/pnr/4_cts.def build/pnr/3_place.def))
CLOCK_SDC       ?= constraints/func.sdc
CLOCK_DIR        = $(CHECKS_DIR)/clocks/$(subst /,_,$(basename $(CLOCK_DEF)))
CLOCK_CORNERS    = slow typical fast
CLOCK_LIBS_slow    = $(call check_corner_libs,SS)
CLOCK_LIBS_typical = $(call check_corner_libs,TT)
CLOCK_LIBS_fast    = $(call check_corner_libs,FF)

$(CLOCK_DIR)/%.log: $(CLOCK_DEF) $(CHECK_SPEF) checks/clock_tree.tcl $(CLOCK_SDC) $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	CLOCK_CORNER=$* CLOCK_LIBS="$(CLOCK_LIBS_$*)" CLOCK_LEFS="$(CHECK_LEFS)" \
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_RC=$(CHECK_RC) CLOCK_SDC=$(CLOCK_SDC) \
	    openroad -exit -no_init checks/clock_tree.tcl > $@ 2>&1; echo "exit $$?" >> $@

check-clocks: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner).log)
	@test -n "$(CLOCK_DEF)" || { echo "error: no layout under build/pnr"; echo "CLOCKS FAIL"; exit 1; }
	@echo "layout        $(CLOCK_DEF)"
	@grep "^utilization\|^parasitics\|^tree " $(CLOCK_DIR)/typical.log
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

check-shares:
	python3 checks/netlist_shares.py --netlist $(CHECK_NETLIST)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_SIM = poppy sim --seed $(CHECK_SEED) $(CHECK_RTL) $(CHECK_MACRO_MODELS) \
             tb/models/ICGx1_ASAP7_75t_R.v tb/xcheck_tb.sv

check-xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) --top xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	    grep -v "warning:" $(XCHECK_DIR)/xcheck.log | grep -v "^ "; \
	    test $$status -eq 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check runs once on an input that must fail it, and the target fails
# unless the check fails for that reason.
.PHONY: check-tests check-power-test check-shares-test check-xcheck-test check-clocks-test
check-tests: check-shares-test check-xcheck-test check-clocks-test check-power-test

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
	    CLOCK_DEF=$(SKEWED_DEF) CLOCK_SDC=tests/cases/checks/clock_skewed.sdc \
	    > $(CHECKS_DIR)/tests/clock_skewed.log 2>&1; \
	    $(call expect_failure,$(CHECKS_DIR)/tests/clock_skewed.log,"^core_clk .*FAIL$$")

# The quarter-load activity stands in for the idle run: a run whose slot
# stays open, so the ingress registers and lanes keep toggling.
POWER_TEST_DIR = $(CHECKS_DIR)/tests/power_open_slot

check-power-test: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).log $(POWER_DIR)/$(run).saif)
	mkdir -p $(POWER_TEST_DIR)
	cp $(POWER_DIR)/quarter.log $(POWER_TEST_DIR)/idle.log
	cp $(POWER_DIR)/quarter.saif $(POWER_TEST_DIR)/idle.saif
	cp $(POWER_DIR)/quarter.log $(POWER_DIR)/quarter.saif $(POWER_DIR)/workload.log $(POWER_DIR)/workload.saif \
	    $(POWER_TEST_DIR)
	$(POWER_JUDGE) --work $(POWER_TEST_DIR) > $(POWER_TEST_DIR)/power.rpt; \
	    $(call expect_failure,$(POWER_TEST_DIR)/power.rpt,"^idle / full .*FAIL$$")

.DEFAULT_GOAL := $(checks_default_goal)
