# ============================================================================
# config.mk : flow settings of the imb block
# ============================================================================

export FLOW_DIR              := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR                  := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM               = asap7
export DESIGN_NAME            = imb
export DESIGN_NICKNAME        = imb
export SYNTH_NETLIST_FILES   ?= $(PROJECT_DIR)/build/synth/imb_synth.v
export IMB_SDC_FILE          ?= $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE               = $(FLOW_DIR)/flow.sdc

export NUM_CORES             ?= 8
export ASAP7_USE_VT          ?= LVT RVT SLVT
export CORNER                 = WC

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------

MACROS                        = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS        = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros ship one view, which serves both corners.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from the synthesized cell area, rebuilt when the netlist changes
OUTLINE_MK                    = $(or $(WORK_HOME),.)/outline.mk
$(OUTLINE_MK): $(SYNTH_NETLIST_FILES) $(FLOW_DIR)/floorplan.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_DIR)/floorplan.py --netlist $(SYNTH_NETLIST_FILES) \
	  $(foreach lef,$(SC_LEF) $(filter %_1x_220121a.lef,$(ADDITIONAL_LEFS)),--lef $(lef)) \
	  $(foreach macro,$(MACROS),--macro-lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  --output $@
include $(OUTLINE_MK)

export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL   = $(FLOW_DIR)/lane_bands.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_DENSITY          = 0.66
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/band_cells.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the built tree, so timing is repaired only after
# the SDC has been read again.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
# SLVT buffers keep the tree near 270 ps, where LVT ones reach 330 and RVT
# ones 400. Their leakage, for some 1,500 buffers, is under 0.2 mW at TT.
CLOCK_BUFFERS                 = BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CTS_ARGS               = -max_skew 40 -apply_ndr none \
                                -buf_list {$(foreach cell,$(CLOCK_BUFFERS),$(cell)_ASAP7_75t_SL)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M5
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_grt.tcl

# Fillers only: the decap cells carry M1 obstructions, which routed wires
# may already cross when the rows are filled.
export FILL_CELLS             = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/supply_rc.tcl
