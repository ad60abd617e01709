# Bad input of the port-figure search (scripts/ports.mk, port-figures-selftest):
# the block's clocks with no port delays and no bounds, so no path through a
# port is constrained.
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ca_clk_a -period 1111 [get_ports ca_clk_a]
create_clock -name ca_clk_b -period 1111 [get_ports ca_clk_b]
set_propagated_clock [all_clocks]
