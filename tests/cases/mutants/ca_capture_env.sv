// ============================================================================
// ca_capture_env.sv
// ca_capture with resets held over clock edges, for the mutant proofs
// ============================================================================

// With every clock free, the proof steps through time one event at a time.
// A reset that changes in the same step as a rising clock edge is an
// ordering that no circuit has: the edge comes first or the reset does, and
// both orders remain, because the clocks may rise in the step before or the
// step after. This wrapper holds each reset at its value of the step before
// in every step in which ca_clk or core_clk rises.
//
// The CA word is shown at all ones while word_valid is low, so it is
// compared only while word_valid is high.

module ca_capture_env (
  input  logic        ca_clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ca_rst_n,
  input  logic        scan_mode,
  input  logic [63:0] ca_word,
  input  logic        ca_valid,
  input  logic        half_first,
  input  logic        clear,
  output logic        word_valid,
  output logic [63:0] word,
  output logic        in_sync,
  output logic [15:0] fifo_errors
);

  // rising edges of this step
  logic [1:0] clocks_before;
  logic       rising;

  step_register u_ca_clk (
    .d (ca_clk),
    .q (clocks_before[1])
  );

  step_register u_core_clk (
    .d (core_clk),
    .q (clocks_before[0])
  );

  assign rising = |({ca_clk, core_clk} & ~clocks_before);

  // resets held over each edge
  logic [1:0] resets_before;
  logic [1:0] resets;

  step_register u_rst (
    .d (resets[1]),
    .q (resets_before[1])
  );

  step_register u_ca_rst (
    .d (resets[0]),
    .q (resets_before[0])
  );

  assign resets = rising ? resets_before : {rst_n, ca_rst_n};

  logic [63:0] word_read;

  assign word = word_valid ? word_read : '1;

  ca_capture u_ca_capture (
    .ca_clk      (ca_clk),
    .core_clk    (core_clk),
    .rst_n       (resets[1]),
    .ca_rst_n    (resets[0]),
    .scan_mode   (scan_mode),
    .ca_word     (ca_word),
    .ca_valid    (ca_valid),
    .half_first  (half_first),
    .clear       (clear),
    .word_valid  (word_valid),
    .word        (word_read),
    .in_sync     (in_sync),
    .fifo_errors (fifo_errors)
  );

endmodule
