// Bad input for the scan shift check: chain 1's end is gated by test_mode through one inverter,
// which closes the gate in shift, so the check must call the chain broken; chain 0, gated by
// test_mode itself, passes
module scan_case (clk, test_mode, scan_en, d, q, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input [1:0] d;
  output [1:0] q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] c0;
  wire [1:0] c1;
  wire test_mode_low;

  INVx1_ASAP7_75t_R tm_invert (.A(test_mode), .Y(test_mode_low));

  // Chain 0, gated by test_mode
  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(c0[0]));
  SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk), .D(c0[0]), .SE(scan_en), .SI(c0[0]), .QN(c0[1]));
  AND2x2_ASAP7_75t_R c0_gate (.A(c0[1]), .B(test_mode), .Y(scan_out[0]));

  // Chain 1, gated by the inverse of test_mode
  SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(scan_in[1]), .QN(c1[0]));
  SDFHx1_ASAP7_75t_R c1_f1 (.CLK(clk), .D(c1[0]), .SE(scan_en), .SI(c1[0]), .QN(c1[1]));
  AND2x2_ASAP7_75t_R c1_gate (.A(c1[1]), .B(test_mode_low), .Y(scan_out[1]));

  assign q = {c1[1], c0[1]};
endmodule
