// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain in a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = 16;
  localparam int PATTERN  = 96;
  localparam int MAX_FLOP = 4096;
  localparam real HALF    = 5.0;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  typhoon_cst dut (
    .core_clk       (1'b0),
    .rst_n          (1'b1),
    .half_clk_phase (),
    .ca_clk_a       (1'b0),
    .ca_a_word      (64'd0),
    .ca_a_valid     (1'b0),
    .ca_a_rst_n     (1'b1),
    .ca_clk_b       (1'b0),
    .ca_b_word      (64'd0),
    .ca_b_valid     (1'b0),
    .ca_b_rst_n     (1'b1),
    .eng_req_valid  (1'b0),
    .eng_req_ready  (),
    .eng_req_data   (32'd0),
    .eng_rsp_valid  (),
    .eng_rsp_ready  (1'b0),
    .eng_rsp_data   (),
    .eng_pred_valid (),
    .eng_pred_ready (1'b0),
    .eng_pred_data  (),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Chains
  // ------------------------------------------------------------------------

  // one word a chain from the chain tracer: length, then 1 where the chain inverts
  logic [31:0] chain_words [2*CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  string       chain_file;

  logic [PATTERN-1:0] pattern [CHAINS];
  int errors;
  int checked;
  int longest;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL scan-sim: no +chains= file");
      $finish;
    end
    for (int chain = 0; chain < 2*CHAINS; chain++) begin
      chain_words[chain] = 'x;
    end
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[2*chain]) || $isunknown(chain_words[2*chain+1])
          || chain_words[2*chain] == 0 || chain_words[2*chain] > MAX_FLOP) begin
        $display("FAIL scan-sim: chain %0d has no length in %s", chain, chain_file);
        $finish;
      end
      length[chain]   = chain_words[2*chain];
      inverted[chain] = chain_words[2*chain+1][0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  // Data changes at the falling edge and is compared just before the rising
  // one. After shift n, scan_out shows the bit put in at shift n - length.
  initial begin
    errors  = 0;
    checked = 0;
    #1;
    for (int shift = 0; shift < longest + PATTERN; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shift < PATTERN ? pattern[chain][shift] : 1'b0;
      end
      #(HALF - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = shift - length[chain];
        if (sent >= 0 && sent < PATTERN) begin
          checked++;
          if (scan_out[chain] !== (pattern[chain][sent] ^ inverted[chain])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                       scan_out[chain], pattern[chain][sent] ^ inverted[chain]);
            end
          end
        end
      end
      #1.0 scan_clk = 1'b1;
      #HALF scan_clk = 1'b0;
    end

    if (checked != CHAINS * PATTERN) begin
      $display("FAIL scan-sim: %0d bits compared, %0d expected", checked, CHAINS * PATTERN);
    end else if (errors) begin
      $display("FAIL scan-sim: %0d of %0d bits wrong", errors, checked);
    end else begin
      $display("PASS scan-sim: %0d chains, %0d bits each, all through after their length",
               CHAINS, PATTERN);
    end
    $finish;
  end

endmodule
