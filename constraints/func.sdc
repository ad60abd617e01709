# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
# The file is read before and after clock tree synthesis (::clock_tree_built).

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in functional operation, so every clock mux selects its
# functional clock and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs in scan shift only and stands still here, so it needs no
# input delay in this mode.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

# 1176 ps for releases 1.0 and 1.1. The DDR5-7200 speed grade passes its
# period in TYPHOON_PERIOD_PS (the mode's vars in its sign-off configuration,
# the environment in its flow).
set core_period 1176
if {[info exists ::env(TYPHOON_PERIOD_PS)]} {
  set core_period $::env(TYPHOON_PERIOD_PS)
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

# ----------------------------------------------------------------------------
# half_clk
# ----------------------------------------------------------------------------

# The half-rate clock is a clock gate's output that passes one core_clk pulse
# out of two, so it rises at master edges 1 and 5 and falls at edge 2. It is
# defined on the buffer behind the gate, the root of the half_clk tree.
create_generated_clock -name half_clk \
  -source [get_ports core_clk] \
  -edges {1 2 5} \
  [get_pins u_clock_reset.u_half_buffer/Y]

# ----------------------------------------------------------------------------
# ca_clk_a and ca_clk_b
# ----------------------------------------------------------------------------

set ca_period $core_period

create_clock -name ca_clk_a -period $ca_period [get_ports ca_clk_a]
create_clock -name ca_clk_b -period $ca_period [get_ports ca_clk_b]

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their arcs and checks carry 10%.
set typical_macros [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $typical_macros
set_timing_derate -cell_delay -late 1.10 $typical_macros
set_timing_derate -cell_check -early 1.10 $typical_macros
set_timing_derate -cell_check -late 1.10 $typical_macros

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# CA inputs
# ----------------------------------------------------------------------------

# Timed against the forwarded clock at its pin: valid 620 ps after the edge,
# held 120 ps.
set ca_a_inputs [get_ports {ca_a_word[*] ca_a_valid}]
set ca_b_inputs [get_ports {ca_b_word[*] ca_b_valid}]

set_input_delay -clock ca_clk_a -max 620 $ca_a_inputs
set_input_delay -clock ca_clk_a -min 120 $ca_a_inputs
set_input_delay -clock ca_clk_b -max 620 $ca_b_inputs
set_input_delay -clock ca_clk_b -min 120 $ca_b_inputs

# ----------------------------------------------------------------------------
# Engine interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set half_arrival [at_mean_arrival half_clk]

set engine_inputs [get_ports {eng_req_valid eng_req_data[*] eng_rsp_ready eng_pred_ready}]
set engine_outputs [get_ports {eng_req_ready eng_rsp_valid eng_rsp_data[*] eng_pred_valid eng_pred_data[*]}]

set_input_delay {*}$half_arrival -max 940 $engine_inputs
set_input_delay {*}$half_arrival -min 60 $engine_inputs
set_output_delay {*}$half_arrival -max 1060 $engine_outputs
set_output_delay {*}$half_arrival -min -40 $engine_outputs

# ----------------------------------------------------------------------------
# Other core_clk ports
# ----------------------------------------------------------------------------

# 40% of the period outside the block, the default port budget
set core_budget [expr {0.4 * $core_period}]
set core_arrival [at_mean_arrival core_clk]

set core_inputs [get_ports {scan_in[*]}]
set core_outputs [get_ports {half_clk_phase scan_out[*]}]

set_input_delay {*}$core_arrival -max $core_budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $core_budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n ca_a_rst_n ca_b_rst_n}]

# The resets are asserted asynchronously and released through a reset_sync in
# each domain, so their paths keep only a one-cycle bound and no hold check.
set_max_delay $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# CA capture crossings
# ----------------------------------------------------------------------------

# The CA FIFO storage, its Gray pointers and the reset handshake cross between
# each CA clock and core_clk through two-flop synchronizers. One period bounds
# the skew between pointer bits, and hold is left to the synchronizers.
set_max_delay $ca_period -ignore_clock_latency -from [get_clocks ca_clk_a] -to [get_clocks core_clk]
set_max_delay $ca_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ca_clk_a]
set_max_delay $ca_period -ignore_clock_latency -from [get_clocks ca_clk_b] -to [get_clocks core_clk]
set_max_delay $ca_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ca_clk_b]
set_false_path -hold -from [get_clocks ca_clk_a] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ca_clk_a]
set_false_path -hold -from [get_clocks ca_clk_b] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ca_clk_b]
