# ============================================================================
# skew_bad.sdc
# Clocks of the unbalanced tree case, in ps
# ============================================================================

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clock_reset.u_half_buffer/Y]
create_clock -name ca_clk_a -period 1176 [get_ports ca_clk_a]
create_clock -name ca_clk_b -period 1176 [get_ports ca_clk_b]
set_propagated_clock [all_clocks]
