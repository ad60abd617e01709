diff --git a/rtl/engine_port.sv b/rtl/engine_port.sv
index ea56198..723f529 100644
--- a/rtl/engine_port.sv
+++ b/rtl/engine_port.sv
@@ -58,7 +58,9 @@ module engine_port
   input  logic [15:0] pred_drops_b,
   input  logic [31:0] slots_a,
   input  logic [31:0] slots_b,
-  input  logic [31:0] timebase
+  input  logic [31:0] timebase,
+  input  logic [15:0] error_ranks,
+  output logic [15:0] error_ranks_clear
 );
 
   // --------------------------------------------------------------------------
@@ -74,6 +76,7 @@ module engine_port
   localparam logic [4:0]  REG_PRED_MIN       = 5'h04;
   localparam logic [4:0]  REG_RANK_PRED_LEN  = 5'h05;
   localparam logic [4:0]  REG_STATUS         = 5'h06;
+  localparam logic [4:0]  REG_ERR_RANKS      = 5'h07;
   localparam logic [4:0]  REG_FIFO_ERR_A     = 5'h08;
   localparam logic [4:0]  REG_FIFO_ERR_B     = 5'h09;
   localparam logic [4:0]  REG_COL_DROP_A     = 5'h0A;
@@ -349,16 +352,38 @@ module engine_port
     end
   end
 
-  always_ff @(posedge half_clk) begin
+  // ERR_RANKS is answered beside the release 1.0 response path, which stays a
+  // net of its own so that the ECO on the released layout can keep it.
+  (* keep *) logic [63:0] response_next;
+  logic               error_ranks_access;
+
+  always_comb begin
     if (!half_rst_n) begin
-      eng_rsp_data <= 64'd0;
+      response_next = 64'd0;
     end else if (state == STATE_LOCAL) begin
-      eng_rsp_data <= local_response;
+      response_next = local_response;
     end else if ((state == STATE_WAIT) && answer_valid) begin
-      eng_rsp_data <= answer_data;
+      response_next = answer_data;
+    end else begin
+      response_next = eng_rsp_data;
     end
   end
 
+  assign error_ranks_access = half_rst_n & (register_read | register_write)
+                            & (register_address == REG_ERR_RANKS);
+
+  always_ff @(posedge half_clk) begin
+    if (error_ranks_access) begin
+      eng_rsp_data <= {48'd0, error_ranks};
+    end else begin
+      eng_rsp_data <= response_next;
+    end
+  end
+
+  // The flags clear in the first core cycle of the write's half cycle, so the
+  // response, taken at the end of it, shows the value after the write.
+  assign error_ranks_clear = {16{register_write & (register_address == REG_ERR_RANKS)}} & write_value;
+
   // --------------------------------------------------------------------------
   // Predictions
   // --------------------------------------------------------------------------
diff --git a/rtl/rank_state.sv b/rtl/rank_state.sv
index 93e4117..f021677 100644
--- a/rtl/rank_state.sv
+++ b/rtl/rank_state.sv
@@ -26,6 +26,8 @@ module rank_state
   output logic [3:0][7:0][5:0] epochs_a,
   output logic [3:0][7:0][5:0] epochs_b,
   output logic [15:0]          known,
+  output logic [15:0]          error_ranks,
+  input  logic [15:0]          error_clear,
   input  logic                 query_valid,
   input  logic [31:0]          query_data,
   output logic                 answer_valid,
@@ -305,8 +307,42 @@ module rank_state
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Error flags
+  // --------------------------------------------------------------------------
+
+  // A flag is set in the cycle that raises its count, which is one cycle after
+  // the command, so rank_known already holds that command's effect. A new
+  // error wins over a clear in the same cycle.
+  logic [1:0][RANKS-1:0] error_raised;
+  logic [1:0][RANKS-1:0] error_flags;
+  logic [1:0][RANKS-1:0] flag_clear;
+
+  always_comb begin
+    for (int s = 0; s < 2; s++) begin
+      for (int r = 0; r < RANKS; r++) begin
+        error_raised[s][r] = (own_errors[s][r] != 3'd0) | (bank_errors[s][r] != 3'd0);
+        flag_clear[s][r]   = half_first & error_clear[8 * s + r];
+      end
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      error_flags <= '0;
+    end else begin
+      for (int s = 0; s < 2; s++) begin
+        for (int r = 0; r < RANKS; r++) begin
+          error_flags[s][r] <= (error_flags[s][r] & ~flag_clear[s][r])
+                             | (error_raised[s][r] & rank_known[s][r]);
+        end
+      end
+    end
+  end
+
   // ranks beyond LOGICAL_RANKS read as zero
   logic [1:0][7:0]       known_wide;
+  logic [1:0][7:0]       flags_wide;
   logic [1:0][7:0][7:0]  errors_wide;
   logic [1:0][7:0][15:0] refreshes_wide;
   logic [1:0][7:0][15:0] rfms_wide;
@@ -319,6 +355,7 @@ module rank_state
       end
       for (genvar s = 0; s < 2; s++) begin : g_subchannel
         assign known_wide[s][r]     = rank_known[s][r];
+        assign flags_wide[s][r]     = error_flags[s][r];
         assign errors_wide[s][r]    = errors[s][r];
         assign refreshes_wide[s][r] = refreshes[s][r];
         assign rfms_wide[s][r]      = rfms[s][r];
@@ -330,6 +367,7 @@ module rank_state
       end
       for (genvar s = 0; s < 2; s++) begin : g_subchannel
         assign known_wide[s][r]     = 1'b0;
+        assign flags_wide[s][r]     = 1'b0;
         assign errors_wide[s][r]    = '0;
         assign refreshes_wide[s][r] = '0;
         assign rfms_wide[s][r]      = '0;
@@ -337,7 +375,8 @@ module rank_state
     end
   end
 
-  assign known = {known_wide[1], known_wide[0]};
+  assign known       = {known_wide[1], known_wide[0]};
+  assign error_ranks = {flags_wide[1], flags_wide[0]};
 
   // --------------------------------------------------------------------------
   // Rank query
@@ -413,6 +452,6 @@ module rank_state
   // rank state holds no register counters, so the clear pulse has no use here
   logic unused_inputs;
 
-  assign unused_inputs = ^{clear, query_data[24:0], bank_errors_a, bank_errors_b};
+  assign unused_inputs = ^{clear, query_data[24:0], bank_errors_a, bank_errors_b, error_clear};
 
 endmodule
diff --git a/rtl/typhoon_cst.sv b/rtl/typhoon_cst.sv
index 5ea1845..15f9d71 100644
--- a/rtl/typhoon_cst.sv
+++ b/rtl/typhoon_cst.sv
@@ -180,6 +180,8 @@ module typhoon_cst
   logic [7:0][2:0]     bank_errors_b;
   logic                rank_answer_valid;
   logic [63:0]         rank_answer_data;
+  logic [15:0]         error_ranks;
+  logic [15:0]         error_ranks_clear;
 
   rank_state #(.LOGICAL_RANKS(LOGICAL_RANKS)) u_rank_state (
     .core_clk      (clk_core),
@@ -200,6 +202,8 @@ module typhoon_cst
     .epochs_a      (epochs_a),
     .epochs_b      (epochs_b),
     .known         (rank_known),
+    .error_ranks   (error_ranks),
+    .error_clear   (error_ranks_clear),
     .query_valid   (query_valid),
     .query_data    (query_data),
     .answer_valid  (rank_answer_valid),
@@ -435,7 +439,9 @@ module typhoon_cst
     .pred_drops_b        (pred_drops_b),
     .slots_a             (slots_a),
     .slots_b             (slots_b),
-    .timebase            (timebase)
+    .timebase            (timebase),
+    .error_ranks         (error_ranks),
+    .error_ranks_clear   (error_ranks_clear)
   );
 
 endmodule
