# ==============================================================================
# eco_patch_scan_moved.tcl
# ECO patch that moves one scan input
# ==============================================================================

# A buffer of errors[0] that also takes over the scan input of errors[1],
# which the ECO must refuse.
set eco_cells {}
set eco_pins {}
set eco_rewired {}
set eco_clocks {}

lappend eco_cells [list {eco_cell_1} BUFx2_ASAP7_75t_L]
lappend eco_pins [list {eco_cell_1} A old {_002530_}]
lappend eco_pins [list {eco_cell_1} Y new {eco_net_1}]
lappend eco_pins [list {u_rank_state.errors[1]$_DFF_P_} SI new {eco_net_1}]
