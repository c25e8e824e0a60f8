# ============================================================================
# sim.mk : testbench runs in Verilator and poppy
# ============================================================================

sim_default_goal := $(.DEFAULT_GOAL)

SIM_DIR     ?= build/sim
SIM_THREADS ?= 4
SIM_SEED    ?= 1

design_list  = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(d[sys.argv[1]][sys.argv[2]] if len(sys.argv) > 2 else d[sys.argv[1]]))' $(1) $(2))
SIM_RTL     := $(call design_list,files)
SIM_BENCH   := $(call design_list,bench,files)
SIM_MODELS  := $(wildcard tb/models/*.v)
SIM_RUNS    := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "~") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

$(SIM_DIR)/verilator/imb_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(SIM_THREADS) --top-module imb_tb \
	    -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D) -o imb_tb \
	    $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# Every run of design.json; the simulator's own report follows the bench's
# last line, so the verdict is searched for
.PHONY: sim
sim: $(SIM_DIR)/verilator/imb_tb
	@pass=0; fail=0; \
	for run in $(SIM_RUNS); do \
	    args=$$(echo $$run | tr '~' ' '); \
	    log=$(SIM_DIR)/verilator/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	    timeout 120 $< $$args +period_ns=0.68 > $$log 2>&1; \
	    if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then pass=$$((pass + 1)); \
	    else fail=$$((fail + 1)); echo "FAIL $$args ($$log)"; tail -3 $$log; fi; \
	done; \
	echo "bench runs: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# ----------------------------------------------------------------------------
# poppy
# ----------------------------------------------------------------------------

$(SIM_DIR)/poppy/files.f: design.json
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $@

# One run in four states: make sim-poppy RUN='+test=workload'
RUN ?= +test=workload
.PHONY: sim-poppy
sim-poppy: $(SIM_DIR)/poppy/files.f
	poppy sim -f $< --top imb_tb --seed $(SIM_SEED) $(RUN) +period_ns=0.68

.DEFAULT_GOAL := $(sim_default_goal)
