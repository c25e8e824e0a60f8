# ============================================================================
# synth.mk : synthesis and equivalence rules
# ============================================================================

# Included files must not take the default goal from the main Makefile.
synth_default_goal := $(.DEFAULT_GOAL)

LAGS          ?= 2
SYNTH_DIR     ?= build/synth
SYNTH_THREADS ?= 4

comma := ,
space := $(subst ,, )

design_json  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]]))' $(1))
RTL_FILES   := $(call design_json,files)
MACROS      := $(call design_json,macros)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(ASAP7_DIR)/lef

# Slow corner (SS, 0.63 V, 100 C) in every threshold, RVT first
SLOW_CELL_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS     = $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LEFS     = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist and layout are built for the 1.6 GHz grade.
BUILD_SDC     ?= constraints/func_1600.sdc
FUNC_SDC_PARTS = $(BUILD_SDC) $(filter constraints/ports_%.sdc constraints/clocks.sdc,$(wildcard constraints/*.sdc))

.PHONY: synth
synth: $(SYNTH_DIR)/imb_synth.v $(SYNTH_DIR)/imb_synth.sdc

# A change of LAGS alone must rebuild the netlist.
$(SYNTH_DIR)/lags: FORCE
	@mkdir -p $(@D)
	@echo $(LAGS) | cmp -s - $@ || echo $(LAGS) > $@

$(SYNTH_DIR)/imb_synth.v: $(RTL_FILES) $(FUNC_SDC_PARTS) tools/synth.tcl design.json $(SYNTH_DIR)/lags
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) LAGS=$(LAGS) SYNTH_THREADS=$(SYNTH_THREADS) \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(BUILD_SDC) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_WIRE_RC=$(ASAP7_DIR)/setRC.tcl \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-04\|SDC-00" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/figures.txt

# The layout flow copies its SDC elsewhere, so this one holds the shared
# pieces in place of their source lines.
$(SYNTH_DIR)/imb_synth.sdc: $(FUNC_SDC_PARTS)
	@mkdir -p $(@D)
	awk '/^source \[file join \$$constraints_dir / { \
	         part = "constraints/" substr($$5, 1, length($$5) - 1); \
	         while ((getline line < part) > 0) print line; \
	         close(part); next } \
	     /^set constraints_dir / { next } \
	     { print }' $(BUILD_SDC) > $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_NETLIST        ?= $(SYNTH_DIR)/imb_synth.v
EQ_STAGES         ?= $(SYNTH_DIR)/stages
EQ_DIR            ?= build/eqcheck
EQ_ROUTED_NETLIST ?= $(PNR_WORK)/final.v
EQ_ROUTED_DIR     ?= build/eqcheck-routed
EQ_WALL_S         ?= 3600

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with every input one level down. The scan
# outputs are taken off both sides because the chains read functional flops.
# Cells whose LEF pins are all supply pins (fill, tap, decap) have no
# function and no Liberty view, so they are dropped from the netlist copy
# and counted in netlist.log. Any other cell stays, for the checker to read.
.PHONY: equiv equiv-routed
equiv: $(EQ_NETLIST) tools/eqcheck.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top imb -G LAGS=$(LAGS) \
	    $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.found \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	awk '$$1 == "MACRO" { macro = $$2; signal = 0 } \
	     $$1 == "PIN" { pin = $$2; use = "SIGNAL" } \
	     $$1 == "USE" && pin != "" { use = $$2 } \
	     $$1 == "END" && pin != "" && $$2 == pin { if (use !~ /^(POWER|GROUND)/) signal = 1; pin = "" } \
	     $$1 == "END" && macro != "" && $$2 == macro { if (!signal) print macro; macro = "" }' \
	    $(SYNTH_LEFS) > $(EQ_DIR)/physical_cells.txt
	perl -0777 -e 'open my $$list, "<", shift; my @cells = split " ", <$$list>;' \
	    -e 'my $$name = $$ARGV[0]; my $$pattern = join "|", map quotemeta, @cells; $$_ = <>;' \
	    -e 'my $$dropped = @cells ? s/^[ \t]*(?:$$pattern)[ \t]+\S+[ \t]*\([^;]*\)[ \t]*;[ \t]*\n//mg : 0;' \
	    -e 's/(module\s+imb\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s;' \
	    -e 's/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/;' \
	    -e 'print; printf STDERR "%s: %d physical-only instances removed\n", $$name, $$dropped;' \
	    $(EQ_DIR)/physical_cells.txt $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v 2> $(EQ_DIR)/netlist.log \
	    || { cat $(EQ_DIR)/netlist.log; exit 1; }
	@cat $(EQ_DIR)/netlist.log
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found; then \
	    grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found; \
	    golden_x=dont_care; \
	else \
	    golden_x=free; \
	fi; \
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(SLOW_CELL_LIBS) $(MACRO_LIBS))))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL_S@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	if [ -d $(EQ_STAGES) ]; then \
	    cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages; \
	    echo "hints: ['in/stages']" >> $(EQ_DIR)/job.yaml; \
	fi
	cd $$(readlink -f $(EQ_DIR)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h Verdict eqcheck.out || tail -5 eqcheck.out; exit $$status; }

# The routed netlist of the layout flow, with its scan flops, lockup latch,
# clock tree and hold buffers, against the same reference. PNR_WORK is set
# only after this file is read, so the netlist is named in the recipe.
equiv-routed:
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(EQ_ROUTED_NETLIST) EQ_DIR=$(EQ_ROUTED_DIR)

.PHONY: FORCE
FORCE:

.DEFAULT_GOAL := $(synth_default_goal)
