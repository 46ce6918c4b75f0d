// Bad input for the scan shift check: scan flops in place but never stitched, so the scan
// inputs go nowhere and the scan outputs are tied low
module scan_case (clk, test_mode, scan_en, d, q, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input [1:0] d;
  output [1:0] q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] stage;
  wire tie_low;

  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(tie_low), .QN(stage[0]));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(tie_low), .QN(stage[1]));
  assign q = stage;
  assign scan_out = {tie_low, tie_low};
endmodule
