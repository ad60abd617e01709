# ==============================================================================
# post_pdn.tcl
# M7 reservation and port placement after the grid
# ==============================================================================

# The reservation follows the grid because the grid builder drops any M7
# strap within its keep-out of an obstruction, and the M7 pins sit at
# exactly one spacing from the reserved tracks.
source $::env(TYPHOON_FLOW)/reserve_m7.tcl
source $::env(TYPHOON_FLOW)/pins.tcl
