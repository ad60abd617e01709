# ============================================================================
# gate_none.sdc
# Clock of the case without clock gates, in ps
# ============================================================================

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_propagated_clock [all_clocks]
