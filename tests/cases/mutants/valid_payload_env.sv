// ============================================================================
// valid_payload_env.sv
// Readers of the bank tracker's payloads, with unused payloads cleared
// ============================================================================

// Each wrapper has the ports of its unit. With CLEAR at 1, it clears every
// payload from subchannel B's bank tracker whose valid bit is low before the
// unit sees it, and a proof that CLEAR at 0 and 1 give the same outputs
// shows that the unit reads those payloads only with their valid bits. A
// prediction word is shown only while pred_valid is high, in both settings.
// For the mutant proofs only.

module idle_predictor_view
  import typhoon_pkg::*;
#(
  parameter int CLEAR = 0
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    half_first,
  input  logic                    clear,
  input  logic [1:0]              pred_enable,
  input  logic [15:0]             cfg_pred_min,
  input  logic [15:0]             cfg_rank_pred_len,
  input  logic [15:0]             known,
  input  logic [3:0]              event_valid_a,
  input  prediction_event_t [3:0] events_a,
  input  logic [3:0]              event_valid_b,
  input  prediction_event_t [3:0] events_b,
  output logic                    hist_request_valid_a,
  output logic [7:0]              hist_request_bank_a,
  input  logic                    hist_request_ready_a,
  input  logic                    hist_response_valid_a,
  input  logic [63:0]             hist_response_data_a,
  output logic                    hist_request_valid_b,
  output logic [7:0]              hist_request_bank_b,
  input  logic                    hist_request_ready_b,
  input  logic                    hist_response_valid_b,
  input  logic [63:0]             hist_response_data_b,
  output logic                    pred_valid,
  output logic [63:0]             pred_data,
  input  logic                    pred_take,
  output logic [15:0]             pred_drops_a,
  output logic [15:0]             pred_drops_b
);

  prediction_event_t [3:0] events_b_read;
  logic [63:0]             hist_response_b_read;
  logic [63:0]             pred_word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      events_b_read[k] = (CLEAR == 1 && !event_valid_b[k]) ? '0 : events_b[k];
    end
  end

  assign hist_response_b_read = (CLEAR == 1 && !hist_response_valid_b) ? '0 : hist_response_data_b;

  idle_predictor u_idle_predictor (
    .events_b             (events_b_read),
    .hist_response_data_b (hist_response_b_read),
    .pred_data            (pred_word),
    .*
  );

  assign pred_data = pred_valid ? pred_word : '0;

endmodule

// ----------------------------------------------------------------------------
// Engine port
// ----------------------------------------------------------------------------

module engine_port_view
  import typhoon_pkg::*;
#(
  parameter int LOGICAL_RANKS = 8,
  parameter int CLEAR         = 0
) (
  input  logic        half_clk,
  input  logic        half_rst_n,
  input  logic        eng_req_valid,
  output logic        eng_req_ready,
  input  logic [31:0] eng_req_data,
  output logic        eng_rsp_valid,
  input  logic        eng_rsp_ready,
  output logic [63:0] eng_rsp_data,
  output logic        eng_pred_valid,
  input  logic        eng_pred_ready,
  output logic [63:0] eng_pred_data,
  output logic        query_valid,
  output logic [31:0] query_data,
  input  logic        bank_answer_valid_a,
  input  logic [63:0] bank_answer_data_a,
  input  logic        bank_answer_valid_b,
  input  logic [63:0] bank_answer_data_b,
  input  logic        rank_answer_valid,
  input  logic [63:0] rank_answer_data,
  input  logic        mr_answer_valid_a,
  input  logic [63:0] mr_answer_data_a,
  input  logic        mr_answer_valid_b,
  input  logic [63:0] mr_answer_data_b,
  input  logic        pred_valid,
  input  logic [63:0] pred_data,
  output logic        pred_take,
  output logic        pred_enable,
  output logic        pred_err_stop,
  output logic        clear_counters,
  output logic [7:0]  cfg_tfaw,
  output logic [7:0]  cfg_raa_dec,
  output logic [15:0] cfg_pred_min,
  output logic [15:0] cfg_rank_pred_len,
  input  logic        in_sync_a,
  input  logic        in_sync_b,
  input  logic        sweep_done,
  input  logic [15:0] fifo_errors_a,
  input  logic [15:0] fifo_errors_b,
  input  logic [15:0] col_drops_a,
  input  logic [15:0] col_drops_b,
  input  logic [15:0] mrw_drops_a,
  input  logic [15:0] mrw_drops_b,
  input  logic [15:0] pred_drops_a,
  input  logic [15:0] pred_drops_b,
  input  logic [31:0] slots_a,
  input  logic [31:0] slots_b,
  input  logic [31:0] timebase,
  input  logic [15:0] error_ranks,
  output logic [15:0] error_ranks_clear
);

  logic [63:0] bank_answer_b_read;
  logic [63:0] pred_read;

  assign bank_answer_b_read = (CLEAR == 1 && !bank_answer_valid_b) ? '0 : bank_answer_data_b;
  assign pred_read          = (CLEAR == 1 && !pred_valid) ? '0 : pred_data;

  engine_port #(
    .LOGICAL_RANKS (LOGICAL_RANKS)
  ) u_engine_port (
    .bank_answer_data_b (bank_answer_b_read),
    .pred_data          (pred_read),
    .*
  );

endmodule
