# ============================================================================
# pnr.mk : layout stages on laypnr through the ORFS make flow
# ============================================================================

# Included files must not take the default goal from the main Makefile.
pnr_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME       ?= /opt/orfs/flow
PNR_EXE         ?= /usr/local/bin/laypnr
LAYOUT_EXE      ?= openroad
PNR_THREADS     ?= 8
PNR_WORK        ?= build/pnr
PNR_NETLIST     ?= $(SYNTH_DIR)/imb_synth.v
PNR_SDC         ?= $(BUILD_SDC)
PNR_RESULTS      = $(PNR_WORK)/results/asap7/imb/base
PNR_ECO_RESULTS  = $(PNR_WORK)/results/asap7/imb/eco
PNR_FLOW_ARGS   ?=

# The platform assigns DONT_USE_CELLS itself, so only the command line can
# change it: DFFHQx4 has no scan twin, and the SDFH scan flops must stay
# free for sizing. The platform's *xp* bars the weak cells; its families are
# named here one by one, which leaves the HB delay cells to hold repair.
PNR_WEAK_CELLS   = A HA INV MAJ NAND NOR O X
PNR_DONT_USE     = *x1p*_ASAP7* $(foreach family,$(PNR_WEAK_CELLS),$(family)*xp*_ASAP7*) \
                   SDFL* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(PNR_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  IMB_SDC_FILE=$(abspath $(PNR_SDC)) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" \
  $(PNR_FLOW_ARGS)

CONSTRAINT_FILES  = $(wildcard constraints/*.sdc) flow/flow.sdc
FLOORPLAN_SOURCES = flow/config.mk flow/scan_swap.tcl flow/macros.tcl \
                    flow/lane_bands.tcl flow/tapcell.tcl flow/spare_cells.tcl flow/spare_mix.txt flow/pdn.tcl
PLACE_SOURCES     = flow/scan_stitch.tcl flow/pre_global_place.tcl flow/post_global_place.tcl \
                    flow/pins.tcl flow/pin_places.tcl flow/band_cells.tcl flow/place_repair.tcl
CTS_SOURCES       = flow/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl \
                    flow/port_buffers.tcl
GRT_SOURCES       = flow/pre_grt.tcl flow/decap_cells.tcl
ECO_SOURCES       = flow/eco.tcl
FINAL_SOURCES     = flow/supply_rc.tcl

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-eco pnr-final pnr-picture \
        pnr-check pnr-check-test

pnr-floorplan: $(PNR_WORK)/2_floorplan.def
pnr-place: $(PNR_WORK)/3_place.def $(PNR_WORK)/3_place_timing.rpt
pnr-cts: $(PNR_WORK)/4_cts.def $(PNR_WORK)/4_cts_timing.rpt
pnr-grt: $(PNR_WORK)/5_1_grt.def
pnr-route: $(PNR_WORK)/5_route.def $(PNR_WORK)/5_route_timing.rpt
pnr-eco: $(PNR_ECO_RESULTS)/5_route.odb
pnr-final: $(PNR_WORK)/final.def $(PNR_WORK)/final.gds $(PNR_WORK)/final.v $(PNR_WORK)/final.spef \
           $(PNR_WORK)/final_timing.rpt $(PNR_WORK)/final.png

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage runs by its do- target, so that a stage whose scripts changed
# is redone alone from the saved database of the stage before.
$(PNR_RESULTS)/1_synth.odb: $(PNR_NETLIST) $(CONSTRAINT_FILES)
	$(ORFS) synth

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(FLOORPLAN_SOURCES)
	$(ORFS) do-floorplan

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/2_floorplan.odb $(PLACE_SOURCES)
	$(ORFS) do-place

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(CTS_SOURCES)
	$(ORFS) do-cts

$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(GRT_SOURCES)
	$(ORFS) do-5_1_grt

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage repairs the routed database, and the final stage (report,
# DEF and GDS) runs as its own flow variant on the result.
$(PNR_ECO_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_route.odb $(ECO_SOURCES)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_RESULTS_DIR=$(abspath $(PNR_ECO_RESULTS))

$(PNR_ECO_RESULTS)/6_final.gds: $(PNR_ECO_RESULTS)/5_route.odb $(FINAL_SOURCES)
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

$(PNR_WORK)/final.def: $(PNR_ECO_RESULTS)/6_final.gds
	cp $(PNR_ECO_RESULTS)/6_final.def $@

$(PNR_WORK)/final.gds: $(PNR_ECO_RESULTS)/6_final.gds
	cp $< $@

# Routed netlist and its parasitics, for the own checks and equivalence
$(PNR_WORK)/final.v $(PNR_WORK)/final.spef: $(PNR_WORK)/final.%: $(PNR_ECO_RESULTS)/6_final.gds
	cp $(PNR_ECO_RESULTS)/6_final.$* $@

# DEF copies for the checks and for tools that cannot read the database
$(PNR_WORK)/%.def: $(PNR_RESULTS)/%.odb
	$(ORFS) $*.odb.def
	cp $(PNR_RESULTS)/$*.odb.def $@

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

$(PNR_WORK)/%_timing.rpt: $(PNR_RESULTS)/%.odb flow/report_timing.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) \
	  RUN_LOG_NAME_STEM=$*_timing ODB_FILE=$(abspath $<) > $@

$(PNR_WORK)/final_timing.rpt: $(PNR_ECO_RESULTS)/6_final.gds flow/report_timing.tcl
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/report_timing.tcl) \
	  RUN_LOG_NAME_STEM=6_final_timing ODB_FILE=$(abspath $(PNR_ECO_RESULTS))/6_final.odb > $@

# The picture is drawn by OpenROAD from the DEF, since the placer draws none.
pnr-picture: $(PNR_WORK)/3_place.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) \
	  IMAGE_FILE=$(abspath $(PNR_WORK))/3_place.png \
	  CONGESTION_FILE=$(abspath $(PNR_WORK))/3_place_rudy.png \
	  $(ORFS) run OPENROAD_EXE=$(LAYOUT_EXE) RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=3_place_picture

# The routed block, for the README
.PHONY: pnr-picture-final
pnr-picture-final: $(PNR_WORK)/final.png

$(PNR_WORK)/final.png: $(PNR_WORK)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) PICTURE_ROUTED=1 \
	  $(ORFS) run OPENROAD_EXE=$(LAYOUT_EXE) RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=6_final_picture

# The spare clusters (red outlines) and decap cells (green) over the placed
# cells of the routed block
$(PNR_WORK)/plan.png: $(PNR_WORK)/final.def flow/plan_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $(PNR_WORK))/plan_cells.png \
	  SPARE_BOXES=$(abspath $(PNR_WORK))/plan_spares.txt DECAP_BOXES=$(abspath $(PNR_WORK))/plan_decap.txt \
	  $(ORFS) run OPENROAD_EXE=$(LAYOUT_EXE) RUN_SCRIPT=$(abspath flow/plan_picture.tcl) \
	  RUN_LOG_NAME_STEM=plan_picture
	mapfile -t decap < $(PNR_WORK)/plan_decap.txt; mapfile -t spares < $(PNR_WORK)/plan_spares.txt; \
	    arguments=(-fill 'rgba(0,190,0,0.9)' -stroke none); \
	    for shapes in "$${decap[@]}"; do arguments+=(-draw "$$shapes"); done; \
	    arguments+=(-fill none -stroke red -strokewidth 2); \
	    for shapes in "$${spares[@]}"; do arguments+=(-draw "$$shapes"); done; \
	    convert $(PNR_WORK)/plan_cells.png "$${arguments[@]}" $@

# Blockage densities are read from the floorplan, since the flow turns
# partial blockages soft after global placement.
pnr-check: $(PNR_WORK)/3_place.def $(PNR_WORK)/2_floorplan.def
	python3 flow/check_floorplan.py --def $< --floorplan-def $(PNR_WORK)/2_floorplan.def --config flow/config.mk

pnr-check-test: $(PNR_WORK)/3_place.def $(PNR_WORK)/2_floorplan.def
	python3 flow/check_floorplan_test.py --def $< --floorplan-def $(PNR_WORK)/2_floorplan.def \
	  --config flow/config.mk

.DEFAULT_GOAL := $(pnr_default_goal)
