# ==============================================================================
# post_global_place.tcl
# Clock gates split by place, scan stitch, spare cells
# ==============================================================================

source $::env(TYPHOON_LP)/gate_clones.tcl
source $::env(TYPHOON_FLOW)/scan_stitch.tcl
source $::env(TYPHOON_LP)/lockup_clocks.tcl
source $::env(TYPHOON_FLOW)/speed/spares.tcl
