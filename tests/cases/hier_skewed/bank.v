module ctc_bank (clk, d, q);
  input clk;
  input d;
  output q;
  wire held;

  DFFHQNx1_ASAP7_75t_R held_reg (.CLK(clk), .D(d), .QN(held));
  INVx1_ASAP7_75t_R drive (.A(held), .Y(q));
endmodule
