// ============================================================================
// chains_bad.v
// Sixteen scan chains, chain 7 one flop longer
// ============================================================================

module chains_bad (scan_clk, scan_en, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  SDFHx1_ASAP7_75t_R f0_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_R f0_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q0_0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R f1_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_R f1_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q1_0), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R f2_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_R f2_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q2_0), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R f3_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
  SDFHx1_ASAP7_75t_R f3_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q3_0), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R f4_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(q4_0));
  SDFHx1_ASAP7_75t_R f4_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q4_0), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R f5_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(q5_0));
  SDFHx1_ASAP7_75t_R f5_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q5_0), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R f6_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(q6_0));
  SDFHx1_ASAP7_75t_R f6_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q6_0), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R f7_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(q7_0));
  SDFHx1_ASAP7_75t_R f7_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q7_0), .QN(q7_1));
  SDFHx1_ASAP7_75t_R f7_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q7_1), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R f8_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(q8_0));
  SDFHx1_ASAP7_75t_R f8_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q8_0), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R f9_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(q9_0));
  SDFHx1_ASAP7_75t_R f9_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q9_0), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R f10_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(q10_0));
  SDFHx1_ASAP7_75t_R f10_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q10_0), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R f11_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(q11_0));
  SDFHx1_ASAP7_75t_R f11_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q11_0), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R f12_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(q12_0));
  SDFHx1_ASAP7_75t_R f12_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q12_0), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R f13_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(q13_0));
  SDFHx1_ASAP7_75t_R f13_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q13_0), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R f14_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(q14_0));
  SDFHx1_ASAP7_75t_R f14_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q14_0), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R f15_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(q15_0));
  SDFHx1_ASAP7_75t_R f15_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(q15_0), .QN(scan_out[15]));

endmodule
