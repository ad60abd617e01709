// ============================================================================
// ca_decoder_env.sv
// ca_decoder with the block's resets, for the mutant proofs
// ============================================================================

// The decoder's core_rst_n and the reset of the CA FIFO's read side come
// from rst_n as in the block. core_rst_n is made by a reset_sync of rst_n,
// as u_core_reset of the clock unit makes it. The read side has its own
// reset_sync of rst_n and ca_rst_n and a registered copy of it, which
// clears word_valid and in_sync. Apart from that reset, word_valid, in_sync
// and the word are free. With CLEAR at 1, every field of an empty slot is
// cleared at the outputs, because the readers of the commands use only its
// kind (none_payload_env.sv). CLEAR at 0 shows the decoder's own outputs.

module ca_decoder_env
  import typhoon_pkg::*;
#(
  parameter int LOGICAL_RANKS = 4,
  parameter int CLEAR         = 1
) (
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           ca_rst_n,
  input  logic           scan_mode,
  input  logic           half_first,
  input  logic           clear,
  input  logic           in_sync_next,
  input  logic           word_valid_next,
  input  logic [63:0]    word,
  output command_t [3:0] commands,
  output logic [31:0]    slots
);

  // resets
  logic core_rst_n;
  logic read_rst_n;
  logic read_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n & ca_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (read_rst_n)
  );

  always_ff @(posedge core_clk) begin
    read_reset_n <= read_rst_n;
  end

  // FIFO read side
  logic in_sync;
  logic word_valid;

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      in_sync    <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      in_sync    <= in_sync_next;
      word_valid <= word_valid_next;
    end
  end

  // decoder
  command_t [3:0] decoded;

  ca_decoder #(
    .LOGICAL_RANKS (LOGICAL_RANKS)
  ) u_ca_decoder (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .half_first (half_first),
    .clear      (clear),
    .in_sync    (in_sync),
    .word_valid (word_valid),
    .word       (word),
    .commands   (decoded),
    .slots      (slots)
  );

  none_payload_cleared #(
    .CLEAR (CLEAR)
  ) u_clear (
    .commands_in  (decoded),
    .commands_out (commands)
  );

endmodule
