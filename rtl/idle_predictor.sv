// ============================================================================
// idle_predictor.sv
// Idle-window prediction queues for both subchannels
// ============================================================================

module idle_predictor
  import typhoon_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    half_first,
  input  logic                    clear,
  input  logic                    pred_enable,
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

  localparam int DEPTH       = 8;
  localparam int OUTSTANDING = 8;

  // one queued event, with its length bin once the histogram has been read
  typedef struct packed {
    logic        rank_level;
    logic [2:0]  rank;
    logic [2:0]  bg;
    logic [1:0]  ba;
    logic [31:0] time_stamp;
    logic        ready;
    logic        send;
    logic [2:0]  bin;
  } slot_t;

  // bin lower bounds in cycles
  function automatic logic [15:0] bin_edge(logic [2:0] bin);
    logic [15:0] edge_cycles;
    case (bin)
      3'd0:    edge_cycles = 16'd0;
      3'd1:    edge_cycles = 16'd32;
      3'd2:    edge_cycles = 16'd64;
      3'd3:    edge_cycles = 16'd128;
      3'd4:    edge_cycles = 16'd256;
      3'd5:    edge_cycles = 16'd512;
      3'd6:    edge_cycles = 16'd1024;
      default: edge_cycles = 16'd2048;
    endcase
    return edge_cycles;
  endfunction

  // --------------------------------------------------------------------------
  // Inputs by subchannel
  // --------------------------------------------------------------------------

  logic [1:0][3:0]              event_valid;
  prediction_event_t [1:0][3:0] events;
  logic [1:0]                   request_ready;
  logic [1:0]                   response_valid;
  logic [1:0][63:0]             response_data;
  logic [1:0]                   request_valid;
  logic [1:0][7:0]              request_bank;
  logic [1:0][15:0]             drops;

  assign event_valid[0]    = event_valid_a;
  assign event_valid[1]    = event_valid_b;
  assign events[0]         = events_a;
  assign events[1]         = events_b;
  assign request_ready[0]  = hist_request_ready_a;
  assign request_ready[1]  = hist_request_ready_b;
  assign response_valid[0] = hist_response_valid_a;
  assign response_valid[1] = hist_response_valid_b;
  assign response_data[0]  = hist_response_data_a;
  assign response_data[1]  = hist_response_data_b;

  assign hist_request_valid_a = request_valid[0];
  assign hist_request_bank_a  = request_bank[0];
  assign hist_request_valid_b = request_valid[1];
  assign hist_request_bank_b  = request_bank[1];
  assign pred_drops_a         = drops[0];
  assign pred_drops_b         = drops[1];

  // rank predictions have a fixed length
  logic rank_send;

  assign rank_send = (cfg_rank_pred_len != 16'd0) && (cfg_rank_pred_len >= cfg_pred_min);

  // --------------------------------------------------------------------------
  // Histogram length pipeline
  // --------------------------------------------------------------------------

  logic [1:0][7:0]       response_sequence;
  logic [1:0]            histogram_valid;
  logic [1:0][63:0]      histogram;
  logic [1:0][7:0]       histogram_sequence;
  logic [1:0]            sum_valid;
  logic [1:0][7:0]       sum_sequence;
  logic [1:0][8:1][10:0] prefix;
  logic [1:0][2:0]       sum_bin;
  logic [1:0]            result_valid;
  logic [1:0][7:0]       result_sequence;
  logic [1:0]            result_send;
  logic [1:0][2:0]       result_bin;

  // the histogram may come straight from a macro pin, so it is registered first
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      histogram_valid <= 2'b00;
    end else begin
      histogram_valid <= response_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    histogram          <= response_data;
    histogram_sequence <= response_sequence;
  end

  // prefix[b] is the total of bins below b, and prefix[8] is the total n
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      prefix[s][1] <= 11'(histogram[s][7:0]);
      prefix[s][2] <= 11'(histogram[s][7:0]) + 11'(histogram[s][15:8]);
      prefix[s][3] <= 11'(histogram[s][7:0]) + 11'(histogram[s][15:8]) + 11'(histogram[s][23:16]);
      prefix[s][4] <= (11'(histogram[s][7:0]) + 11'(histogram[s][15:8]))
                    + (11'(histogram[s][23:16]) + 11'(histogram[s][31:24]));
      prefix[s][5] <= (11'(histogram[s][7:0]) + 11'(histogram[s][15:8]))
                    + (11'(histogram[s][23:16]) + 11'(histogram[s][31:24]))
                    + 11'(histogram[s][39:32]);
      prefix[s][6] <= (11'(histogram[s][7:0]) + 11'(histogram[s][15:8]))
                    + (11'(histogram[s][23:16]) + 11'(histogram[s][31:24]))
                    + (11'(histogram[s][39:32]) + 11'(histogram[s][47:40]));
      prefix[s][7] <= (11'(histogram[s][7:0]) + 11'(histogram[s][15:8]))
                    + (11'(histogram[s][23:16]) + 11'(histogram[s][31:24]))
                    + ((11'(histogram[s][39:32]) + 11'(histogram[s][47:40]))
                    + 11'(histogram[s][55:48]));
      prefix[s][8] <= (11'(histogram[s][7:0]) + 11'(histogram[s][15:8]))
                    + (11'(histogram[s][23:16]) + 11'(histogram[s][31:24]))
                    + ((11'(histogram[s][39:32]) + 11'(histogram[s][47:40]))
                    + (11'(histogram[s][55:48]) + 11'(histogram[s][63:56])));
      sum_sequence[s] <= histogram_sequence[s];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sum_valid <= 2'b00;
    end else begin
      sum_valid <= histogram_valid;
    end
  end

  // highest bin whose lower bins hold at most a sixteenth of the samples
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sum_bin[s] = 3'd0;
      for (int b = 1; b < 8; b++) begin
        if (prefix[s][b] <= (prefix[s][8] >> 4)) begin
          sum_bin[s] = 3'(b);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      result_bin[s]      <= sum_bin[s];
      result_send[s]     <= (prefix[s][8] != 11'd0)
                         && (sum_bin[s] != 3'd0)
                         && (bin_edge(sum_bin[s]) >= cfg_pred_min);
      result_sequence[s] <= sum_sequence[s];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_valid <= 2'b00;
    end else begin
      result_valid <= sum_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Event arrival
  // --------------------------------------------------------------------------

  logic [1:0][3:0]              arrival_valid;
  prediction_event_t [1:0][3:0] arrival;

  // events of unknown ranks, or with predictions off, are never queued
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 4; i++) begin
        if (!core_rst_n) begin
          arrival_valid[s][i] <= 1'b0;
        end else begin
          arrival_valid[s][i] <= event_valid[s][i] & pred_enable & known[{s[0], events[s][i].rank}];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    arrival <= events;
  end

  // --------------------------------------------------------------------------
  // Event queues
  // --------------------------------------------------------------------------

  slot_t [1:0][DEPTH-1:0] queue;
  slot_t [1:0][DEPTH-1:0] queue_next;
  logic [1:0][7:0]        head;
  logic [1:0][7:0]        head_next;
  logic [1:0][7:0]        tail;
  logic [1:0][7:0]        tail_next;
  logic [1:0][3:0]        count;
  logic [1:0][2:0]        overflow;
  logic [1:0][2:0]        overflow_held;
  logic [1:0]             discard;
  logic [1:0]             present;
  logic [1:0]             candidate;
  slot_t [1:0]            head_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      count[s]     = 4'(tail[s] - head[s]);
      head_slot[s] = queue[s][head[s][2:0]];
      candidate[s] = (count[s] != 4'd0) && head_slot[s].ready && head_slot[s].send;
      discard[s]   = (count[s] != 4'd0) && head_slot[s].ready && !head_slot[s].send;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [2:0]  pushes;
      logic [3:0]  kept;
      logic [4:0]  total;
      logic [7:0]  live_offset;
      slot_t       incoming;
      queue_next[s] = queue[s];

      // histogram result, if its event is still queued
      live_offset = result_sequence[s] - head[s];
      if (result_valid[s] && (live_offset < 8'(count[s]))) begin
        queue_next[s][result_sequence[s][2:0]].ready = 1'b1;
        queue_next[s][result_sequence[s][2:0]].send  = result_send[s];
        queue_next[s][result_sequence[s][2:0]].bin   = result_bin[s];
      end

      // pushes in bus order, pushing out the oldest when full
      pushes = 3'd0;
      for (int i = 0; i < 4; i++) begin
        incoming.rank_level = arrival[s][i].rank_level;
        incoming.rank       = arrival[s][i].rank;
        incoming.bg         = arrival[s][i].bg;
        incoming.ba         = arrival[s][i].ba;
        incoming.time_stamp = arrival[s][i].time_stamp;
        incoming.ready      = arrival[s][i].rank_level;
        incoming.send       = arrival[s][i].rank_level & rank_send;
        incoming.bin        = 3'd0;
        if (arrival_valid[s][i]) begin
          queue_next[s][3'(tail[s][2:0] + pushes)] = incoming;
          pushes = pushes + 3'd1;
        end
      end

      kept        = count[s] - 4'(discard[s] | present[s]);
      total       = 5'(kept) + 5'(pushes);
      overflow[s] = (total > 5'(DEPTH)) ? 3'(total - 5'(DEPTH)) : 3'd0;
      head_next[s] = head[s] + 8'(discard[s] | present[s]) + 8'(overflow[s]);
      tail_next[s] = tail[s] + 8'(pushes);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue <= '0;
      head  <= '0;
      tail  <= '0;
    end else begin
      queue <= queue_next;
      head  <= head_next;
      tail  <= tail_next;
    end
  end

  // --------------------------------------------------------------------------
  // Histogram requests
  // --------------------------------------------------------------------------

  // Requests go out in queue order and their responses return in order, so a
  // small FIFO of sequence numbers pairs each response with its event.
  logic [1:0][7:0]                  request_pointer;
  logic [1:0][7:0]                  request_sequence;
  logic [1:0][OUTSTANDING-1:0][7:0] pending_sequence;
  logic [1:0][2:0]                  pending_head;
  logic [1:0][2:0]                  pending_tail;
  logic [1:0][3:0]                  pending_count;
  slot_t [1:0]                      pointer_slot;
  logic [1:0]                       pointer_waiting;
  logic [1:0]                       taken;
  logic [1:0]                       load;

  logic [1:0] overtaken;

  // a pointer overtaken by dropped events restarts at the head a cycle later
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      overtaken[s]       = (8'(request_pointer[s] - head[s]) > 8'(count[s]));
      pointer_slot[s]    = queue[s][request_pointer[s][2:0]];
      pointer_waiting[s] = (request_pointer[s] != tail[s]) && !overtaken[s];
      taken[s]           = request_valid[s] & request_ready[s];
      load[s]            = pointer_waiting[s]
                         && !pointer_slot[s].rank_level
                         && (!request_valid[s] || taken[s])
                         && (pending_count[s] < 4'(OUTSTANDING - 1));
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!core_rst_n) begin
        request_pointer[s]  <= 8'd0;
        request_valid[s]    <= 1'b0;
        request_bank[s]     <= 8'd0;
        request_sequence[s] <= 8'd0;
        pending_head[s]     <= 3'd0;
        pending_tail[s]     <= 3'd0;
        pending_count[s]    <= 4'd0;
      end else begin
        if (overtaken[s]) begin
          request_pointer[s] <= head[s];
        end else if (pointer_waiting[s] && (pointer_slot[s].rank_level || load[s])) begin
          request_pointer[s] <= request_pointer[s] + 8'd1;
        end
        if (load[s]) begin
          request_valid[s]    <= 1'b1;
          request_bank[s]     <= {pointer_slot[s].rank, pointer_slot[s].bg, pointer_slot[s].ba};
          request_sequence[s] <= request_pointer[s];
        end else if (taken[s]) begin
          request_valid[s]    <= 1'b0;
        end
        if (taken[s]) begin
          pending_tail[s] <= pending_tail[s] + 3'd1;
        end
        if (response_valid[s]) begin
          pending_head[s] <= pending_head[s] + 3'd1;
        end
        pending_count[s] <= pending_count[s] + 4'(taken[s]) - 4'(response_valid[s]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (taken[s]) begin
        pending_sequence[s][pending_tail[s]] <= request_sequence[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      response_sequence[s] = pending_sequence[s][pending_head[s]];
    end
  end

  // --------------------------------------------------------------------------
  // Presentation to the engine port
  // --------------------------------------------------------------------------

  // The word changes only at the end of a half_first cycle, once per half
  // cycle, and the two subchannels take turns when both have a prediction.
  logic             load_output;
  logic             choose_b;
  logic             last_b;
  logic [1:0][15:0] head_length;
  logic [1:0][63:0] head_word;

  assign load_output = half_first & (~pred_valid | pred_take);
  assign choose_b    = candidate[1] & (~candidate[0] | ~last_b);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_length[s] = head_slot[s].rank_level ? cfg_rank_pred_len : bin_edge(head_slot[s].bin);
      head_word[s]   = {s[0], head_slot[s].rank, head_slot[s].rank_level, head_slot[s].bg, head_slot[s].ba,
                        6'd0, head_length[s], head_slot[s].time_stamp};
    end
  end

  always_comb begin
    present[0] = load_output & candidate[0] & ~choose_b;
    present[1] = load_output & choose_b;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pred_valid <= 1'b0;
      pred_data  <= 64'd0;
      last_b     <= 1'b0;
    end else if (load_output) begin
      pred_valid <= candidate[0] | candidate[1];
      if (candidate[0] || candidate[1]) begin
        pred_data <= choose_b ? head_word[1] : head_word[0];
        last_b    <= choose_b;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drop counters
  // --------------------------------------------------------------------------

  // counted one cycle late to keep the queue update off this path
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_held <= '0;
    end else begin
      overflow_held <= overflow;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!core_rst_n) begin
        drops[s] <= 16'd0;
      end else if (clear && half_first) begin
        drops[s] <= 16'd0;
      end else if ((17'(drops[s]) + 17'(overflow_held[s])) > 17'hFFFF) begin
        drops[s] <= 16'hFFFF;
      end else begin
        drops[s] <= drops[s] + 16'(overflow_held[s]);
      end
    end
  end

endmodule
