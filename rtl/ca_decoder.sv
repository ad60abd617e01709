// ============================================================================
// ca_decoder.sv
// CA slot decode and command assembly
// ============================================================================

module ca_decoder
  import typhoon_pkg::*;
#(
  parameter int LOGICAL_RANKS = 8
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

  // --------------------------------------------------------------------------
  // C1: slot decode
  // --------------------------------------------------------------------------

  logic             word_taken;
  logic [3:0][15:0] slot;
  logic [3:0]       one_select;
  logic [3:0]       two_slot;
  logic [4:0]       second_half;
  logic [3:0]       start;
  logic             carry_pending;
  logic [15:0]      carry_slot;

  assign word_taken = word_valid & in_sync;
  assign slot       = word;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      one_select[s] = word_taken & (slot[s][14] ^ slot[s][15]);
      two_slot[s]   = ~(slot[s][0] & slot[s][1]);
    end
  end

  // a second half is never a start, so starts are found slot by slot
  assign second_half[0] = carry_pending & word_taken;
  assign start[0]       = one_select[0] & ~second_half[0];
  assign second_half[1] = start[0] & two_slot[0];
  assign start[1]       = one_select[1] & ~second_half[1];
  assign second_half[2] = start[1] & two_slot[1];
  assign start[2]       = one_select[2] & ~second_half[2];
  assign second_half[3] = start[2] & two_slot[2];
  assign start[3]       = one_select[3] & ~second_half[3];
  assign second_half[4] = start[3] & two_slot[3];

  // slot-3 carry into the next word
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      carry_pending <= 1'b0;
    end else begin
      carry_pending <= second_half[4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (second_half[4]) begin
      carry_slot <= slot[3];
    end
  end

  // one command per last slot
  logic [3:0]       end_valid;
  logic [3:0][15:0] earlier_slot;
  logic [3:0][15:0] first_slot;
  logic [3:0][13:0] last_slot;

  assign earlier_slot = {slot[2], slot[1], slot[0], carry_slot};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      end_valid[k]  = second_half[k] | (start[k] & ~two_slot[k]);
      last_slot[k]  = slot[k][13:0];
      first_slot[k] = second_half[k] ? earlier_slot[k] : slot[k];
    end
  end

  logic [3:0]       c2_valid;
  logic [3:0][13:0] c2_first;
  logic [3:0][13:0] c2_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      c2_valid <= '0;
    end else begin
      c2_valid <= end_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      c2_first[k] <= {first_slot[k][14], first_slot[k][12:0]};
    end
    c2_last <= last_slot;
  end

  // --------------------------------------------------------------------------
  // Slot count
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slots <= '0;
    end else if (clear & half_first) begin
      slots <= '0;
    end else if (word_taken) begin
      slots <= slots + 32'd4;
    end
  end

  // --------------------------------------------------------------------------
  // C2: command assembly
  // --------------------------------------------------------------------------

  command_t [3:0] assembled;
  logic [3:0]     rank_ok;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [12:0] ca;
      logic [13:0] ca_second;
      logic [2:0]  lrank;
      ca        = c2_first[k][12:0];
      ca_second = c2_last[k];
      lrank     = {ca[12:11], c2_first[k][13]};
      rank_ok[k] = (32'(lrank) < LOGICAL_RANKS);

      assembled[k]                = '0;
      assembled[k].cs             = c2_first[k][13];
      assembled[k].rank           = lrank;
      assembled[k].bg             = ca[10:8];
      assembled[k].ba             = ca[7:6];
      assembled[k].row            = {ca_second, ca[5:2]};
      assembled[k].auto_precharge = ca_second[10];
      assembled[k].mr_address     = ca[12:5];
      assembled[k].mr_value       = ca_second[7:0];

      // decode table
      case ({ca[1:0]})
        2'b00: begin
          assembled[k].kind = CMD_ACT;
        end
        2'b01: begin
          case (ca[4:2])
            3'b110:  assembled[k].kind = CMD_WR;
            3'b001:  assembled[k].kind = CMD_MRW;
            3'b011:  assembled[k].kind = CMD_WR;
            3'b111:  assembled[k].kind = CMD_RD;
            default: assembled[k].kind = CMD_NONE;
          endcase
        end
        2'b11: begin
          if (ca[2]) begin
            assembled[k].kind = CMD_NONE;
          end else begin
            case ({ca[3], ca[4], ca[10]})
              3'b110:  assembled[k].kind = CMD_PREPB;
              3'b111:  assembled[k].kind = CMD_PREPB;
              3'b100:  assembled[k].kind = CMD_PREAB;
              3'b101:  assembled[k].kind = CMD_PRESB;
              3'b010:  assembled[k].kind = CMD_REFAB;
              3'b011:  assembled[k].kind = CMD_REFSB;
              3'b000:  assembled[k].kind = CMD_RFMAB;
              default: assembled[k].kind = CMD_RFMSB;
            endcase
          end
        end
        default: begin
          assembled[k].kind = CMD_NONE;
        end
      endcase

      // MRW carries no chip ID, so it is kept for every rank on its chip select
      if (!c2_valid[k]) begin
        assembled[k].kind = CMD_NONE;
      end else if (!rank_ok[k] && (assembled[k].kind != CMD_MRW)) begin
        assembled[k].kind = CMD_NONE;
      end
      if (assembled[k].kind == CMD_MRW) begin
        assembled[k].rank = {2'b00, c2_first[k][13]};
        assembled[k].bg   = '0;
        assembled[k].ba   = '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activate spacing
  // --------------------------------------------------------------------------

  // An activate is refused when an accepted activate to its rank is on the
  // command outputs now (previous cycle) or earlier in this cycle. An earlier
  // activate of this cycle that was itself refused had the same reason, so no
  // chain through the refusals is needed.
  logic [7:0] acted_before;
  logic [3:0] refused;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      acted_before[r] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        acted_before[r] = acted_before[r]
                        | ((commands[k].kind == CMD_ACT) & ~commands[k].refused & (commands[k].rank == 3'(r)));
      end
    end
    for (int k = 0; k < 4; k++) begin
      refused[k] = acted_before[assembled[k].rank];
      for (int j = 0; j < k; j++) begin
        refused[k] = refused[k]
                   | ((assembled[j].kind == CMD_ACT) & (assembled[j].rank == assembled[k].rank));
      end
      refused[k] = refused[k] & (assembled[k].kind == CMD_ACT);
    end
  end

  command_t [3:0] outgoing;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      outgoing[k]         = assembled[k];
      outgoing[k].refused = refused[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commands <= '0;
    end else begin
      commands <= outgoing;
    end
  end

endmodule
