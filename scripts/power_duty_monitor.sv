// ============================================================================
// power_duty_monitor.sv
// Change and enable duty of the register groups
// ============================================================================

// A misspelt name in a bind connection would otherwise become a new net of
// one bit, and the group would count a constant.
`default_nettype none

// One register group, or a row of groups that share a shape (one per bank,
// entry or lane). Each clock edge counts the elements whose value differs
// from the edge before and the elements whose enable is high. GATED is 0 for
// a group that has no enable of its own in this table.
module power_duty_group #(
  parameter int ELEMENTS = 1,
  parameter int WIDTH    = 1,
  parameter bit GATED    = 1'b1
) (
  input logic                           clk,
  input logic [ELEMENTS-1:0][WIDTH-1:0] value,
  input logic [ELEMENTS-1:0]            enable
);

  logic [ELEMENTS-1:0][WIDTH-1:0] last;
  logic [ELEMENTS-1:0]            last_enable;
  longint edges   = 0;
  longint changed = 0;
  longint enabled = 0;
  longint missed  = 0;

  // A change at this edge was loaded at the edge before, under last_enable.
  always @(posedge clk) begin
    for (int e = 0; e < ELEMENTS; e++) begin
      if (edges > 0 && value[e] !== last[e]) begin
        changed++;
        if (last_enable[e] !== 1'b1) begin
          missed++;
        end
      end
      if (enable[e] === 1'b1) begin
        enabled++;
      end
    end
    last        = value;
    last_enable = enable;
    edges++;
  end

  final begin
    if (GATED) begin
      $display("power_duty\t%m\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", ELEMENTS, WIDTH, edges, changed, enabled, missed);
    end else begin
      $display("power_duty\t%m\t%0d\t%0d\t%0d\t%0d\t-\t-", ELEMENTS, WIDTH, edges, changed);
    end
  end

endmodule

// ============================================================================
// Bank tracker
// ============================================================================

module bank_tracker_duty #(
  parameter int BANKS = 128
) (
  input logic                    core_clk,
  input logic                    core_rst_n,

  // per-bank fields
  input logic [BANKS-1:0]        bank_open,
  input logic [BANKS-1:0]        close_valid,
  input logic [BANKS-1:0][7:0]   close_time,
  input logic [BANKS-1:0][1:0]   close_age,
  input logic [BANKS-1:0][1:0]   act_age,
  input logic [BANKS-1:0][1:0]   epoch_age,
  input logic [3:0][BANKS-1:0]   bank_act,
  input logic [3:0][BANKS-1:0]   bank_close,
  input logic                    tick_act,
  input logic                    tick_close,
  input logic [7:0][3:0]         epoch_tick,

  // pipeline stages, one element per macro pair
  input logic [3:0][83:0]        held,
  input logic [3:0]              held_load,
  input logic [3:0][83:0]        data_access,
  input logic [3:0]              data_load,
  input logic [3:0][83:0]        modify_access,
  input logic [3:0]              modify_load,
  input logic [3:0][63:0]        modify_bank,
  input logic [3:0][63:0]        modify_hist,
  input logic [3:0][5:0]         modify_distance,
  input logic [3:0][5:0]         modify_distance_forward,
  input logic [3:0]              modify_forward,
  input logic [3:0][2:0]         modify_bin,
  input logic [3:0][5:0]         write_word,
  input logic [3:0][63:0]        write_bank,
  input logic [3:0][63:0]        write_hist,
  input logic [3:0]              write_hist_enable,
  input logic [3:0]              write_load,
  input logic [3:0][5:0]         last_word,
  input logic [3:0][63:0]        last_bank,
  input logic [3:0][63:0]        last_hist,
  input logic [3:0]              write_valid,

  // column pushes, events and queue
  input logic [3:0][7:0]         push_bank,
  input logic [15:0]             push_time,
  input logic [3:0]              column_push,
  input logic [3:0][40:0]        events,
  input logic [3:0]              event_load,
  input logic [3:0][7:0]         queue_bank,
  input logic [3:0][15:0]        queue_time,
  input logic [3:0]              queue_load,

  // answers and counters
  input logic [7:0]              query_pending_bank,
  input logic                    query_take,
  input logic [63:0]             answer_data,
  input logic                    answer_load,
  input logic [63:0]             answer_held_data,
  input logic                    answer_held_load,
  input logic [63:0]             hist_response_data,
  input logic                    hist_response_load,
  input logic [11:0]             rank_errors,
  input logic                    rank_errors_load,
  input logic [15:0]             col_drops,
  input logic                    col_drops_load,
  input logic [6:0]              sweep_address,
  input logic                    sweep_load,

  // valid bits of the stages
  input logic [43:0]             valid_bits
);

  // per-bank fields
  logic [BANKS-1:0][15:0] bank_fields;
  logic [BANKS-1:0]       bank_load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_fields[b] = {bank_open[b], close_valid[b], close_time[b], close_age[b], act_age[b], epoch_age[b]};
      bank_load[b]   = ~core_rst_n | tick_act | tick_close | epoch_tick[b / 32][b % 4];
      for (int k = 0; k < 4; k++) begin
        bank_load[b] = bank_load[b] | bank_act[k][b] | bank_close[k][b];
      end
    end
  end

  power_duty_group #(.ELEMENTS(BANKS), .WIDTH(16)) bank_state (core_clk, bank_fields, bank_load);

  // pipeline stages
  logic [3:0][81:0]  data_payload;
  logic [3:0][81:0]  modify_payload;
  logic [3:0][147:0] modify_operands;
  logic [3:0][134:0] write_stage;
  logic [3:0][133:0] last_stage;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      data_payload[m]    = data_access[m][81:0];
      modify_payload[m]  = modify_access[m][81:0];
      modify_operands[m] = {modify_bank[m], modify_hist[m], modify_distance[m], modify_distance_forward[m],
                            modify_forward[m], modify_bin[m]};
      write_stage[m]     = {write_word[m], write_bank[m], write_hist[m], write_hist_enable[m]};
      last_stage[m]      = {last_word[m], last_bank[m], last_hist[m]};
    end
  end

  power_duty_group #(.ELEMENTS(4), .WIDTH(84))  held_access     (core_clk, held, held_load);
  power_duty_group #(.ELEMENTS(4), .WIDTH(82))  data_stage      (core_clk, data_payload, data_load);
  power_duty_group #(.ELEMENTS(4), .WIDTH(82))  modify_stage    (core_clk, modify_payload, modify_load);
  power_duty_group #(.ELEMENTS(4), .WIDTH(148)) modify_operand  (core_clk, modify_operands, modify_load);
  power_duty_group #(.ELEMENTS(4), .WIDTH(135)) write_stage_row (core_clk, write_stage, write_load);
  power_duty_group #(.ELEMENTS(4), .WIDTH(134)) last_stage_row  (core_clk, last_stage, write_valid);

  // column pushes, events and queue
  power_duty_group #(.WIDTH(48))                column_stage    (core_clk, {push_bank, push_time}, |column_push);
  power_duty_group #(.ELEMENTS(4), .WIDTH(41))  event_stage     (core_clk, events, event_load);

  logic [3:0][23:0] queue_entries;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      queue_entries[e] = {queue_bank[e], queue_time[e]};
    end
  end

  power_duty_group #(.ELEMENTS(4), .WIDTH(24))  column_queue    (core_clk, queue_entries, queue_load);

  // answers and counters
  power_duty_group #(.WIDTH(8))                 query_bank      (core_clk, query_pending_bank, query_take);
  power_duty_group #(.WIDTH(64))                answer          (core_clk, answer_data, answer_load);
  power_duty_group #(.WIDTH(64))                answer_held     (core_clk, answer_held_data, answer_held_load);
  power_duty_group #(.WIDTH(64))                hist_response   (core_clk, hist_response_data, hist_response_load);
  power_duty_group #(.WIDTH(12))                rank_error      (core_clk, rank_errors, rank_errors_load);
  power_duty_group #(.WIDTH(16))                column_drops    (core_clk, col_drops, col_drops_load);
  power_duty_group #(.WIDTH(7))                 sweep           (core_clk, sweep_address, sweep_load);
  power_duty_group #(.WIDTH(44), .GATED(1'b0))  valid           (core_clk, valid_bits, 1'b1);

endmodule

// Enables are written in the tracker's own terms. A stage payload loads when
// the valid bit that travels with it will be set.
bind bank_tracker bank_tracker_duty #(.BANKS(BANKS)) u_power_duty (
  .core_clk                (core_clk),
  .core_rst_n              (core_rst_n),
  .bank_open               (bank_open),
  .close_valid             (close_valid),
  .close_time              (close_time),
  .close_age               (close_age),
  .act_age                 (act_age),
  .epoch_age               (epoch_age),
  .bank_act                (bank_act),
  .bank_close              (bank_close),
  .tick_act                (tick_act),
  .tick_close              (tick_close),
  .epoch_tick              (epoch_tick),
  .held                    (held),
  .held_load               ({hold_next[3].kind == ACCESS_ACT, hold_next[2].kind == ACCESS_ACT,
                             hold_next[1].kind == ACCESS_ACT, hold_next[0].kind == ACCESS_ACT}),
  .data_access             (data_access),
  .data_load               ({read_access[3].kind != ACCESS_NONE, read_access[2].kind != ACCESS_NONE,
                             read_access[1].kind != ACCESS_NONE, read_access[0].kind != ACCESS_NONE}),
  .modify_access           (modify_access),
  .modify_load             ({data_access[3].kind != ACCESS_NONE, data_access[2].kind != ACCESS_NONE,
                             data_access[1].kind != ACCESS_NONE, data_access[0].kind != ACCESS_NONE}),
  .modify_bank             (modify_bank),
  .modify_hist             (modify_hist),
  .modify_distance         (modify_distance),
  .modify_distance_forward (modify_distance_forward),
  .modify_forward          (modify_forward),
  .modify_bin              (modify_bin),
  .write_word              (write_word),
  .write_bank              (write_bank),
  .write_hist              (write_hist),
  .write_hist_enable       (write_hist_enable),
  .write_load              ({modify_access[3].kind == ACCESS_ACT, modify_access[2].kind == ACCESS_ACT,
                             modify_access[1].kind == ACCESS_ACT, modify_access[0].kind == ACCESS_ACT}),
  .last_word               (last_word),
  .last_bank               (last_bank),
  .last_hist               (last_hist),
  .write_valid             (write_valid),
  .push_bank               (push_bank),
  .push_time               (push_time),
  .column_push             (column_push),
  .events                  (events),
  .event_load              (entry_bank_event | entry_rank_event),
  .queue_bank              (queue_bank),
  .queue_time              (queue_time),
  .queue_load              (queue_update | queue_allocate),
  .query_pending_bank      (query_pending_bank),
  .query_take              (query_take),
  .answer_data             (answer_data),
  .answer_load             (~core_rst_n | (half_first & (query_done | answer_held))),
  .answer_held_data        (answer_held_data),
  .answer_held_load        (query_done & ~half_first),
  .hist_response_data      (hist_response_data),
  .hist_response_load      ((modify_access[0].kind == ACCESS_HIST) | (modify_access[1].kind == ACCESS_HIST)
                            | (modify_access[2].kind == ACCESS_HIST) | (modify_access[3].kind == ACCESS_HIST)),
  .rank_errors             (rank_errors),
  .rank_errors_load        (~core_rst_n | (|entry_error) | (|rank_errors)),
  .col_drops               (col_drops),
  .col_drops_load          (~core_rst_n | (clear & half_first) | (|column_dropped)),
  .sweep_address           ({swept, sweep_address}),
  .sweep_load              (~core_rst_n | ~swept),
  .valid_bits              ({held_valid, data_access[3].kind, data_access[2].kind, data_access[1].kind,
                             data_access[0].kind, modify_access[3].kind, modify_access[2].kind,
                             modify_access[1].kind, modify_access[0].kind, write_valid, last_valid, push_valid,
                             queue_valid, event_valid, query_pending, answer_valid, answer_held,
                             hist_response_valid})
);

// ============================================================================
// Rank state
// ============================================================================

module rank_state_duty #(
  parameter int RANKS = 4
) (
  input logic                              core_clk,
  input logic                              core_rst_n,
  input logic [31:0]                       timebase,
  input logic [1:0][RANKS-1:0][3:0][9:0]   history_time,
  input logic [1:0][RANKS-1:0][3:0][1:0]   history_age,
  input logic [1:0][RANKS-1:0]             act_accepted,
  input logic                              window_tick,
  input logic [1:0][RANKS-1:0][15:0]       refreshes,
  input logic [1:0][RANKS-1:0][15:0]       rfms,
  input logic [1:0][RANKS-1:0][3:0][5:0]   epoch,
  input logic [1:0][RANKS-1:0][2:0]        refresh_count,
  input logic [1:0][RANKS-1:0][2:0]        rfm_count,
  input logic [1:0][RANKS-1:0][3:0][2:0]   epoch_step,
  input logic [1:0][RANKS-1:0][7:0]        errors,
  input logic [1:0][RANKS-1:0][2:0]        own_errors,
  input logic [1:0][7:0][2:0]              bank_errors,
  input logic [1:0][RANKS-1:0][2:0]        refused_count,
  input logic [1:0][RANKS-1:0]             window_error,
  input logic [60:0]                       snapshot,
  input logic                              query_take,
  input logic [13:0]                       snapshot_late,
  input logic                              capture_first,
  input logic [63:0]                       answer_data,
  input logic                              answer_load,
  input logic [18:0]                       flags
);

  logic [2*RANKS-1:0][47:0] history;
  logic [2*RANKS-1:0]       history_load;
  logic [2*RANKS-1:0][55:0] counters;
  logic [2*RANKS-1:0]       counter_load;
  logic [2*RANKS-1:0][7:0]  error_count;
  logic [2*RANKS-1:0]       error_load;
  logic [2*RANKS-1:0][2:0]  own_error;
  logic [2*RANKS-1:0]       own_error_load;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < RANKS; r++) begin
        history[s * RANKS + r]        = {history_time[s][r], history_age[s][r]};
        history_load[s * RANKS + r]   = ~core_rst_n | act_accepted[s][r] | window_tick;
        counters[s * RANKS + r]       = {refreshes[s][r], rfms[s][r], epoch[s][r]};
        counter_load[s * RANKS + r]   = ~core_rst_n | (refresh_count[s][r] != '0) | (rfm_count[s][r] != '0)
                                      | (epoch_step[s][r] != '0);
        error_count[s * RANKS + r]    = errors[s][r];
        error_load[s * RANKS + r]     = ~core_rst_n | (own_errors[s][r] != '0) | (bank_errors[s][r] != '0);
        own_error[s * RANKS + r]      = own_errors[s][r];
        own_error_load[s * RANKS + r] = ~core_rst_n | (refused_count[s][r] != '0) | window_error[s][r]
                                      | (own_errors[s][r] != '0);
      end
    end
  end

  power_duty_group #(.WIDTH(32), .GATED(1'b0))           time_base     (core_clk, timebase, 1'b1);
  power_duty_group #(.ELEMENTS(2 * RANKS), .WIDTH(48))   act_history   (core_clk, history, history_load);
  power_duty_group #(.ELEMENTS(2 * RANKS), .WIDTH(56))   rank_counters (core_clk, counters, counter_load);
  power_duty_group #(.ELEMENTS(2 * RANKS), .WIDTH(8))    error_counts  (core_clk, error_count, error_load);
  power_duty_group #(.ELEMENTS(2 * RANKS), .WIDTH(3))    own_error_row (core_clk, own_error, own_error_load);
  power_duty_group #(.WIDTH(61))                         snapshot_row  (core_clk, snapshot, query_take);
  power_duty_group #(.WIDTH(14))                         snapshot_late_row (core_clk, snapshot_late, capture_first);
  power_duty_group #(.WIDTH(64))                         answer        (core_clk, answer_data, answer_load);
  power_duty_group #(.WIDTH(19), .GATED(1'b0))           flag_bits     (core_clk, flags, 1'b1);

endmodule

bind rank_state rank_state_duty #(.RANKS(RANKS)) u_power_duty (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .timebase      (timebase),
  .history_time  (history_time),
  .history_age   (history_age),
  .act_accepted  (act_accepted),
  .window_tick   (window_tick),
  .refreshes     (refreshes),
  .rfms          (rfms),
  .epoch         (epoch),
  .refresh_count (refresh_count),
  .rfm_count     (rfm_count),
  .epoch_step    (epoch_step),
  .errors        (errors),
  .own_errors    (own_errors),
  .bank_errors   (bank_errors),
  .refused_count (refused_count),
  .window_error  (window_error),
  .snapshot      ({query_subchannel, query_rank, snap_known, snap_refreshes, snap_rfms, snap_open}),
  .query_take    (query_take),
  .snapshot_late ({snap_errors, snap_open_count}),
  .capture_first (capture_first),
  .answer_data   (answer_data),
  .answer_load   (~core_rst_n | (half_first & capture_second)),
  .flags         ({error_flags, rank_known, capture_first, capture_second, answer_valid})
);

// ============================================================================
// Idle predictor
// ============================================================================

module idle_predictor_duty (
  input logic                   core_clk,
  input logic                   core_rst_n,
  input logic [1:0][63:0]       histogram,
  input logic [1:0][7:0]        histogram_sequence,
  input logic [1:0]             response_valid,
  input logic [1:0][87:0]       prefix,
  input logic [1:0][7:0]        sum_sequence,
  input logic [1:0]             histogram_valid,
  input logic [1:0][2:0]        result_bin,
  input logic [1:0]             result_send,
  input logic [1:0][7:0]        result_sequence,
  input logic [1:0]             sum_valid,
  input logic [1:0][3:0][40:0]  arrival,
  input logic [1:0][3:0]        event_valid,
  input logic [1:0][7:0][45:0]  queue,
  input logic [1:0]             result_valid,
  input logic [1:0][3:0]        arrival_valid,
  input logic [1:0][7:0]        tail,
  input logic [1:0][7:0][7:0]   pending_sequence,
  input logic [1:0]             taken,
  input logic [63:0]            pred_data,
  input logic                   pred_load,
  input logic [1:0][15:0]       drops,
  input logic [1:0][2:0]        overflow_held,
  input logic                   drops_clear,
  input logic [123:0]           control
);

  logic [1:0][71:0]      histogram_stage;
  logic [1:0][95:0]      sum_stage;
  logic [1:0][11:0]      result_stage;
  logic [15:0][45:0]     queue_entries;
  logic [15:0]           queue_load;
  logic [1:0]            drops_load;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      histogram_stage[s] = {histogram[s], histogram_sequence[s]};
      sum_stage[s]       = {prefix[s], sum_sequence[s]};
      result_stage[s]    = {result_bin[s], result_send[s], result_sequence[s]};
      drops_load[s]      = ~core_rst_n | drops_clear | (overflow_held[s] != '0);
      for (int e = 0; e < 8; e++) begin
        logic [2:0] offset;
        offset                 = 3'(e) - tail[s][2:0];
        queue_entries[s * 8 + e] = queue[s][e];
        queue_load[s * 8 + e]    = ~core_rst_n
                                 | (result_valid[s] & (result_sequence[s][2:0] == 3'(e)))
                                 | (4'(offset) < 4'($countones(arrival_valid[s])));
      end
    end
  end

  power_duty_group #(.ELEMENTS(2), .WIDTH(72))  histogram_row (core_clk, histogram_stage, response_valid);
  power_duty_group #(.ELEMENTS(2), .WIDTH(96))  sum_row       (core_clk, sum_stage, histogram_valid);
  power_duty_group #(.ELEMENTS(2), .WIDTH(12))  result_row    (core_clk, result_stage, sum_valid);
  power_duty_group #(.ELEMENTS(8), .WIDTH(41))  arrival_row   (core_clk, arrival, event_valid);
  power_duty_group #(.ELEMENTS(16), .WIDTH(46)) event_queue   (core_clk, queue_entries, queue_load);
  power_duty_group #(.ELEMENTS(2), .WIDTH(64))  pending_row   (core_clk, pending_sequence, taken);
  power_duty_group #(.WIDTH(64))                prediction    (core_clk, pred_data, pred_load);
  power_duty_group #(.ELEMENTS(2), .WIDTH(16))  drop_count    (core_clk, drops, drops_load);
  power_duty_group #(.WIDTH(124), .GATED(1'b0)) control_bits  (core_clk, control, 1'b1);

endmodule

bind idle_predictor idle_predictor_duty u_power_duty (
  .core_clk           (core_clk),
  .core_rst_n         (core_rst_n),
  .histogram          (histogram),
  .histogram_sequence (histogram_sequence),
  .response_valid     (response_valid),
  .prefix             (prefix),
  .sum_sequence       (sum_sequence),
  .histogram_valid    (histogram_valid),
  .result_bin         (result_bin),
  .result_send        (result_send),
  .result_sequence    (result_sequence),
  .sum_valid          (sum_valid),
  .arrival            (arrival),
  .event_valid        (event_valid),
  .queue              (queue),
  .result_valid       (result_valid),
  .arrival_valid      (arrival_valid),
  .tail               (tail),
  .pending_sequence   (pending_sequence),
  .taken              (taken),
  .pred_data          (pred_data),
  .pred_load          (load_output & (candidate[0] | candidate[1])),
  .drops              (drops),
  .overflow_held      (overflow_held),
  .drops_clear        (clear & half_first),
  .control            ({head, tail, request_pointer, request_bank, request_valid, pending_head, pending_tail,
                        pending_count, histogram_valid, sum_valid, result_valid, pred_valid, last_b,
                        arrival_valid, overflow_held, request_sequence})
);

// ============================================================================
// MR image
// ============================================================================

module mr_image_duty (
  input logic             core_clk,
  input logic             core_rst_n,
  input logic [7:0][26:0] queue,
  input logic [2:0]       head,
  input logic [2:0]       tail,
  input logic             pop,
  input logic [1:0]       lane_valid,
  input logic [1:0][26:0] lanes,
  input logic [1:0]       lane_next_valid,
  input logic [26:0]      active,
  input logic             active_load,
  input logic [63:0]      base,
  input logic             base_load,
  input logic [71:0]      last_write,
  input logic             write_now,
  input logic [63:0]      result,
  input logic             result_load,
  input logic [17:0]      overlay,
  input logic             query_read,
  input logic [7:0]       query_address,
  input logic             query_capture,
  input logic [63:0]      answer_data,
  input logic             answer_load,
  input logic [15:0]      mrw_drops,
  input logic             mrw_drops_load,
  input logic [9:0]       sweep,
  input logic             sweep_load,
  input logic [19:0]      control
);

  logic [7:0] queue_load;
  logic [1:0] lane_load;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      queue_load[e] = ~core_rst_n | (pop & (head == 3'(e)))
                    | ((|lane_valid) & (queue[e][26] | (tail == 3'(e)) | (tail + 3'd1 == 3'(e))));
    end
    for (int l = 0; l < 2; l++) begin
      lane_load[l] = ~core_rst_n | lane_next_valid[l] | lanes[l][26];
    end
  end

  power_duty_group #(.ELEMENTS(8), .WIDTH(27)) mrw_queue    (core_clk, queue, queue_load);
  power_duty_group #(.ELEMENTS(2), .WIDTH(27)) mrw_lanes    (core_clk, lanes, lane_load);
  power_duty_group #(.WIDTH(27))               active_entry (core_clk, active, active_load);
  power_duty_group #(.WIDTH(64))               base_word    (core_clk, base, base_load);
  power_duty_group #(.WIDTH(72))               last_word_row (core_clk, last_write, write_now);
  power_duty_group #(.WIDTH(64))               result_word  (core_clk, result, result_load);
  power_duty_group #(.WIDTH(18))               overlay_row  (core_clk, overlay, query_read);
  power_duty_group #(.WIDTH(8))                query_row    (core_clk, query_address, query_capture);
  power_duty_group #(.WIDTH(64))               answer       (core_clk, answer_data, answer_load);
  power_duty_group #(.WIDTH(16))               drop_count   (core_clk, mrw_drops, mrw_drops_load);
  power_duty_group #(.WIDTH(10))               sweep_row    (core_clk, sweep, sweep_load);
  power_duty_group #(.WIDTH(20), .GATED(1'b0)) control_bits (core_clk, control, 1'b1);

endmodule

bind mr_image mr_image_duty u_power_duty (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .queue           (queue),
  .head            (head),
  .tail            (tail),
  .pop             (pop),
  .lane_valid      ({lanes[1].valid, lanes[0].valid}),
  .lanes           (lanes),
  .lane_next_valid ({lane_next[1].valid, lane_next[0].valid}),
  .active          (active),
  .active_load     (~core_rst_n | pop | write_now | ((lanes[0].valid | lanes[1].valid) & (engine != ENGINE_IDLE))),
  .base            (base),
  .base_load       ((pop & pop_forward) | (engine == ENGINE_READ)),
  .last_write      ({last_address, last_word}),
  .write_now       (write_now),
  .result          (result),
  .result_load     (query_stage[2]),
  .overlay         ({overlay_present, overlay_value}),
  .query_read      (query_read),
  .query_address   (query_address),
  .query_capture   (query_capture),
  .answer_data     (answer_data),
  .answer_load     (~core_rst_n | half_first),
  .mrw_drops       (mrw_drops),
  .mrw_drops_load  (~core_rst_n | (clear & half_first) | (drops_held != 2'd0)),
  .sweep           ({sweeping, swept, sweep_address}),
  .sweep_load      (~core_rst_n | sweeping),
  .control         ({head, tail, count, engine, query_stage, last_valid, result_ready, answer_valid, drops_held})
);

// ============================================================================
// Engine port, half_clk
// ============================================================================

module engine_port_duty (
  input logic        half_clk,
  input logic [63:0] eng_rsp_data,
  input logic        response_load,
  input logic [63:0] eng_pred_data,
  input logic        prediction_load,
  input logic [55:0] config_bits,
  input logic        write_enable,
  input logic [55:0] request,
  input logic        request_accept,
  input logic [47:0] high_words,
  input logic        register_read,
  input logic [7:0]  control
);

  power_duty_group #(.WIDTH(64)) response_word   (half_clk, eng_rsp_data, response_load);
  power_duty_group #(.WIDTH(64)) prediction_word (half_clk, eng_pred_data, prediction_load);
  power_duty_group #(.WIDTH(56)) config_row      (half_clk, config_bits, write_enable);
  power_duty_group #(.WIDTH(56)) request_row     (half_clk, request, request_accept);
  power_duty_group #(.WIDTH(48)) high_word_row   (half_clk, high_words, register_read);
  power_duty_group #(.WIDTH(8), .GATED(1'b0)) control_bits (half_clk, control, 1'b1);

endmodule

// The response word reloads itself when nothing answers, so its enable is the
// list of cases that write another value.
bind engine_port engine_port_duty u_power_duty (
  .half_clk        (half_clk),
  .eng_rsp_data    (eng_rsp_data),
  .response_load   (~half_rst_n | (state == STATE_LOCAL) | ((state == STATE_WAIT) & answer_valid)
                    | error_ranks_access | stop_response),
  .eng_pred_data   (eng_pred_data),
  .prediction_load (~half_rst_n | prediction_load),
  .config_bits     ({pred_enable, pred_err_stop, cfg_tfaw, cfg_raa_dec, cfg_pred_min, cfg_rank_pred_len}),
  .write_enable    (~half_rst_n | write_enable),
  .request         ({request_opcode_held, request_fields, query_data}),
  .request_accept  (~half_rst_n | request_accept),
  .high_words      ({slots_a_high, slots_b_high, time_high}),
  .register_read   (~half_rst_n | register_read),
  .control         ({state, request_ready, query_valid, response_valid, clear_counters, prediction_valid, pred_take})
);

// ============================================================================
// CA decoder and capture, never gated
// ============================================================================

module ca_decoder_duty (
  input logic         core_clk,
  input logic [111:0] c2_slots,
  input logic [195:0] commands,
  input logic [31:0]  slots,
  input logic         slots_load,
  input logic [20:0]  carry
);

  power_duty_group #(.WIDTH(112), .GATED(1'b0)) c2_stage     (core_clk, c2_slots, 1'b1);
  power_duty_group #(.WIDTH(196), .GATED(1'b0)) command_word (core_clk, commands, 1'b1);
  power_duty_group #(.WIDTH(32))                slot_count   (core_clk, slots, slots_load);
  power_duty_group #(.WIDTH(21), .GATED(1'b0))  carry_row    (core_clk, carry, 1'b1);

endmodule

bind ca_decoder ca_decoder_duty u_power_duty (
  .core_clk   (core_clk),
  .c2_slots   ({c2_first, c2_last}),
  .commands   (commands),
  .slots      (slots),
  .slots_load (~core_rst_n | (clear & half_first) | word_taken),
  .carry      ({carry_pending, carry_slot, c2_valid})
);

module ca_capture_duty (
  input logic         ca_clk,
  input logic         core_clk,
  input logic [63:0]  capture_word,
  input logic [259:0] entries,
  input logic [129:0] taken_entry,
  input logic [63:0]  word
);

  power_duty_group #(.WIDTH(64), .GATED(1'b0))  capture      (ca_clk, capture_word, 1'b1);
  power_duty_group #(.WIDTH(260), .GATED(1'b0)) fifo         (ca_clk, entries, 1'b1);
  power_duty_group #(.WIDTH(130), .GATED(1'b0)) taken        (core_clk, taken_entry, 1'b1);
  power_duty_group #(.WIDTH(64), .GATED(1'b0))  output_word  (core_clk, word, 1'b1);

endmodule

bind ca_capture ca_capture_duty u_power_duty (
  .ca_clk       (ca_clk),
  .core_clk     (core_clk),
  .capture_word (capture_word),
  .entries      (entries),
  .taken_entry  (taken_entry),
  .word         (word)
);

`default_nettype wire
