// ------------------------------------------------------------------
// scan_demo.v  three stitched chains of kit scan flops
// ------------------------------------------------------------------
module scan_demo (clk, rst_n, scan_en, data_in, scan_in, scan_out, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] data_in;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output data_out;

  wire d0, d1, gated_clk, s1_2, q1_n;
  wire q0_0, q0_1, q0_2, q0_3, q0_4;
  wire q1_0, q1_1, q1_2, q1_3;
  wire q2_0, q2_1, q2_2, q2_3, q2_4, q2_5;

  // Functional data
  NAND2xp5_ASAP7_75t_L data_gate_0 (.Y(d0), .A(data_in[0]), .B(rst_n));
  NAND2xp5_ASAP7_75t_L data_gate_1 (.Y(d1), .A(data_in[1]), .B(q0_4));
  NAND2xp5_ASAP7_75t_L data_gate_2 (.Y(data_out), .A(q1_3), .B(q2_5));

  // Chain 0: five flops, plain QN to SI
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0_0), .QN(q0_1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(q0_1), .SE(scan_en), .SI(q0_1), .QN(q0_2));
  SDFHx1_ASAP7_75t_L chain0_flop3 (.CLK(clk), .D(d0), .SE(scan_en), .SI(q0_2), .QN(q0_3));
  SDFHx1_ASAP7_75t_L chain0_flop4 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0_3), .QN(q0_4));
  BUFx2_ASAP7_75t_L chain0_out (.Y(scan_out[0]), .A(q0_4));

  // Chain 1: four flops, an inverter inside and at the end
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(d1), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(q1_0), .SE(scan_en), .SI(q1_0), .QN(q1_1));
  INVx1_ASAP7_75t_L chain1_inverter (.Y(s1_2), .A(q1_1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(d0), .SE(scan_en), .SI(s1_2), .QN(q1_2));
  SDFHx1_ASAP7_75t_L chain1_flop3 (.CLK(clk), .D(q1_2), .SE(scan_en), .SI(q1_2), .QN(q1_3));
  INVx1_ASAP7_75t_L chain1_out (.Y(scan_out[1]), .A(q1_3));

  // Chain 2: six flops behind a clock gate that scan_en opens
  ICGx1_ASAP7_75t_L chain2_gate (.GCLK(gated_clk), .ENA(data_in[0]), .SE(scan_en), .CLK(clk));
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(gated_clk), .D(d0), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(gated_clk), .D(q2_0), .SE(scan_en), .SI(q2_0), .QN(q2_1));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(gated_clk), .D(q2_1), .SE(scan_en), .SI(q2_1), .QN(q2_2));
  SDFHx1_ASAP7_75t_L chain2_flop3 (.CLK(gated_clk), .D(q2_2), .SE(scan_en), .SI(q2_2), .QN(q2_3));
  SDFHx1_ASAP7_75t_L chain2_flop4 (.CLK(gated_clk), .D(q2_3), .SE(scan_en), .SI(q2_3), .QN(q2_4));
  SDFHx1_ASAP7_75t_L chain2_flop5 (.CLK(gated_clk), .D(q2_4), .SE(scan_en), .SI(q2_4), .QN(q2_5));
  BUFx2_ASAP7_75t_L chain2_out (.Y(scan_out[2]), .A(q2_5));

endmodule
