// ============================================================================
// none_payload_env.sv
// Readers of decoded commands, with empty slots cleared
// ============================================================================

// Each wrapper has the ports of its unit. With CLEAR at 1, it clears every
// field of a command whose kind is CMD_NONE before the unit sees it, and a
// proof that CLEAR at 0 and 1 give the same outputs shows that the unit
// reads nothing of an empty slot but its kind. CLEAR at 2 clears the row of
// every command instead, a real fault for the control case. For the mutant
// proofs only.

module none_payload_cleared
  import typhoon_pkg::*;
#(
  parameter int CLEAR = 1
) (
  input  command_t [3:0] commands_in,
  output command_t [3:0] commands_out
);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      commands_out[k] = commands_in[k];
      if (CLEAR == 1 && commands_in[k].kind == CMD_NONE) begin
        commands_out[k] = '0;
      end
      if (CLEAR == 2) begin
        commands_out[k].row = '0;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bank tracker
// ----------------------------------------------------------------------------

module bank_tracker_view
  import typhoon_pkg::*;
#(
  parameter int SUBCHANNEL    = 0,
  parameter int LOGICAL_RANKS = 8,
  parameter int CLEAR    = 0
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    half_first,
  input  logic                    clear,
  input  logic                    scan_en,
  input  logic                    sweep_done,
  output logic                    swept,
  input  command_t [3:0]          commands,
  input  logic [31:0]             timebase,
  input  logic [3:0][7:0][5:0]    epochs,
  input  logic [7:0]              known,
  input  logic [7:0]              cfg_raa_dec,
  output logic [255:0]            open_banks,
  output logic [7:0][2:0]         bank_errors,
  input  logic                    query_valid,
  input  logic [31:0]             query_data,
  output logic                    answer_valid,
  output logic [63:0]             answer_data,
  output logic [3:0]              event_valid,
  output prediction_event_t [3:0] events,
  input  logic                    hist_request_valid,
  input  logic [7:0]              hist_request_bank,
  output logic                    hist_request_ready,
  output logic                    hist_response_valid,
  output logic [63:0]             hist_response_data,
  output logic [15:0]             col_drops
);

  command_t [3:0] commands_cleared;

  none_payload_cleared #(.CLEAR(CLEAR)) u_clear (
    .commands_in  (commands),
    .commands_out (commands_cleared)
  );

  logic [63:0]             answer_read;
  prediction_event_t [3:0] events_read;
  logic [63:0]             hist_response_read;

  bank_tracker #(
    .SUBCHANNEL    (SUBCHANNEL),
    .LOGICAL_RANKS (LOGICAL_RANKS)
  ) u_bank_tracker (
    .commands           (commands_cleared),
    .answer_data        (answer_read),
    .events             (events_read),
    .hist_response_data (hist_response_read),
    .*
  );

  // payloads shown only with their valid bits
  assign answer_data        = answer_valid ? answer_read : '0;
  assign hist_response_data = hist_response_valid ? hist_response_read : '0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      events[k] = event_valid[k] ? events_read[k] : '0;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Mode-register image
// ----------------------------------------------------------------------------

module mr_image_view
  import typhoon_pkg::*;
#(
  parameter int SUBCHANNEL    = 0,
  parameter int LOGICAL_RANKS = 8,
  parameter int CLEAR    = 0
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           half_first,
  input  logic           clear,
  input  logic           scan_en,
  input  logic           sweep_done,
  output logic           swept,
  input  command_t [3:0] commands,
  input  logic           query_valid,
  input  logic [31:0]    query_data,
  output logic           answer_valid,
  output logic [63:0]    answer_data,
  output logic [15:0]    mrw_drops
);

  command_t [3:0] commands_cleared;

  none_payload_cleared #(.CLEAR(CLEAR)) u_clear (
    .commands_in  (commands),
    .commands_out (commands_cleared)
  );

  mr_image #(
    .SUBCHANNEL    (SUBCHANNEL),
    .LOGICAL_RANKS (LOGICAL_RANKS)
  ) u_mr_image (
    .commands (commands_cleared),
    .*
  );

endmodule

// ----------------------------------------------------------------------------
// Rank state
// ----------------------------------------------------------------------------

module rank_state_view
  import typhoon_pkg::*;
#(
  parameter int LOGICAL_RANKS = 8,
  parameter int CLEAR    = 0
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 half_first,
  input  logic                 clear,
  input  logic                 sweep_done,
  input  logic                 in_sync_a,
  input  logic                 in_sync_b,
  input  command_t [3:0]       commands_a,
  input  command_t [3:0]       commands_b,
  input  logic [7:0]           cfg_tfaw,
  input  logic [7:0][2:0]      bank_errors_a,
  input  logic [7:0][2:0]      bank_errors_b,
  input  logic [255:0]         open_banks_a,
  input  logic [255:0]         open_banks_b,
  output logic [31:0]          timebase,
  output logic [3:0][7:0][5:0] epochs_a,
  output logic [3:0][7:0][5:0] epochs_b,
  output logic [15:0]          known,
  output logic [15:0]          error_ranks,
  input  logic [15:0]          error_clear,
  input  logic                 query_valid,
  input  logic [31:0]          query_data,
  output logic                 answer_valid,
  output logic [63:0]          answer_data
);

  command_t [3:0] commands_a_cleared;
  command_t [3:0] commands_b_cleared;

  none_payload_cleared #(.CLEAR(CLEAR)) u_clear_a (
    .commands_in  (commands_a),
    .commands_out (commands_a_cleared)
  );

  none_payload_cleared #(.CLEAR(CLEAR)) u_clear_b (
    .commands_in  (commands_b),
    .commands_out (commands_b_cleared)
  );

  rank_state #(
    .LOGICAL_RANKS (LOGICAL_RANKS)
  ) u_rank_state (
    .commands_a (commands_a_cleared),
    .commands_b (commands_b_cleared),
    .*
  );

endmodule
