// Last value written to each word of one macro, for the check at the end of March C-
module ctc_tb_macro_watch #(
  parameter int WIDTH = 128
) (
  input logic             clk,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in
);

  bit written_zero [256];
  int round = 0;
  int words;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) written_zero[addr_in] <= (wd_in === '0);
    if (ctc_tb_score_pkg::macro_check_round != round) begin
      round = ctc_tb_score_pkg::macro_check_round;
      words = 0;
      foreach (written_zero[i]) if (!written_zero[i]) words++;
      ctc_tb_score_pkg::macro_words_not_zero += words;
      ctc_tb_score_pkg::macro_check_count++;
    end
  end

endmodule

bind fakeram_256x128 ctc_tb_macro_watch #(.WIDTH(128)) u_watch (.*);
bind fakeram_256x64 ctc_tb_macro_watch #(.WIDTH(64)) u_watch (.*);
