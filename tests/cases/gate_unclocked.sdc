# ============================================================================
# gate_unclocked.sdc
# Clock gate case with core_clk left undefined
# ============================================================================

create_clock -name half_clk -period 2222 [get_pins u_clock_reset.u_half_buffer/Y]
set_propagated_clock [all_clocks]
