// ============================================================================
// bank_tracker.sv
// Bank state, bank table and idle-gap histograms
// ============================================================================

module bank_tracker
  import typhoon_pkg::*;
#(
  parameter int SUBCHANNEL    = 0,
  parameter int LOGICAL_RANKS = 8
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

  // --------------------------------------------------------------------------
  // Local types
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACCESS_NONE  = 2'd0,
    ACCESS_ACT   = 2'd1,
    ACCESS_QUERY = 2'd2,
    ACCESS_HIST  = 2'd3
  } access_kind_t;

  // one macro access and what its later stages need
  typedef struct packed {
    access_kind_t kind;
    logic [7:0]   bank;
    logic [17:0]  row;
    logic [15:0]  act_time;
    logic [5:0]   epoch;
    logic [1:0]   epoch_age;
    logic         close_valid;
    logic [7:0]   close_time;
    logic [1:0]   close_age;
    logic         known;
    logic         open;
    logic [1:0]   act_age;
    logic         column_forward;
    logic [15:0]  column_time;
  } access_t;

  typedef struct packed {
    logic [17:0] row;
    logic [15:0] act_time;
    logic [15:0] col_time;
    logic [7:0]  raa;
    logic [5:0]  epoch_snap;
  } bank_word_t;

  localparam logic [63:0] COLUMN_MASK = 64'h0000_0000_3FFF_C000;

  localparam int RANKS = LOGICAL_RANKS;
  localparam int BANKS = LOGICAL_RANKS * 32;

  // --------------------------------------------------------------------------
  // Macro sweep after core reset
  // --------------------------------------------------------------------------

  logic [5:0] sweep_address;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_address <= '0;
      swept         <= 1'b0;
    end else if (!swept) begin
      sweep_address <= sweep_address + 6'd1;
      swept         <= (sweep_address == 6'd63);
    end
  end

  // --------------------------------------------------------------------------
  // C3: command decode per entry
  // --------------------------------------------------------------------------

  logic       tick_act;
  logic       tick_close;
  logic [3:0] entry_act;
  logic [3:0] entry_column;
  logic [3:0] entry_closes_bank;
  logic [3:0] entry_closes_ba;
  logic [3:0] entry_closes_rank;
  logic [3:0] entry_all_bank;
  logic [3:0] entry_same_bank;
  logic [3:0] entry_rank_event;
  logic [3:0][7:0] entry_bank;
  logic [3:0][7:0] rank_hot;
  logic [3:0][7:0] bg_hot;
  logic [3:0][3:0] ba_hot;

  assign tick_act   = &timebase[13:0];
  assign tick_close = &timebase[9:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      command_kind_t kind;
      logic          column;
      kind   = commands[k].kind;
      column = (kind == CMD_RD) | (kind == CMD_WR);
      entry_act[k]         = sweep_done & (kind == CMD_ACT) & ~commands[k].refused;
      entry_column[k]      = sweep_done & column;
      entry_closes_bank[k] = sweep_done & ((kind == CMD_PREPB) | (column & commands[k].auto_precharge));
      entry_closes_ba[k]   = sweep_done & (kind == CMD_PRESB);
      entry_closes_rank[k] = sweep_done & ((kind == CMD_PREAB) | (kind == CMD_REFAB));
      entry_all_bank[k]    = sweep_done & ((kind == CMD_REFAB) | (kind == CMD_RFMAB));
      entry_same_bank[k]   = sweep_done & ((kind == CMD_REFSB) | (kind == CMD_RFMSB));
      entry_rank_event[k]  = sweep_done & ((kind == CMD_PREAB) | (kind == CMD_REFAB));
      entry_bank[k]        = {commands[k].rank, commands[k].bg, commands[k].ba};
      rank_hot[k]          = 8'b1 << commands[k].rank;
      bg_hot[k]            = 8'b1 << commands[k].bg;
      ba_hot[k]            = 4'b1 << commands[k].ba;
    end
  end

  // --------------------------------------------------------------------------
  // C3: open bits through the entries of the cycle
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]      bank_open;
  logic [255:0]          open_wide;
  logic [4:0][255:0]     open_at;
  logic [3:0][BANKS-1:0] bank_act;
  logic [3:0][BANKS-1:0] bank_close;

  assign open_wide = 256'(bank_open);

  always_comb begin
    open_at = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic state;
      state         = bank_open[b];
      open_at[0][b] = state;
      for (int k = 0; k < 4; k++) begin
        logic rank_match;
        logic bank_match;
        logic targeted;
        rank_match = rank_hot[k][b / 32];
        bank_match = rank_match & bg_hot[k][(b / 4) % 8] & ba_hot[k][b % 4];
        targeted   = (entry_closes_rank[k] & rank_match)
                   | (entry_closes_ba[k] & rank_match & ba_hot[k][b % 4])
                   | (entry_closes_bank[k] & bank_match);
        bank_act[k][b]   = entry_act[k] & bank_match;
        bank_close[k][b] = targeted & state;
        state            = bank_act[k][b] | (state & ~targeted);
        open_at[k+1][b]  = state;
      end
    end
  end

  // each entry's own bank, as it stood before the entry
  logic [3:0] entry_open;
  logic [3:0] entry_open_start;
  logic [3:0] entry_closed_earlier;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_closed_earlier[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        logic same_rank;
        logic same_ba;
        logic same_bg;
        same_rank = (commands[j].rank == commands[k].rank);
        same_ba   = (commands[j].ba == commands[k].ba);
        same_bg   = (commands[j].bg == commands[k].bg);
        entry_closed_earlier[k] = entry_closed_earlier[k]
                                | (entry_closes_rank[j] & same_rank)
                                | (entry_closes_ba[j] & same_rank & same_ba)
                                | (entry_closes_bank[j] & same_rank & same_bg & same_ba);
      end
      entry_open_start[k] = open_wide[entry_bank[k]];
      entry_open[k]       = entry_open_start[k] & ~entry_closed_earlier[k];
    end
  end

  // any open bank of the entry's rank, and of its rank and BA
  logic [3:0] rank_busy;
  logic [3:0] ba_busy;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [31:0] rank_bits;
      logic [7:0]  ba_bits;
      rank_bits = open_at[k][{commands[k].rank, 5'd0} +: 32];
      for (int g = 0; g < 8; g++) begin
        ba_bits[g] = rank_bits[{g[2:0], commands[k].ba}];
      end
      rank_busy[k] = |rank_bits;
      ba_busy[k]   = |ba_bits;
    end
  end

  // --------------------------------------------------------------------------
  // C3: errors, events and column pushes
  // --------------------------------------------------------------------------

  logic [3:0] entry_error;
  logic [3:0] entry_bank_event;
  logic [3:0] column_push;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_error[k] = (entry_act[k] & entry_open[k])
                     | (entry_column[k] & ~entry_open[k])
                     | (entry_all_bank[k] & rank_busy[k])
                     | (entry_same_bank[k] & ba_busy[k]);
      entry_bank_event[k] = entry_closes_bank[k] & entry_open[k];
      column_push[k]      = entry_column[k] & entry_open[k];
    end
  end

  logic [RANKS-1:0][2:0] rank_errors;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rank_errors <= '0;
      event_valid <= '0;
    end else begin
      for (int r = 0; r < RANKS; r++) begin
        logic [2:0] count;
        count = '0;
        for (int k = 0; k < 4; k++) begin
          count = count + {2'b00, entry_error[k] & rank_hot[k][r]};
        end
        rank_errors[r] <= count;
      end
      event_valid <= entry_bank_event | entry_rank_event;
    end
  end

  // ranks beyond LOGICAL_RANKS read as zero
  for (genvar r = 0; r < 8; r++) begin : g_bank_errors
    if (r < RANKS) begin : g_tracked
      assign bank_errors[r] = rank_errors[r];
    end else begin : g_untracked
      assign bank_errors[r] = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      events[k].rank_level <= entry_rank_event[k];
      events[k].rank       <= commands[k].rank;
      events[k].bg         <= entry_rank_event[k] ? 3'd0 : commands[k].bg;
      events[k].ba         <= entry_rank_event[k] ? 2'd0 : commands[k].ba;
      events[k].time_stamp <= timebase;
    end
  end

  // --------------------------------------------------------------------------
  // C3: epochs through the entries of the cycle
  // --------------------------------------------------------------------------

  // Epoch steps are counted here from the commands, so that an activate sees
  // exactly the refreshes before it in bus order. The rank state applies the
  // same steps at the end of the cycle.
  logic [7:0][3:0][5:0] epoch_end;
  logic [7:0][3:0]      epoch_tick;
  logic [3:0][5:0]      entry_epoch;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int a = 0; a < 4; a++) begin
        logic [2:0] steps;
        steps = '0;
        for (int k = 0; k < 4; k++) begin
          steps = steps + {2'b00, rank_hot[k][r] & (entry_all_bank[k] | (entry_same_bank[k] & ba_hot[k][a]))};
        end
        epoch_end[r][a]  = epochs[a][r] + {3'd0, steps};
        epoch_tick[r][a] = (epoch_end[r][a][5:4] != epochs[a][r][5:4]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      logic [2:0] steps;
      steps = '0;
      for (int j = 0; j < k; j++) begin
        logic same_rank;
        same_rank = (commands[j].rank == commands[k].rank);
        steps = steps + {2'b00, same_rank & (entry_all_bank[j]
                                             | (entry_same_bank[j] & (commands[j].ba == commands[k].ba)))};
      end
      entry_epoch[k] = epochs[commands[k].ba][commands[k].rank] + {3'd0, steps};
    end
  end

  // --------------------------------------------------------------------------
  // C3: activate lanes
  // --------------------------------------------------------------------------

  // Two-slot commands end in at most two slots of a word, so two lanes carry
  // every activate of a cycle.
  logic [1:0][3:0] lane_select;

  assign lane_select[0] = first_one(entry_act);
  assign lane_select[1] = first_one(entry_act & ~lane_select[0]);

  function automatic logic [3:0] first_one(input logic [3:0] bits);
    return bits & ~{bits[2:0], 1'b0} & ~{bits[1:0], 2'b0} & ~{bits[0], 3'b0};
  endfunction

  logic [BANKS-1:0]      close_valid;
  logic [BANKS-1:0][7:0] close_time;
  logic [BANKS-1:0][1:0] close_age;
  logic [BANKS-1:0][1:0] act_age;
  logic [BANKS-1:0][1:0] epoch_age;
  logic [255:0][1:0]     act_age_wide;
  logic [255:0][1:0]     epoch_age_wide;

  assign act_age_wide   = 512'(act_age);
  assign epoch_age_wide = 512'(epoch_age);

  // At most one activate per rank takes effect in a cycle, so the bank flops
  // are read once per rank, by a 32-way choice, ahead of the lane choice.
  logic [7:0][12:0] rank_bank_state;

  always_comb begin
    rank_bank_state = '0;
    for (int r = 0; r < RANKS; r++) begin
      logic [3:0]       select;
      logic [4:0]       slot;
      logic [31:0]      valid_bits;
      logic [31:0][7:0] time_bits;
      logic [31:0][1:0] age_bits;
      logic [31:0][1:0] epoch_bits;
      select = '0;
      for (int k = 0; k < 4; k++) begin
        select[k] = entry_act[k] & rank_hot[k][r];
      end
      select = first_one(select);
      slot   = '0;
      for (int k = 0; k < 4; k++) begin
        slot = slot | ({5{select[k]}} & entry_bank[k][4:0]);
      end
      valid_bits         = close_valid[r * 32 +: 32];
      time_bits          = close_time[r * 32 +: 32];
      age_bits           = close_age[r * 32 +: 32];
      epoch_bits         = epoch_age[r * 32 +: 32];
      rank_bank_state[r] = {valid_bits[slot], time_bits[slot], age_bits[slot], epoch_bits[slot]};
    end
  end

  logic [1:0]          lane_valid;
  access_t [1:0]       lane;
  logic [1:0]          lane_tick_after;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [7:0]  bank;
      logic [17:0] row;
      logic [5:0]  epoch;
      logic        closed_earlier;
      logic [1:0]  epoch_start;
      logic [1:0]  epoch_finish;
      logic        state_close_valid;
      logic [7:0]  state_close_time;
      logic [1:0]  state_close_age;
      logic [1:0]  state_epoch_age;
      bank           = '0;
      row            = '0;
      epoch          = '0;
      closed_earlier = 1'b0;
      for (int k = 0; k < 4; k++) begin
        bank           = bank | ({8{lane_select[l][k]}} & entry_bank[k]);
        row            = row | ({18{lane_select[l][k]}} & commands[k].row);
        epoch          = epoch | ({6{lane_select[l][k]}} & entry_epoch[k]);
        closed_earlier = closed_earlier | (lane_select[l][k] & entry_closed_earlier[k] & entry_open_start[k]);
      end
      {state_close_valid, state_close_time, state_close_age, state_epoch_age} = rank_bank_state[bank[7:5]];
      epoch_start  = epochs[bank[1:0]][bank[7:5]][5:4];
      epoch_finish = epoch_end[bank[7:5]][bank[1:0]][5:4];

      lane_valid[l]          = |lane_select[l];
      lane[l]                = '0;
      lane[l].kind           = ACCESS_ACT;
      lane[l].bank           = bank;
      lane[l].row            = row;
      lane[l].act_time       = timebase[15:0];
      lane[l].epoch          = epoch;
      lane[l].epoch_age      = age_step(state_epoch_age, epoch[5:4] != epoch_start);
      lane[l].close_valid    = state_close_valid | closed_earlier;
      lane[l].close_time     = closed_earlier ? timebase[11:4] : state_close_time;
      lane[l].close_age      = closed_earlier ? 2'd0 : state_close_age;
      lane_tick_after[l]     = (epoch_finish != epoch[5:4]);
    end
  end

  logic [7:0] rank_tick_after;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      rank_tick_after[r] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        rank_tick_after[r] = rank_tick_after[r] | (lane_valid[l] & (lane[l].bank[7:5] == 3'(r)) & lane_tick_after[l]);
      end
    end
  end

  function automatic logic [1:0] age_step(input logic [1:0] age, input logic tick);
    return ((age == 2'd3) || !tick) ? age : age + 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // C3: per-bank flops
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_open   <= '0;
      close_valid <= '0;
      close_time  <= '0;
      close_age   <= '0;
      act_age     <= '0;
      epoch_age   <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic       activated;
        logic       closed;
        logic       valid_after;
        activated   = 1'b0;
        closed      = 1'b0;
        valid_after = close_valid[b];
        for (int k = 0; k < 4; k++) begin
          activated = activated | bank_act[k][b];
          closed    = closed | bank_close[k][b];
          if (bank_act[k][b]) begin
            valid_after = 1'b0;
          end else if (bank_close[k][b]) begin
            valid_after = 1'b1;
          end
        end

        bank_open[b]   <= open_at[4][b];
        close_valid[b] <= valid_after;
        if (closed) begin
          close_time[b] <= timebase[11:4];
          close_age[b]  <= {1'b0, tick_close};
        end else begin
          close_age[b]  <= age_step(close_age[b], tick_close);
        end
        if (activated) begin
          act_age[b]   <= {1'b0, tick_act};
          epoch_age[b] <= {1'b0, rank_tick_after[b / 32]};
        end else begin
          act_age[b]   <= age_step(act_age[b], tick_act);
          epoch_age[b] <= age_step(epoch_age[b], epoch_tick[b / 32][b % 4]);
        end
      end
    end
  end

  assign open_banks = open_wide;

  // --------------------------------------------------------------------------
  // Queries and histogram requests
  // --------------------------------------------------------------------------

  logic       query_take;
  logic       query_pending;
  logic [7:0] query_pending_bank;
  logic       query_request;
  logic [7:0] query_bank;
  logic       query_issue;

  assign query_take    = query_valid & half_first & (query_data[31:29] == OP_BANK_QUERY)
                       & (query_data[28] == 1'(SUBCHANNEL));
  assign query_request = query_take | query_pending;
  assign query_bank    = query_pending ? query_pending_bank : query_data[27:20];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      query_pending <= 1'b0;
    end else begin
      query_pending <= query_request & ~query_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (query_take) begin
      query_pending_bank <= query_data[27:20];
    end
  end

  // --------------------------------------------------------------------------
  // Column-time queue
  // --------------------------------------------------------------------------

  // A column time for a bank already queued replaces the queued time, so the
  // queue holds at most one entry per bank and may drain in any order.
  logic [3:0]       push_valid;
  logic [3:0][7:0]  push_bank;
  logic [15:0]      push_time;
  logic [3:0]       queue_valid;
  logic [3:0][7:0]  queue_bank;
  logic [3:0][15:0] queue_time;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= column_push;
    end
  end

  always_ff @(posedge core_clk) begin
    push_bank <= entry_bank;
    push_time <= timebase[15:0];
  end

  logic [1:0]       new_valid;
  logic [1:0][7:0]  new_bank;

  always_comb begin
    logic [3:0] first;
    logic [3:0] second;
    first  = first_one(push_valid);
    second = first_one(push_valid & ~first);
    new_valid = {|second, |first};
    new_bank  = '0;
    for (int k = 0; k < 4; k++) begin
      new_bank[0] = new_bank[0] | ({8{first[k]}} & push_bank[k]);
      new_bank[1] = new_bank[1] | ({8{second[k]}} & push_bank[k]);
    end
    if (new_valid[0] && new_valid[1] && (new_bank[0] == new_bank[1])) begin
      new_valid[1] = 1'b0;
    end
  end

  logic [3:0]      column_write_free;
  logic [3:0]      queue_drain;
  logic [3:0]      queue_update;
  logic [3:0]      queue_allocate;
  logic [3:0][7:0] allocate_bank;
  logic [1:0]      column_dropped;
  logic [3:0]      drain_select_any;
  logic [3:0][3:0] drain_select;

  always_comb begin
    logic [3:0] free;
    free           = ~queue_valid;
    queue_update   = '0;
    queue_allocate = '0;
    allocate_bank  = '0;
    column_dropped = '0;
    for (int p = 0; p < 2; p++) begin
      logic [3:0] hit;
      logic [3:0] slot;
      for (int e = 0; e < 4; e++) begin
        hit[e] = queue_valid[e] & (queue_bank[e] == new_bank[p]);
      end
      slot = first_one(free);
      if (new_valid[p]) begin
        if (|hit) begin
          queue_update = queue_update | hit;
        end else if (|free) begin
          queue_allocate = queue_allocate | slot;
          free           = free & ~slot;
          for (int e = 0; e < 4; e++) begin
            if (slot[e]) begin
              allocate_bank[e] = new_bank[p];
            end
          end
        end else begin
          column_dropped[p] = 1'b1;
        end
      end
    end

    // one drain per macro that has no activate write this cycle
    queue_drain = '0;
    for (int m = 0; m < 4; m++) begin
      logic [3:0] candidate;
      for (int e = 0; e < 4; e++) begin
        candidate[e] = queue_valid[e] & (queue_bank[e][6:5] == 2'(m));
      end
      drain_select[m]     = first_one(candidate);
      drain_select_any[m] = column_write_free[m] & (|candidate);
      if (column_write_free[m]) begin
        queue_drain = queue_drain | drain_select[m];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= (queue_valid & ~queue_drain) | queue_update | queue_allocate;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (queue_update[e] || queue_allocate[e]) begin
        queue_time[e] <= push_time;
      end
      if (queue_allocate[e]) begin
        queue_bank[e] <= allocate_bank[e];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      col_drops <= '0;
    end else if (clear & half_first) begin
      col_drops <= '0;
    end else begin
      logic [16:0] total;
      total = {1'b0, col_drops} + {15'd0, column_dropped[0]} + {15'd0, column_dropped[1]};
      col_drops <= total[16] ? 16'hFFFF : total[15:0];
    end
  end

  // query forwarding from the queue, newest first
  logic        query_column_forward;
  logic [15:0] query_column_time;

  always_comb begin
    query_column_forward = 1'b0;
    query_column_time    = '0;
    for (int e = 0; e < 4; e++) begin
      if (queue_valid[e] && (queue_bank[e] == query_bank)) begin
        query_column_forward = 1'b1;
        query_column_time    = queue_time[e];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (push_valid[k] && (push_bank[k] == query_bank)) begin
        query_column_forward = 1'b1;
        query_column_time    = push_time;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read slot of each macro pair
  // --------------------------------------------------------------------------

  // A pair serves two ranks, and the decoder refuses a second activate to a
  // rank within two cycles, so one held activate per pair is enough.
  logic [3:0]    held_valid;
  access_t [3:0] held;
  access_t [3:0] hold_next;
  logic [3:0]    read_busy;
  logic [3:0]    query_on_macro;
  logic [3:0]    query_issue_on;
  logic [3:0]    hist_issue_on;
  access_t [3:0] read_access;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] lane_on;
      logic       hist_on;
      for (int l = 0; l < 2; l++) begin
        lane_on[l] = lane_valid[l] & (lane[l].bank[6:5] == 2'(m));
      end
      read_busy[m]      = held_valid[m] | (|lane_on);
      query_on_macro[m] = query_request & (query_bank[6:5] == 2'(m));
      hist_on           = sweep_done & hist_request_valid & (hist_request_bank[6:5] == 2'(m));
      query_issue_on[m] = query_on_macro[m] & ~read_busy[m];
      hist_issue_on[m]  = hist_on & ~read_busy[m] & ~query_on_macro[m];

      read_access[m] = '0;
      if (held_valid[m]) begin
        read_access[m] = held[m];
      end else if (lane_on[0]) begin
        read_access[m] = lane[0];
      end else if (lane_on[1]) begin
        read_access[m] = lane[1];
      end else if (query_issue_on[m]) begin
        read_access[m].kind           = ACCESS_QUERY;
        read_access[m].bank           = query_bank;
        read_access[m].epoch          = epochs[query_bank[1:0]][query_bank[7:5]];
        read_access[m].epoch_age      = epoch_age_wide[query_bank];
        read_access[m].known          = known[query_bank[7:5]];
        read_access[m].open           = open_wide[query_bank];
        read_access[m].act_age        = act_age_wide[query_bank];
        read_access[m].column_forward = query_column_forward;
        read_access[m].column_time    = query_column_time;
      end else if (hist_issue_on[m]) begin
        read_access[m].kind = ACCESS_HIST;
        read_access[m].bank = hist_request_bank;
      end

      hold_next[m] = '0;
      if (held_valid[m] && lane_on[0]) begin
        hold_next[m] = lane[0];
      end else if ((held_valid[m] || lane_on[0]) && lane_on[1]) begin
        hold_next[m] = lane[1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_valid <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        held_valid[m] <= (hold_next[m].kind == ACCESS_ACT);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    held <= hold_next;
  end

  assign query_issue        = |query_issue_on;

  // the request word beyond the bank address is not needed here
  logic unused_query_bits;

  assign unused_query_bits = ^query_data[19:0];
  assign hist_request_ready = |hist_issue_on;

  // --------------------------------------------------------------------------
  // Macro pipelines
  // --------------------------------------------------------------------------

  access_t [3:0]    data_access;
  access_t [3:0]    modify_access;
  logic [3:0]       write_valid;
  logic [3:0][5:0]  write_word;
  bank_word_t [3:0] write_bank;
  logic [3:0][63:0] write_hist;
  logic [3:0]       write_hist_enable;
  logic [3:0]       last_valid;
  logic [3:0][5:0]  last_word;
  bank_word_t [3:0] last_bank;
  logic [3:0][63:0] last_hist;
  logic [3:0][63:0] bank_read_data;
  logic [3:0][63:0] hist_read_data;

  // modify stage operands and results
  bank_word_t [3:0] modify_bank;
  logic [3:0][63:0] modify_hist;
  logic [3:0][5:0]  modify_distance;
  logic [3:0][5:0]  modify_distance_forward;
  logic [3:0]       modify_forward;
  logic [3:0][2:0]  modify_bin;
  bank_word_t [3:0] result_bank;
  logic [3:0][63:0] result_hist;
  logic [3:0][63:0] query_result;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int m = 0; m < 4; m++) begin
        data_access[m].kind   <= ACCESS_NONE;
        modify_access[m].kind <= ACCESS_NONE;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        data_access[m].kind   <= read_access[m].kind;
        modify_access[m].kind <= data_access[m].kind;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      data_access[m][$bits(access_t)-3:0]   <= read_access[m][$bits(access_t)-3:0];
      modify_access[m][$bits(access_t)-3:0] <= data_access[m][$bits(access_t)-3:0];
    end
  end

  // C4: read data, forwarded from the write in progress and the last write
  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      bank_word_t read_bank;
      logic [63:0] read_hist;
      logic [5:0]  word;
      logic [7:0]  gap;
      word      = {data_access[m].bank[7], data_access[m].bank[4:0]};
      read_bank = bank_read_data[m];
      read_hist = hist_read_data[m];
      if (write_valid[m] && (write_word[m] == word)) begin
        read_bank.row        = write_bank[m].row;
        read_bank.act_time   = write_bank[m].act_time;
        read_bank.raa        = write_bank[m].raa;
        read_bank.epoch_snap = write_bank[m].epoch_snap;
        read_hist            = write_hist[m];
      end else if (last_valid[m] && (last_word[m] == word)) begin
        read_bank.row        = last_bank[m].row;
        read_bank.act_time   = last_bank[m].act_time;
        read_bank.raa        = last_bank[m].raa;
        read_bank.epoch_snap = last_bank[m].epoch_snap;
        read_hist            = last_hist[m];
      end
      if (data_access[m].column_forward) begin
        read_bank.col_time = data_access[m].column_time;
      end
      gap = data_access[m].act_time[11:4] - data_access[m].close_time;

      modify_bank[m]             <= read_bank;
      modify_hist[m]             <= read_hist;
      modify_distance[m]         <= data_access[m].epoch - read_bank.epoch_snap;
      modify_distance_forward[m] <= data_access[m].epoch - modify_access[m].epoch;
      modify_forward[m]          <= (modify_access[m].kind == ACCESS_ACT)
                                  & ({modify_access[m].bank[7], modify_access[m].bank[4:0]} == word);
      modify_bin[m]              <= (data_access[m].close_age == 2'd3) ? 3'd7 : gap_bin(gap);
    end
  end

  function automatic logic [2:0] gap_bin(input logic [7:0] gap);
    logic [2:0] bin;
    bin = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (gap[i]) begin
        bin = 3'(i);
      end
    end
    return bin;
  endfunction

  // C5: epoch correction, RAA count and histogram sample
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_word_t  operand;
      logic [63:0] hist;
      logic [5:0]  distance;
      logic [13:0] lowered;
      logic [7:0]  corrected;
      logic [7:0]  chosen;
      operand  = modify_bank[m];
      hist     = modify_hist[m];
      distance = modify_distance[m];
      if (modify_forward[m]) begin
        operand.row        = write_bank[m].row;
        operand.act_time   = write_bank[m].act_time;
        operand.raa        = write_bank[m].raa;
        operand.epoch_snap = write_bank[m].epoch_snap;
        hist               = write_hist[m];
        distance           = modify_distance_forward[m];
      end

      lowered = 14'(distance) * 14'(cfg_raa_dec);
      if ((modify_access[m].epoch_age == 2'd3) || (lowered >= 14'(operand.raa))) begin
        corrected = 8'd0;
      end else begin
        corrected = operand.raa - lowered[7:0];
      end
      result_bank[m]            = operand;
      result_bank[m].row        = modify_access[m].row;
      result_bank[m].act_time   = modify_access[m].act_time;
      result_bank[m].raa        = (corrected == 8'hFF) ? 8'hFF : corrected + 8'd1;
      result_bank[m].epoch_snap = modify_access[m].epoch;

      // halve every bin first when the chosen one is full
      chosen = hist[8 * modify_bin[m] +: 8];
      for (int b = 0; b < 8; b++) begin
        logic [7:0] count;
        count = hist[8 * b +: 8];
        if (chosen == 8'hFF) begin
          count = count >> 1;
        end
        if (modify_bin[m] == 3'(b)) begin
          count = count + 8'd1;
        end
        result_hist[m][8 * b +: 8] = modify_access[m].close_valid ? count : hist[8 * b +: 8];
      end

      query_result[m] = {modify_access[m].known, modify_access[m].open, operand.row, operand.act_time,
                         operand.col_time, corrected, modify_access[m].act_age, 2'b00};
    end
  end

  // C6: macro write, then kept one more cycle for reads made during it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= '0;
      last_valid  <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        write_valid[m] <= (modify_access[m].kind == ACCESS_ACT);
      end
      last_valid <= write_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      write_word[m]        <= {modify_access[m].bank[7], modify_access[m].bank[4:0]};
      write_bank[m]        <= result_bank[m];
      write_hist[m]        <= result_hist[m];
      write_hist_enable[m] <= modify_access[m].close_valid;
    end
    last_word <= write_word;
    last_bank <= write_bank;
    last_hist <= write_hist;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  assign column_write_free = swept ? ~write_valid : 4'b0000;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        bank_read_enable;
    logic        hist_read_enable;
    logic [5:0]  read_word;
    logic        bank_write_enable;
    logic [5:0]  bank_write_word;
    logic [63:0] bank_write_data;
    logic [63:0] bank_write_mask;
    logic        hist_write_enable;
    logic [5:0]  hist_write_word;
    logic [63:0] hist_write_data;
    logic [5:0]  drain_word;
    logic [15:0] drain_time;

    assign bank_read_enable = (read_access[m].kind == ACCESS_ACT) | (read_access[m].kind == ACCESS_QUERY);
    assign hist_read_enable = (read_access[m].kind == ACCESS_ACT) | (read_access[m].kind == ACCESS_HIST);
    assign read_word        = {read_access[m].bank[7], read_access[m].bank[4:0]};

    always_comb begin
      drain_word = '0;
      drain_time = '0;
      for (int e = 0; e < 4; e++) begin
        if (drain_select[m][e]) begin
          drain_word = {queue_bank[e][7], queue_bank[e][4:0]};
          drain_time = queue_time[e];
        end
      end
    end

    // Sweep, then activate write, then a queued column time. Activate writes
    // leave the column time alone, so the two may reach the macro in any order.
    always_comb begin
      if (!swept) begin
        bank_write_enable = 1'b1;
        bank_write_word   = sweep_address;
        bank_write_data   = '0;
        bank_write_mask   = '1;
        hist_write_enable = 1'b1;
        hist_write_word   = sweep_address;
        hist_write_data   = '0;
      end else begin
        bank_write_enable = write_valid[m] | drain_select_any[m];
        bank_write_word   = write_valid[m] ? write_word[m] : drain_word;
        bank_write_data   = write_valid[m] ? write_bank[m] : {34'd0, drain_time, 14'd0};
        bank_write_mask   = write_valid[m] ? ~COLUMN_MASK : COLUMN_MASK;
        hist_write_enable = write_valid[m] & write_hist_enable[m];
        hist_write_word   = write_word[m];
        hist_write_data   = write_hist[m];
      end
    end

    sram_2p_64x64 u_bank_table (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .read_enable   (bank_read_enable),
      .read_address  (read_word),
      .read_data     (bank_read_data[m]),
      .write_enable  (bank_write_enable),
      .write_address (bank_write_word),
      .write_data    (bank_write_data),
      .write_mask    (bank_write_mask)
    );

    sram_2p_64x64 u_histogram (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .read_enable   (hist_read_enable),
      .read_address  (read_word),
      .read_data     (hist_read_data[m]),
      .write_enable  (hist_write_enable),
      .write_address (hist_write_word),
      .write_data    (hist_write_data),
      .write_mask    ('1)
    );
  end

  // --------------------------------------------------------------------------
  // Query answer and histogram response
  // --------------------------------------------------------------------------

  logic        query_done;
  logic [63:0] query_done_data;
  logic        answer_held;
  logic [63:0] answer_held_data;

  always_comb begin
    query_done      = 1'b0;
    query_done_data = '0;
    for (int m = 0; m < 4; m++) begin
      if (modify_access[m].kind == ACCESS_QUERY) begin
        query_done      = 1'b1;
        query_done_data = query_result[m];
      end
    end
  end

  // answers change only at the end of a half_first cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      answer_valid <= 1'b0;
      answer_held  <= 1'b0;
      answer_data  <= '0;
    end else if (half_first) begin
      answer_valid <= query_done | answer_held;
      answer_held  <= 1'b0;
      if (query_done) begin
        answer_data <= query_done_data;
      end else if (answer_held) begin
        answer_data <= answer_held_data;
      end
    end else if (query_done) begin
      answer_held <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (query_done && !half_first) begin
      answer_held_data <= query_done_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_response_valid <= 1'b0;
    end else begin
      hist_response_valid <= 1'b0;
      for (int m = 0; m < 4; m++) begin
        if (modify_access[m].kind == ACCESS_HIST) begin
          hist_response_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (modify_access[m].kind == ACCESS_HIST) begin
        hist_response_data <= modify_forward[m] ? write_hist[m] : modify_hist[m];
      end
    end
  end

endmodule
