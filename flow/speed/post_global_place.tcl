# ==============================================================================
# post_global_place.tcl
# Scan stitch, then spare cells
# ==============================================================================

# The spares come after the stitch, so that no chain takes a spare flop.
source $::env(TYPHOON_FLOW)/scan_stitch.tcl
source $::env(TYPHOON_FLOW)/speed/spares.tcl
