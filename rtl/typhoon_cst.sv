// ============================================================================
// typhoon_cst.sv
// DDR5 command-bus snooper and bank-state tracker, top level
// ============================================================================

module typhoon_cst
  import typhoon_pkg::*;
#(
  parameter int LOGICAL_RANKS = 4
) (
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

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_core;
  logic clk_half;
  logic clk_ca_a;
  logic clk_ca_b;
  logic core_rst_n;
  logic half_rst_n;
  logic half_first;

  clock_reset u_clock_reset (
    .core_clk_in    (core_clk),
    .ca_clk_a_in    (ca_clk_a),
    .ca_clk_b_in    (ca_clk_b),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .rst_n          (rst_n),
    .core_clk       (clk_core),
    .half_clk       (clk_half),
    .ca_clk_a       (clk_ca_a),
    .ca_clk_b       (clk_ca_b),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (half_rst_n),
    .half_first     (half_first),
    .half_clk_phase (half_clk_phase)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  logic        pred_enable;
  logic        clear_counters;
  logic [7:0]  cfg_tfaw;
  logic [7:0]  cfg_raa_dec;
  logic [15:0] cfg_pred_min;
  logic [15:0] cfg_rank_pred_len;

  logic        query_valid;
  logic [31:0] query_data;

  logic [31:0] timebase;
  logic        sweep_done;

  // --------------------------------------------------------------------------
  // CA capture
  // --------------------------------------------------------------------------

  logic        word_valid_a;
  logic [63:0] word_a;
  logic        in_sync_a;
  logic [15:0] fifo_errors_a;

  logic        word_valid_b;
  logic [63:0] word_b;
  logic        in_sync_b;
  logic [15:0] fifo_errors_b;

  ca_capture u_ca_capture_a (
    .ca_clk      (clk_ca_a),
    .core_clk    (clk_core),
    .rst_n       (rst_n),
    .ca_rst_n    (ca_a_rst_n),
    .scan_mode   (scan_mode),
    .ca_word     (ca_a_word),
    .ca_valid    (ca_a_valid),
    .half_first  (half_first),
    .clear       (clear_counters),
    .word_valid  (word_valid_a),
    .word        (word_a),
    .in_sync     (in_sync_a),
    .fifo_errors (fifo_errors_a)
  );

  ca_capture u_ca_capture_b (
    .ca_clk      (clk_ca_b),
    .core_clk    (clk_core),
    .rst_n       (rst_n),
    .ca_rst_n    (ca_b_rst_n),
    .scan_mode   (scan_mode),
    .ca_word     (ca_b_word),
    .ca_valid    (ca_b_valid),
    .half_first  (half_first),
    .clear       (clear_counters),
    .word_valid  (word_valid_b),
    .word        (word_b),
    .in_sync     (in_sync_b),
    .fifo_errors (fifo_errors_b)
  );

  // --------------------------------------------------------------------------
  // Decoders
  // --------------------------------------------------------------------------

  command_t [3:0] commands_a;
  command_t [3:0] commands_b;
  logic [31:0]    slots_a;
  logic [31:0]    slots_b;

  ca_decoder #(.LOGICAL_RANKS(LOGICAL_RANKS)) u_ca_decoder_a (
    .core_clk   (clk_core),
    .core_rst_n (core_rst_n),
    .half_first (half_first),
    .clear      (clear_counters),
    .in_sync    (in_sync_a),
    .word_valid (word_valid_a),
    .word       (word_a),
    .commands   (commands_a),
    .slots      (slots_a)
  );

  ca_decoder #(.LOGICAL_RANKS(LOGICAL_RANKS)) u_ca_decoder_b (
    .core_clk   (clk_core),
    .core_rst_n (core_rst_n),
    .half_first (half_first),
    .clear      (clear_counters),
    .in_sync    (in_sync_b),
    .word_valid (word_valid_b),
    .word       (word_b),
    .commands   (commands_b),
    .slots      (slots_b)
  );

  // --------------------------------------------------------------------------
  // Rank state
  // --------------------------------------------------------------------------

  logic [15:0]         rank_known;
  logic [3:0][7:0][5:0] epochs_a;
  logic [3:0][7:0][5:0] epochs_b;
  logic [255:0]        open_banks_a;
  logic [255:0]        open_banks_b;
  logic [7:0][2:0]     bank_errors_a;
  logic [7:0][2:0]     bank_errors_b;
  logic                rank_answer_valid;
  logic [63:0]         rank_answer_data;

  rank_state #(.LOGICAL_RANKS(LOGICAL_RANKS)) u_rank_state (
    .core_clk      (clk_core),
    .core_rst_n    (core_rst_n),
    .half_first    (half_first),
    .clear         (clear_counters),
    .sweep_done    (sweep_done),
    .in_sync_a     (in_sync_a),
    .in_sync_b     (in_sync_b),
    .commands_a    (commands_a),
    .commands_b    (commands_b),
    .cfg_tfaw      (cfg_tfaw),
    .bank_errors_a (bank_errors_a),
    .bank_errors_b (bank_errors_b),
    .open_banks_a  (open_banks_a),
    .open_banks_b  (open_banks_b),
    .timebase      (timebase),
    .epochs_a      (epochs_a),
    .epochs_b      (epochs_b),
    .known         (rank_known),
    .query_valid   (query_valid),
    .query_data    (query_data),
    .answer_valid  (rank_answer_valid),
    .answer_data   (rank_answer_data)
  );

  // --------------------------------------------------------------------------
  // Bank trackers
  // --------------------------------------------------------------------------

  logic                         tracker_swept_a;
  logic                         tracker_swept_b;
  logic                         bank_answer_valid_a;
  logic                         bank_answer_valid_b;
  logic [63:0]                  bank_answer_data_a;
  logic [63:0]                  bank_answer_data_b;
  logic [3:0]                   event_valid_a;
  logic [3:0]                   event_valid_b;
  prediction_event_t [3:0]      events_a;
  prediction_event_t [3:0]      events_b;
  logic                         hist_request_valid_a;
  logic                         hist_request_valid_b;
  logic [7:0]                   hist_request_bank_a;
  logic [7:0]                   hist_request_bank_b;
  logic                         hist_request_ready_a;
  logic                         hist_request_ready_b;
  logic                         hist_response_valid_a;
  logic                         hist_response_valid_b;
  logic [63:0]                  hist_response_data_a;
  logic [63:0]                  hist_response_data_b;
  logic [15:0]                  col_drops_a;
  logic [15:0]                  col_drops_b;

  bank_tracker #(.SUBCHANNEL(0), .LOGICAL_RANKS(LOGICAL_RANKS)) u_bank_tracker_a (
    .core_clk            (clk_core),
    .core_rst_n          (core_rst_n),
    .half_first          (half_first),
    .clear               (clear_counters),
    .scan_en             (scan_en),
    .sweep_done          (sweep_done),
    .swept               (tracker_swept_a),
    .commands            (commands_a),
    .timebase            (timebase),
    .epochs              (epochs_a),
    .known               (rank_known[7:0]),
    .cfg_raa_dec         (cfg_raa_dec),
    .open_banks          (open_banks_a),
    .bank_errors         (bank_errors_a),
    .query_valid         (query_valid),
    .query_data          (query_data),
    .answer_valid        (bank_answer_valid_a),
    .answer_data         (bank_answer_data_a),
    .event_valid         (event_valid_a),
    .events              (events_a),
    .hist_request_valid  (hist_request_valid_a),
    .hist_request_bank   (hist_request_bank_a),
    .hist_request_ready  (hist_request_ready_a),
    .hist_response_valid (hist_response_valid_a),
    .hist_response_data  (hist_response_data_a),
    .col_drops           (col_drops_a)
  );

  bank_tracker #(.SUBCHANNEL(1), .LOGICAL_RANKS(LOGICAL_RANKS)) u_bank_tracker_b (
    .core_clk            (clk_core),
    .core_rst_n          (core_rst_n),
    .half_first          (half_first),
    .clear               (clear_counters),
    .scan_en             (scan_en),
    .sweep_done          (sweep_done),
    .swept               (tracker_swept_b),
    .commands            (commands_b),
    .timebase            (timebase),
    .epochs              (epochs_b),
    .known               (rank_known[15:8]),
    .cfg_raa_dec         (cfg_raa_dec),
    .open_banks          (open_banks_b),
    .bank_errors         (bank_errors_b),
    .query_valid         (query_valid),
    .query_data          (query_data),
    .answer_valid        (bank_answer_valid_b),
    .answer_data         (bank_answer_data_b),
    .event_valid         (event_valid_b),
    .events              (events_b),
    .hist_request_valid  (hist_request_valid_b),
    .hist_request_bank   (hist_request_bank_b),
    .hist_request_ready  (hist_request_ready_b),
    .hist_response_valid (hist_response_valid_b),
    .hist_response_data  (hist_response_data_b),
    .col_drops           (col_drops_b)
  );

  // --------------------------------------------------------------------------
  // Mode-register images
  // --------------------------------------------------------------------------

  logic        mr_swept_a;
  logic        mr_swept_b;
  logic        mr_answer_valid_a;
  logic        mr_answer_valid_b;
  logic [63:0] mr_answer_data_a;
  logic [63:0] mr_answer_data_b;
  logic [15:0] mrw_drops_a;
  logic [15:0] mrw_drops_b;

  mr_image #(.SUBCHANNEL(0), .LOGICAL_RANKS(LOGICAL_RANKS)) u_mr_image_a (
    .core_clk     (clk_core),
    .core_rst_n   (core_rst_n),
    .half_first   (half_first),
    .clear        (clear_counters),
    .scan_en      (scan_en),
    .sweep_done   (sweep_done),
    .swept        (mr_swept_a),
    .commands     (commands_a),
    .query_valid  (query_valid),
    .query_data   (query_data),
    .answer_valid (mr_answer_valid_a),
    .answer_data  (mr_answer_data_a),
    .mrw_drops    (mrw_drops_a)
  );

  mr_image #(.SUBCHANNEL(1), .LOGICAL_RANKS(LOGICAL_RANKS)) u_mr_image_b (
    .core_clk     (clk_core),
    .core_rst_n   (core_rst_n),
    .half_first   (half_first),
    .clear        (clear_counters),
    .scan_en      (scan_en),
    .sweep_done   (sweep_done),
    .swept        (mr_swept_b),
    .commands     (commands_b),
    .query_valid  (query_valid),
    .query_data   (query_data),
    .answer_valid (mr_answer_valid_b),
    .answer_data  (mr_answer_data_b),
    .mrw_drops    (mrw_drops_b)
  );

  // every macro has been cleared
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= tracker_swept_a & tracker_swept_b & mr_swept_a & mr_swept_b;
    end
  end

  // --------------------------------------------------------------------------
  // Idle-window predictor
  // --------------------------------------------------------------------------

  logic        pred_valid;
  logic [63:0] pred_data;
  logic        pred_take;
  logic [15:0] pred_drops_a;
  logic [15:0] pred_drops_b;

  idle_predictor u_idle_predictor (
    .core_clk              (clk_core),
    .core_rst_n            (core_rst_n),
    .half_first            (half_first),
    .clear                 (clear_counters),
    .pred_enable           (pred_enable),
    .cfg_pred_min          (cfg_pred_min),
    .cfg_rank_pred_len     (cfg_rank_pred_len),
    .known                 (rank_known),
    .event_valid_a         (event_valid_a),
    .events_a              (events_a),
    .event_valid_b         (event_valid_b),
    .events_b              (events_b),
    .hist_request_valid_a  (hist_request_valid_a),
    .hist_request_bank_a   (hist_request_bank_a),
    .hist_request_ready_a  (hist_request_ready_a),
    .hist_response_valid_a (hist_response_valid_a),
    .hist_response_data_a  (hist_response_data_a),
    .hist_request_valid_b  (hist_request_valid_b),
    .hist_request_bank_b   (hist_request_bank_b),
    .hist_request_ready_b  (hist_request_ready_b),
    .hist_response_valid_b (hist_response_valid_b),
    .hist_response_data_b  (hist_response_data_b),
    .pred_valid            (pred_valid),
    .pred_data             (pred_data),
    .pred_take             (pred_take),
    .pred_drops_a          (pred_drops_a),
    .pred_drops_b          (pred_drops_b)
  );

  // --------------------------------------------------------------------------
  // Engine interface
  // --------------------------------------------------------------------------

  engine_port #(.LOGICAL_RANKS(LOGICAL_RANKS)) u_engine_port (
    .half_clk            (clk_half),
    .half_rst_n          (half_rst_n),
    .eng_req_valid       (eng_req_valid),
    .eng_req_ready       (eng_req_ready),
    .eng_req_data        (eng_req_data),
    .eng_rsp_valid       (eng_rsp_valid),
    .eng_rsp_ready       (eng_rsp_ready),
    .eng_rsp_data        (eng_rsp_data),
    .eng_pred_valid      (eng_pred_valid),
    .eng_pred_ready      (eng_pred_ready),
    .eng_pred_data       (eng_pred_data),
    .query_valid         (query_valid),
    .query_data          (query_data),
    .bank_answer_valid_a (bank_answer_valid_a),
    .bank_answer_data_a  (bank_answer_data_a),
    .bank_answer_valid_b (bank_answer_valid_b),
    .bank_answer_data_b  (bank_answer_data_b),
    .rank_answer_valid   (rank_answer_valid),
    .rank_answer_data    (rank_answer_data),
    .mr_answer_valid_a   (mr_answer_valid_a),
    .mr_answer_data_a    (mr_answer_data_a),
    .mr_answer_valid_b   (mr_answer_valid_b),
    .mr_answer_data_b    (mr_answer_data_b),
    .pred_valid          (pred_valid),
    .pred_data           (pred_data),
    .pred_take           (pred_take),
    .pred_enable         (pred_enable),
    .clear_counters      (clear_counters),
    .cfg_tfaw            (cfg_tfaw),
    .cfg_raa_dec         (cfg_raa_dec),
    .cfg_pred_min        (cfg_pred_min),
    .cfg_rank_pred_len   (cfg_rank_pred_len),
    .in_sync_a           (in_sync_a),
    .in_sync_b           (in_sync_b),
    .sweep_done          (sweep_done),
    .fifo_errors_a       (fifo_errors_a),
    .fifo_errors_b       (fifo_errors_b),
    .col_drops_a         (col_drops_a),
    .col_drops_b         (col_drops_b),
    .mrw_drops_a         (mrw_drops_a),
    .mrw_drops_b         (mrw_drops_b),
    .pred_drops_a        (pred_drops_a),
    .pred_drops_b        (pred_drops_b),
    .slots_a             (slots_a),
    .slots_b             (slots_b),
    .timebase            (timebase)
  );

endmodule
