# ============================================================================
# scan_shift.sdc
# Scan shift mode constraints
# ============================================================================

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
# The file is read before and after clock tree synthesis (::clock_tree_built).

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_mode high, so every clock mux selects scan_clk and the
# reset synchronizers stay released, and holds scan_en high, so every scan
# flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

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
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# 40% of the period outside the block, the default port budget
set scan_budget [expr {0.4 * $scan_period}]
set scan_arrival [at_mean_arrival scan_clk]

set shift_inputs [get_ports {
  rst_n
  ca_a_word[*] ca_a_valid ca_a_rst_n
  ca_b_word[*] ca_b_valid ca_b_rst_n
  eng_req_valid eng_req_data[*] eng_rsp_ready eng_pred_ready
  scan_in[*]
}]
set shift_outputs [all_outputs]

set_input_delay {*}$scan_arrival -max $scan_budget $shift_inputs
set_input_delay {*}$scan_arrival -min 0 $shift_inputs
set_output_delay {*}$scan_arrival -max $scan_budget $shift_outputs
set_output_delay {*}$scan_arrival -min 0 $shift_outputs
