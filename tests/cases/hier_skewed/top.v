module fernbird_ctc (clk, din, dout0, dout1);
  input clk;
  input din;
  output dout0;
  output dout1;
  wire a0, b0, b1;
  wire late1, late2, late3, late4, late5, late6, late7, late8, late9, late10, late11, late12, late13, late14, late15, late16;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(din), .QN(a0));
  ctc_bank \g_bank[0].u_bank  (.clk(clk), .d(a0), .q(b0));
  ctc_bank \g_bank[1].u_bank  (.clk(late16), .d(a0), .q(b1));
  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(clk), .D(b0), .QN(dout0));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(clk), .D(b1), .QN(dout1));

  BUFx2_ASAP7_75t_R delay1 (.A(clk), .Y(late1));
  BUFx2_ASAP7_75t_R delay2 (.A(late1), .Y(late2));
  BUFx2_ASAP7_75t_R delay3 (.A(late2), .Y(late3));
  BUFx2_ASAP7_75t_R delay4 (.A(late3), .Y(late4));
  BUFx2_ASAP7_75t_R delay5 (.A(late4), .Y(late5));
  BUFx2_ASAP7_75t_R delay6 (.A(late5), .Y(late6));
  BUFx2_ASAP7_75t_R delay7 (.A(late6), .Y(late7));
  BUFx2_ASAP7_75t_R delay8 (.A(late7), .Y(late8));
  BUFx2_ASAP7_75t_R delay9 (.A(late8), .Y(late9));
  BUFx2_ASAP7_75t_R delay10 (.A(late9), .Y(late10));
  BUFx2_ASAP7_75t_R delay11 (.A(late10), .Y(late11));
  BUFx2_ASAP7_75t_R delay12 (.A(late11), .Y(late12));
  BUFx2_ASAP7_75t_R delay13 (.A(late12), .Y(late13));
  BUFx2_ASAP7_75t_R delay14 (.A(late13), .Y(late14));
  BUFx2_ASAP7_75t_R delay15 (.A(late14), .Y(late15));
  BUFx2_ASAP7_75t_R delay16 (.A(late15), .Y(late16));
endmodule
