// ============================================================================
// rank_state.sv
// Rank counters, refresh epochs and activate window
// ============================================================================

module rank_state
  import typhoon_pkg::*;
#(
  parameter int LOGICAL_RANKS = 8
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
  input  logic                 query_valid,
  input  logic [31:0]          query_data,
  output logic                 answer_valid,
  output logic [63:0]          answer_data
);

  localparam int RANKS = LOGICAL_RANKS;

  // --------------------------------------------------------------------------
  // Subchannels side by side
  // --------------------------------------------------------------------------

  command_t [1:0][3:0]   commands;
  logic [1:0][255:0]     open_banks;
  logic [1:0][7:0][2:0]  bank_errors;
  logic [1:0]            in_sync;

  assign commands    = {commands_b, commands_a};
  assign open_banks  = {open_banks_b, open_banks_a};
  assign bank_errors = {bank_errors_b, bank_errors_a};
  assign in_sync     = {in_sync_b, in_sync_a};

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      timebase <= '0;
    end else begin
      timebase <= timebase + 32'd1;
    end
  end

  // the window ages move when TIME[7:0] rolls over
  logic window_tick;

  assign window_tick = (timebase[7:0] == 8'hFF);

  // --------------------------------------------------------------------------
  // Command decode per entry
  // --------------------------------------------------------------------------

  logic [1:0][3:0] entry_act;
  logic [1:0][3:0] entry_refused;
  logic [1:0][3:0] entry_refresh;
  logic [1:0][3:0] entry_rfm;
  logic [1:0][3:0] entry_all_bank;
  logic [1:0][3:0] entry_same_bank;
  logic [1:0][3:0] entry_sets_known;
  logic [1:0][3:0] entry_closes_bank;
  logic [1:0][3:0] entry_closes_ba;
  logic [1:0][3:0] entry_closes_rank;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        command_kind_t kind;
        kind = commands[s][k].kind;
        entry_act[s][k]         = sweep_done & (kind == CMD_ACT) & ~commands[s][k].refused;
        entry_refused[s][k]     = sweep_done & (kind == CMD_ACT) & commands[s][k].refused;
        entry_refresh[s][k]     = sweep_done & ((kind == CMD_REFAB) | (kind == CMD_REFSB));
        entry_rfm[s][k]         = sweep_done & ((kind == CMD_RFMAB) | (kind == CMD_RFMSB));
        entry_all_bank[s][k]    = sweep_done & ((kind == CMD_REFAB) | (kind == CMD_RFMAB));
        entry_same_bank[s][k]   = sweep_done & ((kind == CMD_REFSB) | (kind == CMD_RFMSB));
        entry_sets_known[s][k]  = sweep_done & ((kind == CMD_PREAB) | (kind == CMD_REFAB));
        entry_closes_bank[s][k] = (kind == CMD_PREPB)
                                | (((kind == CMD_RD) | (kind == CMD_WR)) & commands[s][k].auto_precharge);
        entry_closes_ba[s][k]   = (kind == CMD_PRESB);
        entry_closes_rank[s][k] = (kind == CMD_PREAB);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Per-rank sums of the cycle
  // --------------------------------------------------------------------------

  logic [1:0][RANKS-1:0]           act_accepted;
  logic [1:0][RANKS-1:0][2:0]      refused_count;
  logic [1:0][RANKS-1:0][2:0]      refresh_count;
  logic [1:0][RANKS-1:0][2:0]      rfm_count;
  logic [1:0][RANKS-1:0][3:0][2:0] epoch_step;
  logic [1:0][RANKS-1:0]           known_set;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < RANKS; r++) begin
        act_accepted[s][r]  = 1'b0;
        refused_count[s][r] = '0;
        refresh_count[s][r] = '0;
        rfm_count[s][r]     = '0;
        known_set[s][r]     = 1'b0;
        for (int ba = 0; ba < 4; ba++) begin
          epoch_step[s][r][ba] = '0;
        end
        for (int k = 0; k < 4; k++) begin
          logic hit;
          hit = (commands[s][k].rank == 3'(r));
          act_accepted[s][r]  = act_accepted[s][r] | (hit & entry_act[s][k]);
          refused_count[s][r] = refused_count[s][r] + {2'b00, hit & entry_refused[s][k]};
          refresh_count[s][r] = refresh_count[s][r] + {2'b00, hit & entry_refresh[s][k]};
          rfm_count[s][r]     = rfm_count[s][r] + {2'b00, hit & entry_rfm[s][k]};
          known_set[s][r]     = known_set[s][r] | (hit & entry_sets_known[s][k]);
          for (int ba = 0; ba < 4; ba++) begin
            logic ba_hit;
            ba_hit = entry_all_bank[s][k] | (entry_same_bank[s][k] & (commands[s][k].ba == 2'(ba)));
            epoch_step[s][r][ba] = epoch_step[s][r][ba] + {2'b00, hit & ba_hit};
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Open bank under each activate
  // --------------------------------------------------------------------------

  // The bank tracker counts an activate to an open bank. An activate that also
  // breaks the window must add only one error, so the same open test is made
  // here from the registered open bits and the earlier entries of the cycle.
  logic [1:0][3:0] closed_earlier;
  logic [1:0][RANKS-1:0] act_to_open;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        closed_earlier[s][k] = 1'b0;
        for (int j = 0; j < k; j++) begin
          logic same_rank;
          logic same_ba;
          logic same_bg;
          same_rank = (commands[s][j].rank == commands[s][k].rank);
          same_ba   = (commands[s][j].ba == commands[s][k].ba);
          same_bg   = (commands[s][j].bg == commands[s][k].bg);
          closed_earlier[s][k] = closed_earlier[s][k]
                               | (entry_closes_rank[s][j] & same_rank)
                               | (entry_closes_ba[s][j] & same_rank & same_ba)
                               | (entry_closes_bank[s][j] & same_rank & same_bg & same_ba);
        end
      end
    end
  end

  // at most one activate per rank is accepted in a cycle
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < RANKS; r++) begin
        logic [3:0] select;
        logic [4:0] slot;
        logic       closed;
        for (int k = 0; k < 4; k++) begin
          select[k] = entry_act[s][k] & (commands[s][k].rank == 3'(r));
        end
        select = select & ~{select[2:0], 1'b0} & ~{select[1:0], 2'b0} & ~{select[0], 3'b0};
        slot   = '0;
        closed = 1'b0;
        for (int k = 0; k < 4; k++) begin
          slot   = slot | ({5{select[k]}} & {commands[s][k].bg, commands[s][k].ba});
          closed = closed | (select[k] & closed_earlier[s][k]);
        end
        act_to_open[s][r] = (|select) & open_banks[s][{3'(r), slot}] & ~closed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activate history and window check
  // --------------------------------------------------------------------------

  // Times are kept as TIME[9:0] with a 2-bit age that moves every 256 cycles.
  // An age of 3 means at least 513 cycles, beyond any window.
  logic [1:0][RANKS-1:0][3:0][9:0] history_time;
  logic [1:0][RANKS-1:0][3:0][1:0] history_age;
  logic [1:0][RANKS-1:0]           window_error;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < RANKS; r++) begin
        logic [9:0] elapsed;
        elapsed = timebase[9:0] - history_time[s][r][3];
        window_error[s][r] = act_accepted[s][r] & (history_age[s][r][3] != 2'd3)
                           & (elapsed < {2'b00, cfg_tfaw});
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      history_time <= '0;
      history_age  <= '1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < RANKS; r++) begin
          if (act_accepted[s][r]) begin
            history_time[s][r][0] <= timebase[9:0];
            history_age[s][r][0]  <= {1'b0, window_tick};
            for (int i = 1; i < 4; i++) begin
              history_time[s][r][i] <= history_time[s][r][i-1];
              history_age[s][r][i]  <= age_step(history_age[s][r][i-1], window_tick);
            end
          end else begin
            for (int i = 0; i < 4; i++) begin
              history_age[s][r][i] <= age_step(history_age[s][r][i], window_tick);
            end
          end
        end
      end
    end
  end

  function automatic logic [1:0] age_step(input logic [1:0] age, input logic tick);
    return ((age == 2'd3) || !tick) ? age : age + 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Error counts
  // --------------------------------------------------------------------------

  // Own errors wait one cycle to line up with the bank tracker's counts.
  logic [1:0][RANKS-1:0][2:0] own_errors;
  logic [1:0][RANKS-1:0][7:0] errors;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      own_errors <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < RANKS; r++) begin
          own_errors[s][r] <= refused_count[s][r]
                            + {2'b00, window_error[s][r] & ~act_to_open[s][r]};
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      errors <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < RANKS; r++) begin
          logic [8:0] total;
          total = {1'b0, errors[s][r]} + {6'd0, own_errors[s][r]} + {6'd0, bank_errors[s][r]};
          errors[s][r] <= total[8] ? 8'hFF : total[7:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Refresh counts, epochs and known flags
  // --------------------------------------------------------------------------

  logic [1:0][RANKS-1:0][15:0]     refreshes;
  logic [1:0][RANKS-1:0][15:0]     rfms;
  logic [1:0][RANKS-1:0][3:0][5:0] epoch;
  logic [1:0][RANKS-1:0]           rank_known;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      refreshes  <= '0;
      rfms       <= '0;
      epoch      <= '0;
      rank_known <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < RANKS; r++) begin
          refreshes[s][r]  <= refreshes[s][r] + {13'd0, refresh_count[s][r]};
          rfms[s][r]       <= rfms[s][r] + {13'd0, rfm_count[s][r]};
          rank_known[s][r] <= in_sync[s] & (rank_known[s][r] | known_set[s][r]);
          for (int ba = 0; ba < 4; ba++) begin
            epoch[s][r][ba] <= epoch[s][r][ba] + {3'd0, epoch_step[s][r][ba]};
          end
        end
      end
    end
  end

  // ranks beyond LOGICAL_RANKS read as zero
  logic [1:0][7:0]       known_wide;
  logic [1:0][7:0][7:0]  errors_wide;
  logic [1:0][7:0][15:0] refreshes_wide;
  logic [1:0][7:0][15:0] rfms_wide;

  for (genvar r = 0; r < 8; r++) begin : g_rank_view
    if (r < RANKS) begin : g_tracked
      for (genvar ba = 0; ba < 4; ba++) begin : g_ba
        assign epochs_a[ba][r] = epoch[0][r][ba];
        assign epochs_b[ba][r] = epoch[1][r][ba];
      end
      for (genvar s = 0; s < 2; s++) begin : g_subchannel
        assign known_wide[s][r]     = rank_known[s][r];
        assign errors_wide[s][r]    = errors[s][r];
        assign refreshes_wide[s][r] = refreshes[s][r];
        assign rfms_wide[s][r]      = rfms[s][r];
      end
    end else begin : g_untracked
      for (genvar ba = 0; ba < 4; ba++) begin : g_ba
        assign epochs_a[ba][r] = '0;
        assign epochs_b[ba][r] = '0;
      end
      for (genvar s = 0; s < 2; s++) begin : g_subchannel
        assign known_wide[s][r]     = 1'b0;
        assign errors_wide[s][r]    = '0;
        assign refreshes_wide[s][r] = '0;
        assign rfms_wide[s][r]      = '0;
      end
    end
  end

  assign known = {known_wide[1], known_wide[0]};

  // --------------------------------------------------------------------------
  // Rank query
  // --------------------------------------------------------------------------

  // The counts are taken in the first core cycle of the request and the error
  // count one cycle later, because the bank tracker's errors arrive a cycle
  // after their command. Both then show the state after the same cycle.
  logic        query_take;
  logic        capture_first;
  logic        capture_second;
  logic        query_subchannel;
  logic [2:0]  query_rank;
  logic        snap_known;
  logic [15:0] snap_refreshes;
  logic [15:0] snap_rfms;
  logic [31:0] snap_open;
  logic [7:0]  snap_errors;
  logic [5:0]  snap_open_count;

  assign query_take = query_valid & half_first & (query_data[31:29] == OP_RANK_QUERY);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_first  <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      capture_first  <= query_take;
      capture_second <= capture_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (query_take) begin
      query_subchannel <= query_data[28];
      query_rank       <= query_data[27:25];
      snap_known       <= known_wide[query_data[28]][query_data[27:25]];
      snap_refreshes   <= refreshes_wide[query_data[28]][query_data[27:25]];
      snap_rfms        <= rfms_wide[query_data[28]][query_data[27:25]];
      snap_open        <= open_banks[query_data[28]][{query_data[27:25], 5'd0} +: 32];
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_first) begin
      snap_errors     <= errors_wide[query_subchannel][query_rank];
      snap_open_count <= count_ones(snap_open);
    end
  end

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < 32; i++) begin
      total = total + {5'd0, bits[i]};
    end
    return total;
  endfunction

  // answers change only at the end of a half_first cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      answer_valid <= 1'b0;
      answer_data  <= '0;
    end else if (half_first) begin
      answer_valid <= capture_second;
      if (capture_second) begin
        answer_data <= {snap_known, snap_errors, snap_refreshes, snap_rfms, snap_open_count, 17'd0};
      end
    end
  end

  // rank state holds no register counters, so the clear pulse has no use here
  logic unused_inputs;

  assign unused_inputs = ^{clear, query_data[24:0], bank_errors_a, bank_errors_b};

endmodule
