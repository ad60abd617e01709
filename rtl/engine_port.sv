// ============================================================================
// engine_port.sv
// Engine request, response and prediction channels
// ============================================================================

module engine_port
  import typhoon_pkg::*;
#(
  parameter int LOGICAL_RANKS = 8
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
  input  logic [31:0] timebase
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] BLOCK_ID           = 16'h7C57;

  localparam logic [4:0]  REG_ID             = 5'h00;
  localparam logic [4:0]  REG_CTRL           = 5'h01;
  localparam logic [4:0]  REG_TFAW           = 5'h02;
  localparam logic [4:0]  REG_RAA_DEC        = 5'h03;
  localparam logic [4:0]  REG_PRED_MIN       = 5'h04;
  localparam logic [4:0]  REG_RANK_PRED_LEN  = 5'h05;
  localparam logic [4:0]  REG_STATUS         = 5'h06;
  localparam logic [4:0]  REG_FIFO_ERR_A     = 5'h08;
  localparam logic [4:0]  REG_FIFO_ERR_B     = 5'h09;
  localparam logic [4:0]  REG_COL_DROP_A     = 5'h0A;
  localparam logic [4:0]  REG_COL_DROP_B     = 5'h0B;
  localparam logic [4:0]  REG_MRW_DROP_A     = 5'h0C;
  localparam logic [4:0]  REG_MRW_DROP_B     = 5'h0D;
  localparam logic [4:0]  REG_PRED_DROP_A    = 5'h0E;
  localparam logic [4:0]  REG_PRED_DROP_B    = 5'h0F;
  localparam logic [4:0]  REG_SLOTS_A_LO     = 5'h10;
  localparam logic [4:0]  REG_SLOTS_A_HI     = 5'h11;
  localparam logic [4:0]  REG_SLOTS_B_LO     = 5'h12;
  localparam logic [4:0]  REG_SLOTS_B_HI     = 5'h13;
  localparam logic [4:0]  REG_TIME_LO        = 5'h14;
  localparam logic [4:0]  REG_TIME_HI        = 5'h15;

  localparam logic [63:0] ERROR_RESPONSE     = '1;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOCAL,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  // --------------------------------------------------------------------------
  // Request acceptance
  // --------------------------------------------------------------------------

  state_t      state;
  state_t      state_next;
  logic        request_ready;
  logic        request_accept;
  logic [2:0]  request_opcode;
  logic        request_rank_ok;
  logic        request_forward;
  logic [2:0]  request_opcode_held;
  logic [20:0] request_fields;
  logic        answer_valid;
  logic [63:0] answer_data;

  assign request_accept  = eng_req_valid & request_ready;
  assign request_opcode  = eng_req_data[31:29];
  assign request_rank_ok = (32'(eng_req_data[27:25]) < LOGICAL_RANKS);

  // bank, rank and MR queries go to the core units, all else is answered here
  always_comb begin
    case (request_opcode)
      OP_BANK_QUERY: request_forward = request_rank_ok;
      OP_RANK_QUERY: request_forward = request_rank_ok;
      OP_MR_QUERY:   request_forward = 1'b1;
      default:       request_forward = 1'b0;
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (request_accept) begin
          state_next = request_forward ? STATE_WAIT : STATE_LOCAL;
        end
      end
      STATE_LOCAL: begin
        state_next = STATE_RESPOND;
      end
      STATE_WAIT: begin
        if (answer_valid) begin
          state_next = STATE_RESPOND;
        end
      end
      default: begin
        if (eng_rsp_ready) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // one request at a time, and none before the macro sweep has ended
  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      request_ready <= 1'b0;
    end else begin
      request_ready <= (state_next == STATE_IDLE) & sweep_done;
    end
  end

  always_ff @(posedge half_clk) begin
    if (request_accept) begin
      request_opcode_held <= request_opcode;
      request_fields      <= eng_req_data[20:0];
    end
  end

  // --------------------------------------------------------------------------
  // Query forwarding
  // --------------------------------------------------------------------------

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= request_accept & request_forward;
    end
  end

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      query_data <= 32'd0;
    end else if (request_accept) begin
      query_data <= eng_req_data;
    end
  end

  // each unit answers only its own queries, so the answers are ORed
  assign answer_valid = bank_answer_valid_a | bank_answer_valid_b | rank_answer_valid
                      | mr_answer_valid_a | mr_answer_valid_b;

  assign answer_data = ({64{bank_answer_valid_a}} & bank_answer_data_a)
                     | ({64{bank_answer_valid_b}} & bank_answer_data_b)
                     | ({64{rank_answer_valid}}   & rank_answer_data)
                     | ({64{mr_answer_valid_a}}   & mr_answer_data_a)
                     | ({64{mr_answer_valid_b}}   & mr_answer_data_b);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [4:0]  register_address;
  logic [15:0] write_value;
  logic        register_read;
  logic        register_write;
  logic [15:0] register_value;
  logic        register_known;
  logic        register_writable;
  logic [15:0] written_value;
  logic        write_enable;
  logic [15:0] slots_a_high;
  logic [15:0] slots_b_high;
  logic [15:0] time_high;

  assign register_address = request_fields[20:16];
  assign write_value      = request_fields[15:0];
  assign register_read    = (state == STATE_LOCAL) & (request_opcode_held == OP_REG_READ);
  assign register_write   = (state == STATE_LOCAL) & (request_opcode_held == OP_REG_WRITE);

  // read value
  always_comb begin
    register_known = 1'b1;
    case (register_address)
      REG_ID:            register_value = BLOCK_ID;
      REG_CTRL:          register_value = {15'd0, pred_enable};
      REG_TFAW:          register_value = {8'd0, cfg_tfaw};
      REG_RAA_DEC:       register_value = {8'd0, cfg_raa_dec};
      REG_PRED_MIN:      register_value = cfg_pred_min;
      REG_RANK_PRED_LEN: register_value = cfg_rank_pred_len;
      REG_STATUS:        register_value = {13'd0, sweep_done, in_sync_b, in_sync_a};
      REG_FIFO_ERR_A:    register_value = fifo_errors_a;
      REG_FIFO_ERR_B:    register_value = fifo_errors_b;
      REG_COL_DROP_A:    register_value = col_drops_a;
      REG_COL_DROP_B:    register_value = col_drops_b;
      REG_MRW_DROP_A:    register_value = mrw_drops_a;
      REG_MRW_DROP_B:    register_value = mrw_drops_b;
      REG_PRED_DROP_A:   register_value = pred_drops_a;
      REG_PRED_DROP_B:   register_value = pred_drops_b;
      REG_SLOTS_A_LO:    register_value = slots_a[15:0];
      REG_SLOTS_A_HI:    register_value = slots_a_high;
      REG_SLOTS_B_LO:    register_value = slots_b[15:0];
      REG_SLOTS_B_HI:    register_value = slots_b_high;
      REG_TIME_LO:       register_value = timebase[15:0];
      REG_TIME_HI:       register_value = time_high;
      default: begin
        register_value = 16'd0;
        register_known = 1'b0;
      end
    endcase
  end

  // value after a write
  always_comb begin
    register_writable = 1'b1;
    case (register_address)
      REG_CTRL:          written_value = {15'd0, write_value[0]};
      REG_TFAW:          written_value = {8'd0, write_value[7:0]};
      REG_RAA_DEC:       written_value = {8'd0, write_value[7:0]};
      REG_PRED_MIN:      written_value = write_value;
      REG_RANK_PRED_LEN: written_value = write_value;
      default: begin
        written_value     = register_value;
        register_writable = 1'b0;
      end
    endcase
  end

  assign write_enable = register_write & register_writable;

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      pred_enable       <= 1'b1;
      cfg_tfaw          <= 8'h0C;
      cfg_raa_dec       <= 8'h20;
      cfg_pred_min      <= 16'h0040;
      cfg_rank_pred_len <= 16'h0000;
    end else if (write_enable) begin
      case (register_address)
        REG_CTRL:          pred_enable       <= write_value[0];
        REG_TFAW:          cfg_tfaw          <= write_value[7:0];
        REG_RAA_DEC:       cfg_raa_dec       <= write_value[7:0];
        REG_PRED_MIN:      cfg_pred_min      <= write_value;
        default:           cfg_rank_pred_len <= write_value;
      endcase
    end
  end

  // one half cycle pulse, the core counters clear in its half_first cycle
  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= write_enable & (register_address == REG_CTRL) & write_value[1];
    end
  end

  // upper halves held by a read of the lower half
  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      slots_a_high <= 16'd0;
      slots_b_high <= 16'd0;
      time_high    <= 16'd0;
    end else if (register_read) begin
      if (register_address == REG_SLOTS_A_LO) begin
        slots_a_high <= slots_a[31:16];
      end
      if (register_address == REG_SLOTS_B_LO) begin
        slots_b_high <= slots_b[31:16];
      end
      if (register_address == REG_TIME_LO) begin
        time_high <= timebase[31:16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic        response_valid;
  logic [63:0] local_response;

  always_comb begin
    if (register_read && register_known) begin
      local_response = {48'd0, register_value};
    end else if (register_write && register_known) begin
      local_response = {48'd0, written_value};
    end else begin
      local_response = ERROR_RESPONSE;
    end
  end

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= (state_next == STATE_RESPOND);
    end
  end

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      eng_rsp_data <= 64'd0;
    end else if (state == STATE_LOCAL) begin
      eng_rsp_data <= local_response;
    end else if ((state == STATE_WAIT) && answer_valid) begin
      eng_rsp_data <= answer_data;
    end
  end

  // --------------------------------------------------------------------------
  // Predictions
  // --------------------------------------------------------------------------

  logic prediction_valid;
  logic prediction_load;

  // the predictor shows its next prediction one half cycle after a take
  assign prediction_load = pred_valid & (~prediction_valid | eng_pred_ready);

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      prediction_valid <= 1'b0;
      pred_take        <= 1'b0;
    end else begin
      pred_take <= prediction_load;
      if (prediction_load) begin
        prediction_valid <= 1'b1;
      end else if (eng_pred_ready) begin
        prediction_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      eng_pred_data <= 64'd0;
    end else if (prediction_load) begin
      eng_pred_data <= pred_data;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // half_clk stops during a core reset, so the valids and ready are also
  // gated by the reset itself to fall as soon as it is asserted
  assign eng_req_ready  = request_ready & half_rst_n;
  assign eng_rsp_valid  = response_valid & half_rst_n;
  assign eng_pred_valid = prediction_valid & half_rst_n;

endmodule
