// 256x64 macro with its BIST collar
module ctc_sram_256x64 (
  input  logic         clk,
  input  logic         reset_n,

  // Functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,

  // Collar port
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expected,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;

  assign macro_ce = bist_select ? bist_ce : ce;
  assign macro_we = bist_select ? bist_we : we;
  assign macro_addr = bist_select ? bist_addr : addr;
  assign macro_wdata = bist_select ? {64{bist_data}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Sticky fail flag, set in the cycle the read data returns
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else if (bist_check & (rdata != {64{bist_expected}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
