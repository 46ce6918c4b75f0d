module fernbird_ctc
  import ctc_pkg::*;
(
  // Clocks, resets and test
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 mbist_mode,
  input  logic [SCAN_W-1:0]    scan_in,
  output logic [SCAN_W-1:0]    scan_out,

  // Lookup port 0
  input  logic                 lookup0_valid,
  output logic                 lookup0_ready,
  input  logic [KEY_W-1:0]     lookup0_key,
  input  logic [SEQ_W-1:0]     lookup0_seq,
  input  logic [SEQ_W-1:0]     lookup0_ack,
  input  logic [WIN_W-1:0]     lookup0_window,
  input  logic [FLAGS_W-1:0]   lookup0_flags,
  input  logic [TAG_W-1:0]     lookup0_tag,

  // Lookup port 1
  input  logic                 lookup1_valid,
  output logic                 lookup1_ready,
  input  logic [KEY_W-1:0]     lookup1_key,
  input  logic [SEQ_W-1:0]     lookup1_seq,
  input  logic [SEQ_W-1:0]     lookup1_ack,
  input  logic [WIN_W-1:0]     lookup1_window,
  input  logic [FLAGS_W-1:0]   lookup1_flags,
  input  logic [TAG_W-1:0]     lookup1_tag,

  // Verdict port 0
  output logic                 verdict0_valid,
  input  logic                 verdict0_ready,
  output logic [TAG_W-1:0]     verdict0_tag,
  output logic [1:0]           verdict0_result,
  output logic [3:0]           verdict0_state,
  output logic                 verdict0_dir,

  // Verdict port 1
  output logic                 verdict1_valid,
  input  logic                 verdict1_ready,
  output logic [TAG_W-1:0]     verdict1_tag,
  output logic [1:0]           verdict1_result,
  output logic [3:0]           verdict1_state,
  output logic                 verdict1_dir,

  // Flow-table requests
  output logic                 ft_out_valid,
  input  logic                 ft_out_ready,
  output logic [1:0]           ft_out_type,
  output logic [KEY_W-1:0]     ft_out_key,
  output logic [CTX_W-1:0]     ft_out_ctx,

  // Flow-table fills
  input  logic                 ft_in_valid,
  output logic                 ft_in_ready,
  input  logic [KEY_W-1:0]     ft_in_key,
  input  logic [CTX_W-1:0]     ft_in_ctx,
  input  logic                 ft_in_absent,
  input  logic                 ft_in_flush,

  // Register ring
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [15:0]          ring_out_data,
  input  logic [3:0]           ring_node_id
);

endmodule
