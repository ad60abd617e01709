# ==============================================================================
# post_global_route.tcl
# Macro clock balance, then the scan_clk branches
# ==============================================================================

source $::env(TYPHOON_LP)/macro_balance.tcl
source $::env(TYPHOON_LP)/scan_clk_balance.tcl
