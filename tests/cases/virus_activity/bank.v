// Small bank for the activity check
module ctc_bank (clk,
    data,
    result);
 input clk;
 input [1:0] data;
 output result;

 NAND2xp5_ASAP7_75t_R _201_ (.A(data[0]),
    .B(data[1]),
    .Y(result));
endmodule
