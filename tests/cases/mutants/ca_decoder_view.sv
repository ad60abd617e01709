// ============================================================================
// ca_decoder_view.sv
// ca_decoder with empty slots cleared at its outputs
// ============================================================================

// With IDLE_WORD set, the CA word is held at all ones while word_valid is
// low, as an idle bus. Every field of an empty slot is cleared at the
// outputs, because the readers of the commands use none of them
// (none_payload_env.sv). For the mutant proofs only.

module ca_decoder_view
  import typhoon_pkg::*;
#(
  parameter int LOGICAL_RANKS = 8,
  parameter int IDLE_WORD     = 0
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

  logic [63:0]    word_read;
  command_t [3:0] decoded;

  assign word_read = (IDLE_WORD == 0 || word_valid) ? word : '1;

  ca_decoder #(
    .LOGICAL_RANKS (LOGICAL_RANKS)
  ) u_ca_decoder (
    .word     (word_read),
    .commands (decoded),
    .*
  );

  none_payload_cleared u_clear (
    .commands_in  (decoded),
    .commands_out (commands)
  );

endmodule
