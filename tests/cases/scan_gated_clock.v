// Bad input for the scan shift check: every chain is stitched, but chain 1 is clocked through a
// clock gate whose test enable was tied low, so that chain never shifts
module scan_case (clk, test_mode, scan_en, enable, d, q, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input enable;
  input [3:0] d;
  output [3:0] q;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [2:0] c0;
  wire [2:0] c1;
  wire [2:0] c2;
  wire [2:0] c3;
  wire c1_inverted;
  wire gated_clk;
  wire tie_low;

  // Clock gate, test enable tied low
  TIELOx1_ASAP7_75t_R gate_tie (.L(tie_low));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(tie_low), .GCLK(gated_clk));

  // Chain 0
  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(c0[0]));
  SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk), .D(c0[0]), .SE(scan_en), .SI(c0[0]), .QN(c0[1]));
  SDFHx1_ASAP7_75t_R c0_f2 (.CLK(clk), .D(c0[1]), .SE(scan_en), .SI(c0[1]), .QN(c0[2]));
  BUFx2_ASAP7_75t_R c0_out (.A(c0[2]), .Y(scan_out[0]));

  // Chain 1, on the gated clock
  SDFHx1_ASAP7_75t_L c1_f0 (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(scan_in[1]), .QN(c1[0]));
  INVx1_ASAP7_75t_R c1_inv (.A(c1[0]), .Y(c1_inverted));
  SDFHx1_ASAP7_75t_L c1_f1 (.CLK(gated_clk), .D(c1[0]), .SE(scan_en), .SI(c1_inverted), .QN(c1[1]));
  SDFHx1_ASAP7_75t_L c1_f2 (.CLK(gated_clk), .D(c1[1]), .SE(scan_en), .SI(c1[1]), .QN(c1[2]));
  assign scan_out[1] = c1[2];

  // Chain 2
  SDFHx1_ASAP7_75t_R c2_f0 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(scan_in[2]), .QN(c2[0]));
  SDFHx1_ASAP7_75t_R c2_f1 (.CLK(clk), .D(c2[0]), .SE(scan_en), .SI(c2[0]), .QN(c2[1]));
  SDFHx1_ASAP7_75t_R c2_f2 (.CLK(clk), .D(c2[1]), .SE(scan_en), .SI(c2[1]), .QN(c2[2]));
  assign scan_out[2] = c2[2];

  // Chain 3
  SDFHx1_ASAP7_75t_SL c3_f0 (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(scan_in[3]), .QN(c3[0]));
  SDFHx1_ASAP7_75t_SL c3_f1 (.CLK(clk), .D(c3[0]), .SE(scan_en), .SI(c3[0]), .QN(c3[1]));
  SDFHx1_ASAP7_75t_SL c3_f2 (.CLK(clk), .D(c3[1]), .SE(scan_en), .SI(c3[1]), .QN(c3[2]));
  assign scan_out[3] = c3[2];

  assign q = {c3[2], c2[2], c1[2], c0[2]};
endmodule
