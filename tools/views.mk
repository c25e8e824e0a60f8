# ============================================================================
# views.mk : hand-off views of the routed block and their check
# ============================================================================

# Included files must not take the default goal from the main Makefile.
views_default_goal := $(.DEFAULT_GOAL)

VIEWS_DIR      ?= build/views
VIEWS_WORK     ?= $(VIEWS_DIR)-work
VIEWS_TEST_DIR ?= $(VIEWS_WORK)/test
# The layout that the views are written from
VIEWS_FROM     ?= $(PNR_WORK)
VIEWS_ODB      ?= $(PNR_ECO_RESULTS)/6_final.odb
VIEWS_DEF       = $(VIEWS_FROM)/final.def
VIEWS_RULES     = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_CORNERS   = slow fast
VIEWS_MODES     = func shift
# Functional constraints of the grade whose views these are
VIEWS_FUNC_SDC ?= constraints/func_1600.sdc
VIEWS_LIBS_slow = $(call check_corner_libs,SS)
VIEWS_LIBS_fast = $(call check_corner_libs,FF)

# Threads of each layout session. Under make -j 2 two sessions run side by
# side.
VIEWS_THREADS  ?= 2

# The power report of the three workload runs stands beside the views, at
# the grade's clock.
VIEWS_GRADE       ?= 1600
VIEWS_POWER_REPORT = $(VIEWS_DIR)/power_report.rst
VIEWS_RUN_NAME    ?= views
VIEWS_EXTRA       ?= $(VIEWS_POWER_REPORT)

# The platform has one RC set, so one SPEF serves both corners.
VIEWS_SPEF   = $(VIEWS_DIR)/imb_nominal.spef
VIEWS_LAYOUT = $(VIEWS_DIR)/imb.lef $(VIEWS_DIR)/imb.v $(VIEWS_DIR)/imb_lvs.v $(VIEWS_SPEF)
VIEWS_SDCS   = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/imb_$(mode).sdc)
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/imb_$(corner).lib)
VIEWS_FILES  = $(VIEWS_DIR)/imb.gds $(VIEWS_LAYOUT) $(VIEWS_SDCS) $(VIEWS_MODELS)

views_session = $(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(1) > $(2) 2>&1 \
                || { tail -20 $(2); exit 1; }

.PHONY: views views-check views-check-test views-slow-grade
views: $(VIEWS_FILES) $(VIEWS_EXTRA)

# The 1.47 GHz grade's timing views, constraints and power report, beside
# the layout views of the one layout
VIEWS_SLOW_GRADE_DIR ?= build/views-1470

views-slow-grade: $(VIEWS_SPEF)
	$(MAKE) --no-print-directory VIEWS_DIR=$(VIEWS_SLOW_GRADE_DIR) VIEWS_WORK=$(VIEWS_SLOW_GRADE_DIR)-work \
	    VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_FUNC_SDC=constraints/func.sdc VIEWS_GRADE=1470 \
	    VIEWS_RUN_NAME=$(VIEWS_RUN_NAME)-1470 \
	    $(VIEWS_SLOW_GRADE_DIR)/imb_func.sdc $(VIEWS_SLOW_GRADE_DIR)/imb_shift.sdc \
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLOW_GRADE_DIR)/imb_$(corner).lib) \
	    $(VIEWS_SLOW_GRADE_DIR)/power_report.rst

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The merged layout that sign-off reads, macros included
$(VIEWS_DIR)/imb.gds: $(VIEWS_FROM)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_LAYOUT) &: $(VIEWS_DEF) flow/views_layout.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_RULES=$(VIEWS_RULES) \
	    $(call views_session,flow/views_layout.tcl,$(VIEWS_WORK)/layout.log)

$(VIEWS_DIR)/imb_func.sdc: $(VIEWS_FUNC_SDC)
$(VIEWS_DIR)/imb_shift.sdc: constraints/shift.sdc
$(VIEWS_SDCS): $(VIEWS_DIR)/imb_%.sdc: $(wildcard constraints/*.sdc) flow/views_sdc.tcl $(VIEWS_SPEF)
	VIEWS_MODE=$* VIEWS_SDC=$(if $(filter func,$*),$(VIEWS_FUNC_SDC),constraints/$*.sdc) VIEWS_OUTPUT=$@ VIEWS_WORK=$(VIEWS_WORK) VIEWS_ODB=$(VIEWS_ODB) \
	VIEWS_LIBS_SLOW="$(VIEWS_LIBS_slow)" VIEWS_LIBS_FAST="$(VIEWS_LIBS_fast)" \
	VIEWS_SPEF=$(VIEWS_SPEF) \
	    $(call views_session,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log)

$(VIEWS_DIR)/imb_%.lib: $(VIEWS_DIR)/imb_func.sdc $(VIEWS_SPEF) flow/views_model.tcl
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SDC=$< VIEWS_SPEF=$(VIEWS_SPEF) \
	VIEWS_OUTPUT=$@ VIEWS_WORK=$(VIEWS_WORK) VIEWS_ODB=$(VIEWS_ODB) \
	    $(call views_session,flow/views_model.tcl,$(VIEWS_WORK)/model_$*.log)

# The own power check on the routed netlist, with its layout and extracted
# parasitics, then the report
$(VIEWS_POWER_REPORT): $(VIEWS_FROM)/final.v $(VIEWS_FROM)/final.spef $(VIEWS_FROM)/final.def checks/power_doc.py
	mkdir -p $(@D)
	$(MAKE) --no-print-directory power-report CHECK_GRADE=$(VIEWS_GRADE) CHECK_NETLIST=$(VIEWS_FROM)/final.v \
	    CHECK_SPEF=$(VIEWS_FROM)/final.spef CHECK_DEF=$(VIEWS_FROM)/final.def \
	    POWER_RUN_NAME=$(VIEWS_RUN_NAME) POWER_REPORT=$@

# ----------------------------------------------------------------------------
# Agreement of the views
# ----------------------------------------------------------------------------

# The check takes the views as they stand and never rebuilds them.
VIEWS_CHECK_DIR = $(VIEWS_WORK)/check

views_check = python3 checks/views_check.py --work $(1) --def $(VIEWS_DEF) --lef $(2) \
    --netlist $(VIEWS_DIR)/imb.v --lvs-netlist $(VIEWS_DIR)/imb_lvs.v \
    $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/imb_$(corner).lib \
        $(foreach library,$(VIEWS_LIBS_$(corner)),--library $(corner)=$(library))) \
    --sdc func=$(3) --sdc shift=$(4)

views-check:
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call views_check,$(VIEWS_CHECK_DIR),$(VIEWS_DIR)/imb.lef,$(VIEWS_DIR)/imb_func.sdc,$(VIEWS_DIR)/imb_shift.sdc)

# Copies of two views are damaged: the LEF loses the pin upd_valid, and the
# functional SDC names a port that the block does not have. The check must
# fail on both.
VIEWS_BAD_LEF = $(VIEWS_TEST_DIR)/imb_no_upd_valid.lef
VIEWS_BAD_SDC = $(VIEWS_TEST_DIR)/imb_func_unknown_port.sdc

views_expect_failure = status=$$?; cat $(1); \
    if [ $$status -ne 0 ] && grep -q "^VIEWS FAIL$$" $(1) && grep -q $(2) $(1) && grep -q $(3) $(1); then \
        echo "failed as expected"; \
    else echo "error: the check did not fail on its bad views"; exit 1; fi

views-check-test:
	rm -rf $(VIEWS_TEST_DIR)
	mkdir -p $(VIEWS_TEST_DIR)
	awk '/^  PIN upd_valid$$/ { skip = 1 } !skip { print } /^  END upd_valid$$/ { skip = 0 }' \
	    $(VIEWS_DIR)/imb.lef > $(VIEWS_BAD_LEF)
	sed 's/\[get_ports {upd_valid}\]/[get_ports {upd_valid_late}]/' \
	    $(VIEWS_DIR)/imb_func.sdc > $(VIEWS_BAD_SDC)
	! cmp -s $(VIEWS_DIR)/imb.lef $(VIEWS_BAD_LEF)
	! cmp -s $(VIEWS_DIR)/imb_func.sdc $(VIEWS_BAD_SDC)
	$(call views_check,$(VIEWS_TEST_DIR)/check,$(VIEWS_BAD_LEF),$(VIEWS_BAD_SDC),$(VIEWS_DIR)/imb_shift.sdc) \
	    > $(VIEWS_TEST_DIR)/check.log 2>&1; \
	    $(call views_expect_failure,$(VIEWS_TEST_DIR)/check.log,"^error: LEF .*upd_valid","^error: sdc func .*upd_valid_late")

.DEFAULT_GOAL := $(views_default_goal)
