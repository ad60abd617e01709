diff --git a/rtl/engine_port.sv b/rtl/engine_port.sv
index 723f529..42dc506 100644
--- a/rtl/engine_port.sv
+++ b/rtl/engine_port.sv
@@ -39,6 +39,7 @@ module engine_port
   output logic        pred_take,
 
   output logic        pred_enable,
+  output logic        pred_err_stop,
   output logic        clear_counters,
   output logic [7:0]  cfg_tfaw,
   output logic [7:0]  cfg_raa_dec,
@@ -284,13 +285,17 @@ module engine_port
   always_ff @(posedge half_clk) begin
     if (!half_rst_n) begin
       pred_enable       <= 1'b1;
+      pred_err_stop     <= 1'b0;
       cfg_tfaw          <= 8'h0C;
       cfg_raa_dec       <= 8'h20;
       cfg_pred_min      <= 16'h0040;
       cfg_rank_pred_len <= 16'h0000;
     end else if (write_enable) begin
       case (register_address)
-        REG_CTRL:          pred_enable       <= write_value[0];
+        REG_CTRL: begin
+          pred_enable   <= write_value[0];
+          pred_err_stop <= write_value[2];
+        end
         REG_TFAW:          cfg_tfaw          <= write_value[7:0];
         REG_RAA_DEC:       cfg_raa_dec       <= write_value[7:0];
         REG_PRED_MIN:      cfg_pred_min      <= write_value;
@@ -372,11 +377,18 @@ module engine_port
   assign error_ranks_access = half_rst_n & (register_read | register_write)
                             & (register_address == REG_ERR_RANKS);
 
+  // CTRL.pred_err_stop is answered beside the release 2.0 response path as
+  // well, so that the metal-only ECO on the released layout keeps that path.
+  logic stop_response;
+
+  assign stop_response = half_rst_n & (register_address == REG_CTRL)
+                       & ((register_read & pred_err_stop) | (register_write & write_value[2]));
+
   always_ff @(posedge half_clk) begin
     if (error_ranks_access) begin
       eng_rsp_data <= {48'd0, error_ranks};
     end else begin
-      eng_rsp_data <= response_next;
+      eng_rsp_data <= response_next | {61'd0, stop_response, 2'd0};
     end
   end
 
diff --git a/rtl/idle_predictor.sv b/rtl/idle_predictor.sv
index cda2546..26580d9 100644
--- a/rtl/idle_predictor.sv
+++ b/rtl/idle_predictor.sv
@@ -10,7 +10,7 @@ module idle_predictor
   input  logic                    core_rst_n,
   input  logic                    half_first,
   input  logic                    clear,
-  input  logic                    pred_enable,
+  input  logic [1:0]              pred_enable,
   input  logic [15:0]             cfg_pred_min,
   input  logic [15:0]             cfg_rank_pred_len,
   input  logic [15:0]             known,
@@ -214,7 +214,7 @@ module idle_predictor
         if (!core_rst_n) begin
           arrival_valid[s][i] <= 1'b0;
         end else begin
-          arrival_valid[s][i] <= event_valid[s][i] & pred_enable & known[{s[0], events[s][i].rank}];
+          arrival_valid[s][i] <= event_valid[s][i] & pred_enable[s] & known[{s[0], events[s][i].rank}];
         end
       end
     end
diff --git a/rtl/typhoon_cst.sv b/rtl/typhoon_cst.sv
index 15f9d71..55aeb67 100644
--- a/rtl/typhoon_cst.sv
+++ b/rtl/typhoon_cst.sv
@@ -76,6 +76,7 @@ module typhoon_cst
   // --------------------------------------------------------------------------
 
   logic        pred_enable;
+  logic        pred_err_stop;
   logic        clear_counters;
   logic [7:0]  cfg_tfaw;
   logic [7:0]  cfg_raa_dec;
@@ -359,12 +360,19 @@ module typhoon_cst
   logic [15:0] pred_drops_a;
   logic [15:0] pred_drops_b;
 
+  // While pred_err_stop is 1, a subchannel with an ERR_RANKS flag set makes
+  // no prediction event. The term enters the lanes in place of pred_enable.
+  logic [1:0] subchannel_pred_enable;
+
+  assign subchannel_pred_enable[0] = pred_enable & ~(pred_err_stop & (|error_ranks[7:0]));
+  assign subchannel_pred_enable[1] = pred_enable & ~(pred_err_stop & (|error_ranks[15:8]));
+
   idle_predictor u_idle_predictor (
     .core_clk              (clk_core),
     .core_rst_n            (core_rst_n),
     .half_first            (half_first),
     .clear                 (clear_counters),
-    .pred_enable           (pred_enable),
+    .pred_enable           (subchannel_pred_enable),
     .cfg_pred_min          (cfg_pred_min),
     .cfg_rank_pred_len     (cfg_rank_pred_len),
     .known                 (rank_known),
@@ -421,6 +429,7 @@ module typhoon_cst
     .pred_data           (pred_data),
     .pred_take           (pred_take),
     .pred_enable         (pred_enable),
+    .pred_err_stop       (pred_err_stop),
     .clear_counters      (clear_counters),
     .cfg_tfaw            (cfg_tfaw),
     .cfg_raa_dec         (cfg_raa_dec),
