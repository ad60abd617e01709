// ============================================================================
// clock_reset.sv
// Clock roots, half-rate divider and reset synchronizers
// ============================================================================

module clock_reset (
  input  logic core_clk_in,
  input  logic ca_clk_a_in,
  input  logic ca_clk_b_in,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  output logic core_clk,
  output logic half_clk,
  output logic ca_clk_a,
  output logic ca_clk_b,
  output logic core_rst_n,
  output logic half_rst_n,
  output logic half_first,
  output logic half_clk_phase
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  logic half_enable;
  logic half_clk_gated;
  logic half_clk_divided;

  clock_mux u_core_mux (
    .clk_func (core_clk_in),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  clock_mux u_ca_a_mux (
    .clk_func (ca_clk_a_in),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (ca_clk_a)
  );

  clock_mux u_ca_b_mux (
    .clk_func (ca_clk_b_in),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (ca_clk_b)
  );

  // Every second core_clk pulse passes the gate. A gated clock rises in the
  // same simulation step as core_clk, which a register-driven divider does
  // not, so zero-delay simulation matches the silicon.
  clock_gate u_half_gate (
    .clk         (core_clk),
    .enable      (half_enable),
    .test_enable (1'b0),
    .gated_clk   (half_clk_gated)
  );

  // the half_clk generated clock is defined on this buffer's output
  BUFx4_ASAP7_75t_R u_half_buffer (
    .Y (half_clk_divided),
    .A (half_clk_gated)
  );

  clock_mux u_half_mux (
    .clk_func (half_clk_divided),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (half_clk)
  );

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Divider and phase
  // --------------------------------------------------------------------------

  logic phase;

  // The gate passes the core_clk edge that ends a cycle with half_enable high.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      half_enable <= 1'b0;
    end else begin
      half_enable <= ~half_enable;
    end
  end

  // divider copy for the core logic
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      half_first <= 1'b0;
    end else begin
      half_first <= half_enable;
    end
  end

  // high in a cycle that ends on a rising half_clk edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~half_enable;
    end
  end

  // low as soon as the reset is asserted, ahead of the next core_clk edge
  assign half_clk_phase = phase & core_rst_n;

  // --------------------------------------------------------------------------
  // Half reset
  // --------------------------------------------------------------------------

  // half_clk stands still during the core reset, so this release needs two
  // half_clk edges from the running divider
  reset_sync u_half_reset (
    .clk       (half_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (half_rst_n)
  );

endmodule
