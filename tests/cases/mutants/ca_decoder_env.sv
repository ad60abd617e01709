// ============================================================================
// ca_decoder_env.sv
// ca_decoder with CMD_RD shown as CMD_WR at its command outputs, for the
// mutant proofs only
// ============================================================================

// Every reader of a decoded command's kind (bank_tracker, rank_state,
// mr_image) compares it with one kind other than CMD_RD and CMD_WR, or with
// both of them at once (a column command), so a change that turns a read
// into a write and does nothing else changes no output of the block. This
// wrapper shows the decoder's outputs after that mapping.

module ca_decoder_env
  import typhoon_pkg::*;
#(
  parameter int LOGICAL_RANKS = 4
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           half_first,
  input  logic           clear,
  input  logic           in_sync,
  input  logic           word_valid,
  input  logic [63:0]    word,
  output command_t [3:0] commands,
  output logic [31:0]    slots
);

  command_t [3:0] decoded;

  ca_decoder #(.LOGICAL_RANKS(LOGICAL_RANKS)) u_ca_decoder (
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

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      commands[k] = decoded[k];
      if (decoded[k].kind == CMD_RD) begin
        commands[k].kind = CMD_WR;
      end
    end
  end

endmodule
