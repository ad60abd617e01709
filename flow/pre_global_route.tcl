# ==============================================================================
# pre_global_route.tcl
# Layer capacity around the macro arrays
# ==============================================================================

# Pins in the array channels leave the arrays sideways over the macros, which
# block M1 to M4, so M6 carries them alone beside its own supply straps, and
# they come down to M4 and M2 in the halo at the arrays' inner edge. These
# three layers keep almost all of their tracks, where the platform takes 25%,
# and are lightly used elsewhere.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.0

# Lockup latches stay x1, as the scan plan has them.
set_dont_use [get_lib_cells {*/DLLx2_* */DLLx3_*}]
