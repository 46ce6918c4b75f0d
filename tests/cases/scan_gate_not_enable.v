// Bad input for the scan shift check: chain 0 reaches scan_out through a gate with test_mode
// (behind a buffer and a pair of inverters, as repair leaves it) on its other input, as the
// layout gates every chain's end, and passes; chain 1 goes through the same gate with a
// functional input in place of a test input, which does not open in shift, so the check must
// call it broken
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
  wire test_mode_buffered;
  wire test_mode_low;
  wire test_mode_high;

  BUFx2_ASAP7_75t_R tm_buffer (.A(test_mode), .Y(test_mode_buffered));
  INVx1_ASAP7_75t_R tm_invert (.A(test_mode_buffered), .Y(test_mode_low));
  INVx2_ASAP7_75t_SL tm_restore (.A(test_mode_low), .Y(test_mode_high));

  // Chain 0, gated by test_mode
  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(c0[0]));
  SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk), .D(c0[0]), .SE(scan_en), .SI(c0[0]), .QN(c0[1]));
  AND2x2_ASAP7_75t_R c0_gate (.A(c0[1]), .B(test_mode_high), .Y(scan_out[0]));

  // Chain 1, gated by a functional input
  SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(scan_in[1]), .QN(c1[0]));
  SDFHx1_ASAP7_75t_R c1_f1 (.CLK(clk), .D(c1[0]), .SE(scan_en), .SI(c1[0]), .QN(c1[1]));
  AND2x2_ASAP7_75t_R c1_gate (.A(d[1]), .B(c1[1]), .Y(scan_out[1]));

  assign q = {c1[1], c0[1]};
endmodule
