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
export IMB_SDC_FILE          ?= $(PROJECT_DIR)/constraints/func_1600.sdc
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

# Outline fixed at RTL freeze (specification, section Floorplan): 5224
# sites by 647 rows, 62.0% of it taken by the frozen netlist's cells and
# macros, and a die of 1.600:1 with the core margin on every side.
export DIE_AREA               = 0 0 286.416 179.010
export CORE_AREA              = 2.160 2.160 284.256 176.850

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
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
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
# Sign-off read port paths up to 4 ps worse than the flow's extraction.
export SETUP_SLACK_MARGIN    ?= 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Decap beside the clock cells (um on each side, rows above and below), the
# lanes' accumulator registers, and along the macros (rows beyond the halo
# above and below, um beside the sides); specification, section Decap.
export DECAP_CLOCK_REACH     ?= 8.0
export DECAP_CLOCK_ROWS      ?= 3
export DECAP_LANE_REACH      ?= 4.0
export DECAP_MACRO_ROWS      ?= 16
export DECAP_MACRO_SIDE      ?= 6.0

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M5
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_grt.tcl

# Fillers only: the decap cells carry M1 obstructions, which routed wires
# may already cross when the rows are filled, so they are placed before
# routing (decap_cells.tcl). The platform appends its decap cells to the
# fill list for every Vt after the first, which only an override stops.
override export FILL_CELLS    = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/supply_rc.tcl
