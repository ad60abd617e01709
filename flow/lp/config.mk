# ==============================================================================
# config.mk
# Layout settings of release 3.0, the low-power implementation
# ==============================================================================

# The grade's settings of flow/config.mk hold; the hooks below replace the
# ones that clock gating changes. TYPHOON_SPEED is 7200 here too.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

TYPHOON_LP                    := $(TYPHOON_FLOW)/lp
export TYPHOON_LP

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Scan flops, then each clock gate's test enable on scan_en
export POST_FLOORPLAN_TCL      = $(TYPHOON_LP)/post_floorplan.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Clock gate enables get their margin while the clocks are ideal.
export PRE_GLOBAL_PLACE_TCL    = $(TYPHOON_LP)/pre_global_place.tcl

# Gates split by place, then the scan stitch and the spares
export POST_GLOBAL_PLACE_TCL   = $(TYPHOON_LP)/post_global_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL             = $(TYPHOON_LP)/pre_cts.tcl
export POST_CTS_TCL            = $(TYPHOON_LP)/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The macro clocks are balanced against their registers, then the scan_clk
# branches are judged in the flow's shift constraints, which
# leave the gates' test enables free.
export POST_GLOBAL_ROUTE_TCL   = $(TYPHOON_LP)/post_global_route.tcl
export TYPHOON_SHIFT_FLOW_SDC  = $(realpath $(TYPHOON_FLOW)/../constraints/scan_shift_flow.sdc)
