// ============================================================================
// mr_image.sv
// Mode-register image with MRW queue and query reads
// ============================================================================

module mr_image
  import typhoon_pkg::*;
#(
  parameter int SUBCHANNEL    = 0,
  parameter int LOGICAL_RANKS = 8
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

  localparam int QUEUE_DEPTH = 8;

  // Every byte of one chip select takes the same value, so an entry keeps
  // one value per chip select and expands it only at the macro and the answer.
  typedef struct packed {
    logic            valid;
    logic [7:0]      address;
    logic [1:0]      present;
    logic [1:0][7:0] value;
  } mrw_entry_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WRITE
  } engine_state_t;

  function automatic logic [63:0] overlay_word(logic [63:0] word, logic [7:0] mask, logic [63:0] bytes);
    logic [63:0] result;
    result = word;
    for (int b = 0; b < 8; b++) begin
      if (mask[b]) begin
        result[8*b +: 8] = bytes[8*b +: 8];
      end
    end
    return result;
  endfunction

  // later values replace earlier ones of the same chip select
  function automatic mrw_entry_t merge_entry(mrw_entry_t base, logic [1:0] present, logic [1:0][7:0] value);
    mrw_entry_t result;
    result         = base;
    result.present = base.present | present;
    for (int c = 0; c < 2; c++) begin
      if (present[c]) begin
        result.value[c] = value[c];
      end
    end
    return result;
  endfunction

  // byte mask and bytes of the chip-select values
  function automatic logic [7:0] entry_mask(logic [1:0] present);
    return (rank_mask(1'b0) & {8{present[0]}}) | (rank_mask(1'b1) & {8{present[1]}});
  endfunction

  function automatic logic [63:0] entry_bytes(logic [1:0][7:0] value);
    return {4{value[1], value[0]}};
  endfunction


  // bytes of the ranks on one chip select, below LOGICAL_RANKS
  function automatic logic [7:0] rank_mask(logic cs);
    logic [7:0] mask;
    for (int r = 0; r < 8; r++) begin
      mask[r] = (r < LOGICAL_RANKS) && ((r % 2) == int'(cs));
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // MRW lanes
  // --------------------------------------------------------------------------

  // A word holds at most two two-slot commands, so two lanes take every MRW
  // of a cycle in bus order.
  mrw_entry_t [1:0] lane_next;
  mrw_entry_t [1:0] lanes;

  always_comb begin
    lane_next = '0;
    for (int i = 0; i < 4; i++) begin
      if (sweep_done && (commands[i].kind == CMD_MRW)) begin
        if (lane_next[0].valid) begin
          lane_next[1].valid   = 1'b1;
          lane_next[1].address = commands[i].mr_address;
          lane_next[1].present = 2'b01 << commands[i].cs;
          lane_next[1].value   = {2{commands[i].mr_value}};
        end else begin
          lane_next[0].valid   = 1'b1;
          lane_next[0].address = commands[i].mr_address;
          lane_next[0].present = 2'b01 << commands[i].cs;
          lane_next[0].value   = {2{commands[i].mr_value}};
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lanes <= '0;
    end else begin
      lanes <= lane_next;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweeping      <= 1'b1;
      sweep_address <= 8'd0;
      swept         <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
        swept    <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Query pipeline
  // --------------------------------------------------------------------------

  // The read is made two cycles after capture, when every MRW of the capture
  // cycle is in the queue or the macro, so the queue and the active entry
  // overlay a consistent state.
  logic        query_capture;
  logic [2:0]  query_stage;
  logic [7:0]  query_address;
  logic        query_read;

  assign query_capture = query_valid & half_first
                       & (query_data[31:29] == OP_MR_QUERY)
                       & (query_data[28] == 1'(SUBCHANNEL));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      query_stage <= 3'd0;
    end else begin
      query_stage <= {query_stage[1:0], query_capture};
    end
  end

  always_ff @(posedge core_clk) begin
    if (query_capture) begin
      query_address <= query_data[27:20];
    end
  end

  assign query_read = query_stage[1];

  logic unused_query_fields;

  assign unused_query_fields = ^query_data[19:0];

  // --------------------------------------------------------------------------
  // Queue and read-modify-write engine
  // --------------------------------------------------------------------------

  mrw_entry_t [QUEUE_DEPTH-1:0] queue;
  mrw_entry_t [QUEUE_DEPTH-1:0] queue_next;
  logic [2:0]                   head;
  logic [2:0]                   head_next;
  logic [2:0]                   tail;
  logic [2:0]                   tail_next;
  logic [3:0]                   count;
  logic [3:0]                   count_next;
  mrw_entry_t                   active;
  mrw_entry_t                   active_next;
  engine_state_t                engine;
  engine_state_t                engine_next;
  logic [63:0]                  base;
  logic                         last_valid;
  logic [7:0]                   last_address;
  logic [63:0]                  last_word;
  logic                         port_free;
  logic                         pop;
  logic                         pop_forward;
  logic                         write_now;
  logic [63:0]                  merged_word;
  logic [1:0]                   drops;
  logic [7:0]                   macro_address;
  logic                         macro_enable;
  logic                         macro_write;
  logic [63:0]                  macro_write_data;
  logic [63:0]                  macro_read_data;

  assign port_free   = ~sweeping & ~query_read;
  assign pop         = port_free & (engine == ENGINE_IDLE) & (count != 4'd0);
  assign pop_forward = last_valid & (queue[head].address == last_address);
  assign write_now   = port_free & (engine == ENGINE_WRITE);
  assign merged_word = overlay_word(base, entry_mask(active.present), entry_bytes(active.value));

  always_comb begin
    mrw_entry_t lane;
    logic       matched;
    queue_next  = queue;
    head_next   = head;
    tail_next   = tail;
    count_next  = count;
    active_next = active;
    engine_next = engine;
    drops       = 2'd0;

    // engine
    if (pop) begin
      active_next               = queue[head];
      queue_next[head].valid    = 1'b0;
      head_next                 = head + 3'd1;
      count_next                = count_next - 4'd1;
      engine_next               = pop_forward ? ENGINE_WRITE : ENGINE_READ;
    end else if (engine == ENGINE_READ) begin
      engine_next               = ENGINE_WRITE;
    end else if (write_now) begin
      active_next.valid         = 1'b0;
      engine_next               = ENGINE_IDLE;
    end

    // Lanes merge into the active entry until its write is due, then into a
    // queue entry of the same address, else take a new entry or are dropped.
    for (int l = 0; l < 2; l++) begin
      lane    = lanes[l];
      matched = 1'b0;
      if ((l == 1) && lanes[0].valid && (lanes[0].address == lanes[1].address)) begin
        lane.valid = 1'b0;
      end
      if ((l == 0) && lanes[1].valid && (lanes[0].address == lanes[1].address)) begin
        lane = merge_entry(lanes[0], lanes[1].present, lanes[1].value);
      end
      if (lane.valid) begin
        if (active_next.valid && (active_next.address == lane.address) && (pop || (engine == ENGINE_READ))) begin
          active_next = merge_entry(active_next, lane.present, lane.value);
          matched     = 1'b1;
        end
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          if (!matched && queue_next[e].valid && (queue_next[e].address == lane.address)) begin
            queue_next[e] = merge_entry(queue_next[e], lane.present, lane.value);
            matched       = 1'b1;
          end
        end
        if (!matched) begin
          if (count_next != 4'(QUEUE_DEPTH)) begin
            queue_next[tail_next] = lane;
            tail_next             = tail_next + 3'd1;
            count_next            = count_next + 4'd1;
          end else begin
            drops = drops + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue  <= '0;
      head   <= 3'd0;
      tail   <= 3'd0;
      count  <= 4'd0;
      active <= '0;
      engine <= ENGINE_IDLE;
    end else begin
      queue  <= queue_next;
      head   <= head_next;
      tail   <= tail_next;
      count  <= count_next;
      active <= active_next;
      engine <= engine_next;
    end
  end

  // base word, from the macro or from the last word written
  always_ff @(posedge core_clk) begin
    if (pop && pop_forward) begin
      base <= last_word;
    end else if (engine == ENGINE_READ) begin
      base <= macro_read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_valid <= 1'b0;
    end else if (write_now) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_now) begin
      last_address <= active.address;
      last_word    <= merged_word;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  always_comb begin
    macro_enable     = 1'b0;
    macro_write      = 1'b0;
    macro_address    = queue[head].address;
    macro_write_data = merged_word;
    if (sweeping) begin
      macro_enable     = 1'b1;
      macro_write      = 1'b1;
      macro_address    = sweep_address;
      macro_write_data = 64'd0;
    end else if (query_read) begin
      macro_enable     = 1'b1;
      macro_address    = query_address;
    end else if (write_now) begin
      macro_enable     = 1'b1;
      macro_write      = 1'b1;
      macro_address    = active.address;
    end else if (pop && !pop_forward) begin
      macro_enable     = 1'b1;
    end
  end

  sram_1p_256x64 u_memory (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  // --------------------------------------------------------------------------
  // Query answer
  // --------------------------------------------------------------------------

  logic [1:0]      overlay_present;
  logic [1:0][7:0] overlay_value;
  logic [1:0]      pending_present;
  logic [1:0][7:0] pending_value;
  logic [63:0]     result;
  logic        result_ready;

  // MRWs not yet written, taken at the edge of the query read
  always_comb begin
    mrw_entry_t pending;
    pending = '0;
    if (active.valid && (active.address == query_address)) begin
      pending = merge_entry(pending, active.present, active.value);
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue[e].valid && (queue[e].address == query_address)) begin
        pending = merge_entry(pending, queue[e].present, queue[e].value);
      end
    end
    pending_present = pending.present;
    pending_value   = pending.value;
  end

  always_ff @(posedge core_clk) begin
    if (query_read) begin
      overlay_present <= pending_present;
      overlay_value   <= pending_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (query_stage[2]) begin
      result <= overlay_word(macro_read_data, entry_mask(overlay_present), entry_bytes(overlay_value));
    end
  end

  // answers change only at the end of a half_first cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_ready <= 1'b0;
    end else if (query_stage[2]) begin
      result_ready <= 1'b1;
    end else if (half_first) begin
      result_ready <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      answer_valid <= 1'b0;
      answer_data  <= 64'd0;
    end else if (half_first) begin
      answer_valid <= result_ready;
      answer_data  <= result_ready ? result : 64'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Drop counter
  // --------------------------------------------------------------------------

  logic [1:0]  drops_held;
  logic [16:0] drops_sum;

  // counted one cycle late to keep the queue update off this path
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drops_held <= 2'd0;
    end else begin
      drops_held <= drops;
    end
  end

  assign drops_sum = {1'b0, mrw_drops} + 17'(drops_held);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mrw_drops <= 16'd0;
    end else if (clear && half_first) begin
      mrw_drops <= 16'd0;
    end else if (drops_sum[16]) begin
      mrw_drops <= 16'hFFFF;
    end else begin
      mrw_drops <= drops_sum[15:0];
    end
  end

endmodule
