// Small top for the activity check: two banks, an inverter, a flop and a tie cell
module fernbird_ctc (clk,
    lookup,
    verdict);
 input clk;
 input [1:0] lookup;
 output verdict;

 wire _001_;
 wire _002_;
 wire [1:0] bank_out;

 INVx1_ASAP7_75t_R _101_ (.A(lookup[0]),
    .Y(_001_));
 DFFHQNx1_ASAP7_75t_R \u_front.valid$_DFF_P_  (.CLK(clk),
    .D(_001_),
    .QN(_002_));
 TIELOx1_ASAP7_75t_R _102_ (.L(verdict));
 ctc_bank \g_bank[0].u_bank  (.clk(clk),
    .data({_002_,
    lookup[1]}),
    .result(bank_out[0]));
 ctc_bank \g_bank[1].u_bank  (.clk(clk),
    .data({lookup[1],
    1'b0}),
    .result(bank_out[1]));
endmodule
