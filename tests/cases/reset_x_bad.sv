// ============================================================================
// reset_x_bad.sv
// Stand-in design whose response valid has no reset
// ============================================================================

module typhoon_cst (
  input  logic        core_clk,
  input  logic        rst_n,
  output logic        half_clk_phase,
  input  logic        ca_clk_a,
  input  logic [63:0] ca_a_word,
  input  logic        ca_a_valid,
  input  logic        ca_a_rst_n,
  input  logic        ca_clk_b,
  input  logic [63:0] ca_b_word,
  input  logic        ca_b_valid,
  input  logic        ca_b_rst_n,
  input  logic        eng_req_valid,
  output logic        eng_req_ready,
  input  logic [31:0] eng_req_data,
  output logic        eng_rsp_valid,
  input  logic        eng_rsp_ready,
  output logic [63:0] eng_rsp_data,
  output logic        eng_pred_valid,
  input  logic        eng_pred_ready,
  output logic [63:0] eng_pred_data,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      half_clk_phase <= 1'b0;
      eng_req_ready  <= 1'b0;
      eng_pred_valid <= 1'b0;
    end else begin
      half_clk_phase <= ~half_clk_phase;
      eng_req_ready  <= 1'b1;
      eng_pred_valid <= 1'b0;
    end
  end

  // the planted fault: no reset branch, so the flag stays unknown
  always_ff @(posedge core_clk) begin
    pending <= pending & ~eng_rsp_ready;
  end

  assign eng_rsp_valid = pending;
  assign eng_rsp_data  = '0;
  assign eng_pred_data = '0;
  assign scan_out      = scan_in;

endmodule
