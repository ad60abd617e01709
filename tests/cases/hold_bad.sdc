# ============================================================================
# hold_bad.sdc
# Clocks and CA input of the hold case, in ps
# ============================================================================

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clock_reset.u_half_buffer/Y]
create_clock -name ca_clk_a -period 1176 [get_ports ca_clk_a]
set_propagated_clock [all_clocks]
set_input_delay -clock ca_clk_a -min 120 [get_ports {ca_a_word[0]}]
set_input_delay -clock ca_clk_a -max 620 [get_ports {ca_a_word[0]}]
