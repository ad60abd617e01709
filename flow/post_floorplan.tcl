# ==============================================================================
# post_floorplan.tcl
# Scan flop swap after the floorplan
# ==============================================================================

source $::env(TYPHOON_FLOW)/scan_swap.tcl
