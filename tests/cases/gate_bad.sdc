# ============================================================================
# gate_bad.sdc
# Clocks of the clock gate case, in ps
# ============================================================================

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_generated_clock -name half_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_half_buffer/Y]
set_propagated_clock [all_clocks]
