// ============================================================================
// typhoon_pkg.sv
// Shared command and event types
// ============================================================================

package typhoon_pkg;

  // command kinds after decode
  typedef enum logic [3:0] {
    CMD_NONE  = 4'd0,
    CMD_ACT   = 4'd1,
    CMD_RD    = 4'd2,
    CMD_WR    = 4'd3,
    CMD_MRW   = 4'd4,
    CMD_PREPB = 4'd5,
    CMD_PRESB = 4'd6,
    CMD_PREAB = 4'd7,
    CMD_REFAB = 4'd8,
    CMD_REFSB = 4'd9,
    CMD_RFMAB = 4'd10,
    CMD_RFMSB = 4'd11
  } command_kind_t;

  // one decoded command; WRP is carried as CMD_WR
  typedef struct packed {
    command_kind_t kind;
    logic          refused;
    logic          cs;
    logic [2:0]    rank;
    logic [2:0]    bg;
    logic [1:0]    ba;
    logic [17:0]   row;
    logic          auto_precharge;
    logic [7:0]    mr_address;
    logic [7:0]    mr_value;
  } command_t;

  // prediction event from a bank tracker
  typedef struct packed {
    logic        rank_level;
    logic [2:0]  rank;
    logic [2:0]  bg;
    logic [1:0]  ba;
    logic [31:0] time_stamp;
  } prediction_event_t;

  // request opcodes
  localparam logic [2:0] OP_BANK_QUERY = 3'd0;
  localparam logic [2:0] OP_RANK_QUERY = 3'd1;
  localparam logic [2:0] OP_MR_QUERY   = 3'd2;
  localparam logic [2:0] OP_REG_READ   = 3'd3;
  localparam logic [2:0] OP_REG_WRITE  = 3'd4;

endpackage
