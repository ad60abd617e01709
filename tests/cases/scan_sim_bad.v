// ============================================================================
// scan_sim_bad.v
// Stand-in netlist whose chain 3 loses its scan enable
// ============================================================================

module typhoon_cst (core_clk, rst_n, half_clk_phase, ca_clk_a, ca_a_word, ca_a_valid, ca_a_rst_n,
    ca_clk_b, ca_b_word, ca_b_valid, ca_b_rst_n, eng_req_valid, eng_req_ready, eng_req_data,
    eng_rsp_valid, eng_rsp_ready, eng_rsp_data, eng_pred_valid, eng_pred_ready, eng_pred_data,
    scan_clk, scan_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input rst_n;
  output half_clk_phase;
  input ca_clk_a;
  input [63:0] ca_a_word;
  input ca_a_valid;
  input ca_a_rst_n;
  input ca_clk_b;
  input [63:0] ca_b_word;
  input ca_b_valid;
  input ca_b_rst_n;
  input eng_req_valid;
  output eng_req_ready;
  input [31:0] eng_req_data;
  output eng_rsp_valid;
  input eng_rsp_ready;
  output [63:0] eng_rsp_data;
  output eng_pred_valid;
  input eng_pred_ready;
  output [63:0] eng_pred_data;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  SDFHx1_ASAP7_75t_R f0_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_L f0_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q0_0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R f1_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_L f1_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q1_0), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R f2_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_L f2_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q2_0), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R f3_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
  SDFHx1_ASAP7_75t_L f3_1 (.CLK(scan_clk), .D(1'b0), .SE(1'b0), .SI(q3_0), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R f4_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(q4_0));
  SDFHx1_ASAP7_75t_L f4_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q4_0), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R f5_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(q5_0));
  SDFHx1_ASAP7_75t_L f5_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q5_0), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R f6_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(q6_0));
  SDFHx1_ASAP7_75t_L f6_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q6_0), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R f7_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(q7_0));
  SDFHx1_ASAP7_75t_L f7_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q7_0), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R f8_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(q8_0));
  SDFHx1_ASAP7_75t_L f8_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q8_0), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R f9_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(q9_0));
  SDFHx1_ASAP7_75t_L f9_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q9_0), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R f10_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(q10_0));
  SDFHx1_ASAP7_75t_L f10_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q10_0), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R f11_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(q11_0));
  SDFHx1_ASAP7_75t_L f11_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q11_0), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R f12_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(q12_0));
  SDFHx1_ASAP7_75t_L f12_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q12_0), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R f13_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(q13_0));
  SDFHx1_ASAP7_75t_L f13_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q13_0), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R f14_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(q14_0));
  SDFHx1_ASAP7_75t_L f14_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q14_0), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R f15_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(q15_0));
  SDFHx1_ASAP7_75t_L f15_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q15_0), .QN(scan_out[15]));

endmodule
