// ============================================================================
// power_breakdown_missing.sv
// Duty monitor bound to a register the RTL lacks
// ============================================================================

`default_nettype none

bind bank_tracker power_duty_group #(.WIDTH(8)) u_power_duty_missing (core_clk, no_such_register, 1'b1);

`default_nettype wire
