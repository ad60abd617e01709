# ==============================================================================
# config.mk
# Layout settings of typhoon_cst
# ==============================================================================

export DESIGN_NAME      = typhoon_cst
export DESIGN_NICKNAME  = typhoon_cst
export PLATFORM         = asap7

TYPHOON_FLOW           := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
TYPHOON_ROOT           := $(realpath $(TYPHOON_FLOW)/..)
export TYPHOON_FLOW

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(TYPHOON_ROOT)/build/synth/typhoon_cst.v
export SDC_FILE            ?= $(TYPHOON_ROOT)/constraints/func.sdc

# The flow unsets SDC_FILE before the clock tree step, which reads it again.
export TYPHOON_SDC_FILE     = $(SDC_FILE)

MACRO_LEF_DIR    = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR    = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS       = $(MACRO_LIB_DIR)/fakeregfile_64x64.lib \
                   $(MACRO_LIB_DIR)/fakeram_256x64.lib

export ADDITIONAL_LEFS  = $(MACRO_LEF_DIR)/fakeregfile_64x64.lef \
                          $(MACRO_LEF_DIR)/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export FLOORPLAN_UTILIZATION   = 52
export FLOORPLAN_ASPECT        = 1.5
export FLOORPLAN_MARGIN        = 0.54
export MACRO_CHANNEL           = 7.2
export MACRO_STACK_SPACING     = 0.072
export MACRO_ROWS_HALO_X       = 3.6
export MACRO_ROWS_HALO_Y       = 1.08
export CHANNEL_MOUTH_DEPTH     = 6.48
export M7_RESERVED_PHASE       = 0

export PRE_FLOORPLAN_TCL       = $(TYPHOON_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL      = $(TYPHOON_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL     = $(TYPHOON_FLOW)/macros.tcl
export PDN_TCL                 = $(TYPHOON_FLOW)/pdn.tcl
export POST_PDN_TCL            = $(TYPHOON_FLOW)/post_pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY           = 0.62
export POST_GLOBAL_PLACE_TCL   = $(TYPHOON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS             = 16

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL             = $(TYPHOON_FLOW)/pre_cts.tcl
export POST_CTS_TCL            = $(TYPHOON_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_ARGS                = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                                 -root_buf BUFx16f_ASAP7_75t_SL -max_skew 50 -apply_ndr none -no_gate_clones

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

export HOLD_SLACK_MARGIN       = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export PRE_GLOBAL_ROUTE_TCL    = $(TYPHOON_FLOW)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 150 -congestion_report_iter_step 50 -verbose

# ------------------------------------------------------------------------------
# Speed grade DDR5-7200 (release 2.0)
# ------------------------------------------------------------------------------

# The grade is a variant of its own, built with TYPHOON_SPEED = 7200 in a
# folder of its own. Its period reaches the constraints in
# TYPHOON_PERIOD_PS. Every setting below is the grade's alone.
ifeq ($(TYPHOON_SPEED),7200)
export TYPHOON_DIE_AREA        = 0 0 225.666 150.412
export TYPHOON_CORE_AREA       = 0.540 0.540 225.126 149.872
export PRE_FLOORPLAN_TCL       = $(TYPHOON_FLOW)/speed/floorplan.tcl

# Clock buffers left without a load after the tree step are taken out.
export POST_CTS_TCL            = $(TYPHOON_FLOW)/speed/post_cts.tcl

# Spare cells for metal-only changes join after the scan stitch.
export POST_GLOBAL_PLACE_TCL   = $(TYPHOON_FLOW)/speed/post_global_place.tcl

# The scan-branch buffers are built and sized after the repair that follows
# global routing, and then kept, so that no later step splits their nets.
export POST_GLOBAL_ROUTE_TCL   = $(TYPHOON_FLOW)/speed/scan_clk_balance.tcl
endif
