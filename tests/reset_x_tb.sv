// ============================================================================
// reset_x_tb.sv
// Unknown control outputs after reset release
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF   = 0.588;
  localparam real CA_HALF     = 0.588;
  localparam int  RESET_TIME  = 16;
  localparam int  CHECK_TIME  = 400;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ca_clk_a = 1'b0;
  logic ca_clk_b = 1'b0;
  logic rst_n      = 1'b0;
  logic ca_a_rst_n = 1'b0;
  logic ca_b_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  // the CA clocks are free-running and out of phase with the core
  initial begin
    #0.21;
    forever #(CA_HALF) ca_clk_a = ~ca_clk_a;
  end

  initial begin
    #0.43;
    forever #(CA_HALF) ca_clk_b = ~ca_clk_b;
  end

  // ------------------------------------------------------------------------
  // Design, data inputs at 0
  // ------------------------------------------------------------------------

  wire        half_clk_phase;
  wire        eng_req_ready;
  wire        eng_rsp_valid;
  wire [63:0] eng_rsp_data;
  wire        eng_pred_valid;
  wire [63:0] eng_pred_data;
  wire [15:0] scan_out;

  typhoon_cst dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .half_clk_phase (half_clk_phase),
    .ca_clk_a       (ca_clk_a),
    .ca_a_word      (64'd0),
    .ca_a_valid     (1'b0),
    .ca_a_rst_n     (ca_a_rst_n),
    .ca_clk_b       (ca_clk_b),
    .ca_b_word      (64'd0),
    .ca_b_valid     (1'b0),
    .ca_b_rst_n     (ca_b_rst_n),
    .eng_req_valid  (1'b0),
    .eng_req_ready  (eng_req_ready),
    .eng_req_data   (32'd0),
    .eng_rsp_valid  (eng_rsp_valid),
    .eng_rsp_ready  (1'b0),
    .eng_rsp_data   (eng_rsp_data),
    .eng_pred_valid (eng_pred_valid),
    .eng_pred_ready (1'b0),
    .eng_pred_data  (eng_pred_data),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Reset sequence
  // ------------------------------------------------------------------------

  logic released = 1'b0;

  initial begin
    repeat (RESET_TIME) @(negedge core_clk);
    rst_n      = 1'b1;
    ca_a_rst_n = 1'b1;
    ca_b_rst_n = 1'b1;
    released   = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // Every output is sampled at both core_clk edges from the release on,
  // with no settling allowance.
  int   samples = 0;
  int   unknown = 0;
  time  first_unknown;
  string first_signal;

  task automatic sample();
    string names [$];
    if (!released) begin
      return;
    end
    samples++;
    if ($isunknown(eng_req_ready))  names.push_back("eng_req_ready");
    if ($isunknown(eng_rsp_valid))  names.push_back("eng_rsp_valid");
    if ($isunknown(eng_pred_valid)) names.push_back("eng_pred_valid");
    if ($isunknown(half_clk_phase)) names.push_back("half_clk_phase");
    if (eng_rsp_valid === 1'b1 && $isunknown(eng_rsp_data))   names.push_back("eng_rsp_data");
    if (eng_pred_valid === 1'b1 && $isunknown(eng_pred_data)) names.push_back("eng_pred_data");
    if (names.size() != 0) begin
      if (unknown == 0) begin
        first_unknown = $time;
        first_signal  = names[0];
      end
      unknown++;
      if (unknown <= 8) begin
        $display("%0t ps: unknown %s", $time, names[0]);
      end
    end
  endtask

  always @(posedge core_clk) sample();
  always @(negedge core_clk) sample();

  initial begin
    wait (released);
    repeat (CHECK_TIME) @(posedge core_clk);
    #0.1;
    $display("reset-x: %0d samples after release, %0d with an unknown output", samples, unknown);
    if (samples == 0) begin
      $error("FAIL reset-x: no sample was taken");
    end else if (unknown != 0) begin
      $error("FAIL reset-x: %s unknown at %0t ps, %0d of %0d samples", first_signal,
             first_unknown, unknown, samples);
    end else begin
      $display("PASS reset-x: control outputs known through %0d core cycles after release", CHECK_TIME);
    end
    $finish;
  end

endmodule
