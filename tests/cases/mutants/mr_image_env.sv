// ============================================================================
// mr_image_env.sv
// mr_image with half_first made as the top's clock unit makes it (low in
// reset, then low, low, high and alternating) and sweep_done, as at the
// top, never high while this unit sweeps; for the mutant proofs only
// ============================================================================

module mr_image_env
  import typhoon_pkg::*;
#(
  parameter int SUBCHANNEL    = 0,
  parameter int LOGICAL_RANKS = 4
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           clear,
  input  logic           scan_en,
  input  logic           others_swept,
  output logic           swept,
  input  command_t [3:0] commands,
  input  logic           query_valid,
  input  logic [31:0]    query_data,
  output logic           answer_valid,
  output logic [63:0]    answer_data,
  output logic [15:0]    mrw_drops
);

  logic half_enable;
  logic half_first;
  logic sweep_done;

  // the top's sweep_done is the AND of every unit's swept flag
  assign sweep_done = swept & others_swept;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      half_enable <= 1'b0;
      half_first  <= 1'b0;
    end else begin
      half_enable <= ~half_enable;
      half_first  <= half_enable;
    end
  end

  mr_image #(.SUBCHANNEL(SUBCHANNEL), .LOGICAL_RANKS(LOGICAL_RANKS)) u_mr_image (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .half_first   (half_first),
    .clear        (clear),
    .scan_en      (scan_en),
    .sweep_done   (sweep_done),
    .swept        (swept),
    .commands     (commands),
    .query_valid  (query_valid),
    .query_data   (query_data),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .mrw_drops    (mrw_drops)
  );

endmodule
