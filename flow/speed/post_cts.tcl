# ==============================================================================
# post_cts.tcl
# Tree-step hook of the speed grade
# ==============================================================================

source $::env(TYPHOON_FLOW)/post_cts.tcl

# Empty clock buffers
# The chain restitch destroys the lockup latches of placement and makes new
# ones on the previous flop's leaf, so the leaf buffers that the tree built
# for the old latches drive nothing. They are taken out here, and the step
# stops if any clock buffer is still without a load.
source $::env(TYPHOON_FLOW)/speed/clock_buffers.tcl
remove_empty_clock_buffers {core_clk ca_clk_a ca_clk_b scan_clk}
check_clock_buffers {core_clk ca_clk_a ca_clk_b scan_clk}
