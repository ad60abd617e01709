// ============================================================================
// reset_sync.sv
// Asynchronous assert, synchronous release reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic async_rst_n;
  logic first_stage;
  logic second_stage;

  // scan mode holds the reset inactive so that shift is not disturbed
  assign async_rst_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_out = second_stage | scan_mode;

endmodule
