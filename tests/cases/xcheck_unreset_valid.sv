// Bad input for the four-state reset check: verdict0_valid comes from a flop with no reset
module fernbird_ctc
  import ctc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 mbist_mode,
  input  logic [SCAN_W-1:0]    scan_in,
  output logic [SCAN_W-1:0]    scan_out,
  input  logic                 lookup0_valid,
  output logic                 lookup0_ready,
  input  logic [KEY_W-1:0]     lookup0_key,
  input  logic [SEQ_W-1:0]     lookup0_seq,
  input  logic [SEQ_W-1:0]     lookup0_ack,
  input  logic [WIN_W-1:0]     lookup0_window,
  input  logic [FLAGS_W-1:0]   lookup0_flags,
  input  logic [TAG_W-1:0]     lookup0_tag,
  input  logic                 lookup1_valid,
  output logic                 lookup1_ready,
  input  logic [KEY_W-1:0]     lookup1_key,
  input  logic [SEQ_W-1:0]     lookup1_seq,
  input  logic [SEQ_W-1:0]     lookup1_ack,
  input  logic [WIN_W-1:0]     lookup1_window,
  input  logic [FLAGS_W-1:0]   lookup1_flags,
  input  logic [TAG_W-1:0]     lookup1_tag,
  output logic                 verdict0_valid,
  input  logic                 verdict0_ready,
  output logic [TAG_W-1:0]     verdict0_tag,
  output logic [1:0]           verdict0_result,
  output logic [3:0]           verdict0_state,
  output logic                 verdict0_dir,
  output logic                 verdict1_valid,
  input  logic                 verdict1_ready,
  output logic [TAG_W-1:0]     verdict1_tag,
  output logic [1:0]           verdict1_result,
  output logic [3:0]           verdict1_state,
  output logic                 verdict1_dir,
  output logic                 ft_out_valid,
  input  logic                 ft_out_ready,
  output logic [1:0]           ft_out_type,
  output logic [KEY_W-1:0]     ft_out_key,
  output logic [CTX_W-1:0]     ft_out_ctx,
  input  logic                 ft_in_valid,
  output logic                 ft_in_ready,
  input  logic [KEY_W-1:0]     ft_in_key,
  input  logic [CTX_W-1:0]     ft_in_ctx,
  input  logic                 ft_in_absent,
  input  logic                 ft_in_flush,
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [15:0]          ring_out_data,
  input  logic [3:0]           ring_node_id
);

  logic reset_meta;
  logic reset_sync_n;
  logic pending;

  always_ff @(posedge clk) begin
    reset_meta <= rst_n;
    reset_sync_n <= reset_meta;
  end

  // The fault: this flag is set by a lookup and cleared by a taken verdict, but never reset
  always_ff @(posedge clk) begin
    if (lookup0_valid && lookup0_ready) begin
      pending <= 1'b1;
    end else if (verdict0_ready) begin
      pending <= 1'b0;
    end
  end

  assign lookup0_ready = reset_sync_n;
  assign lookup1_ready = 1'b0;
  assign verdict0_valid = pending;
  assign verdict0_tag = lookup0_tag;
  assign verdict0_result = RES_ACCEPT;
  assign verdict0_state = TCP_NONE;
  assign verdict0_dir = 1'b0;
  assign verdict1_valid = 1'b0;
  assign verdict1_tag = '0;
  assign verdict1_result = RES_ACCEPT;
  assign verdict1_state = TCP_NONE;
  assign verdict1_dir = 1'b0;
  assign ft_out_valid = 1'b0;
  assign ft_out_type = FT_MISS;
  assign ft_out_key = '0;
  assign ft_out_ctx = '0;
  assign ft_in_ready = 1'b0;
  assign ring_in_ready = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
