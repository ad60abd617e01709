// ============================================================================
// mr_image_query_matches.sv
// Invariant of the mode-register image for the mutant proofs only: at a
// query read, at most one of the active MRW and the queue entries holds the
// query's address
// ============================================================================

module mr_image_query_matches
  import typhoon_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           clear,
  input  logic           scan_en,
  input  logic           others_swept,
  input  command_t [3:0] commands,
  input  logic           query_valid,
  input  logic [31:0]    query_data,
  output logic           bad
);

  logic        swept;
  logic        answer_valid;
  logic [63:0] answer_data;
  logic [15:0] mrw_drops;

  mr_image_env #(.SUBCHANNEL(0), .LOGICAL_RANKS(4)) u_env (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .clear        (clear),
    .scan_en      (scan_en),
    .others_swept (others_swept),
    .swept        (swept),
    .commands     (commands),
    .query_valid  (query_valid),
    .query_data   (query_data),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .mrw_drops    (mrw_drops)
  );

  always_comb begin
    int hits;
    hits = 0;
    if (u_env.u_mr_image.active.valid && (u_env.u_mr_image.active.address == u_env.u_mr_image.query_address)) begin
      hits++;
    end
    for (int e = 0; e < 8; e++) begin
      if (u_env.u_mr_image.queue[e].valid && (u_env.u_mr_image.queue[e].address == u_env.u_mr_image.query_address)) begin
        hits++;
      end
    end
    bad = u_env.u_mr_image.query_read && (hits > 1);
  end

endmodule
