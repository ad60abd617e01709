// ============================================================================
// clock_mux.sv
// Functional or scan clock select at a clock root
// ============================================================================

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // select is static in each mode, so the AND-OR form cannot glitch
  INVx2_ASAP7_75t_R u_select_inverter (
    .Y (select_n),
    .A (select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_scan),
    .B2 (select)
  );

endmodule
