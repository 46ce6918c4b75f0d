// Bad input for the four-state reset check, as a netlist: verdict0_valid comes from a flop
// with no reset, which holds X until a lookup or a taken verdict
module fernbird_ctc (
    clk, rst_n, ring_clk, ring_rst_n, test_mode, scan_en, mbist_mode, scan_in, scan_out,
    lookup0_valid, lookup0_ready, lookup0_key, lookup0_seq, lookup0_ack, lookup0_window,
    lookup0_flags, lookup0_tag, lookup1_valid, lookup1_ready, lookup1_key, lookup1_seq,
    lookup1_ack, lookup1_window, lookup1_flags, lookup1_tag, verdict0_valid, verdict0_ready,
    verdict0_tag, verdict0_result, verdict0_state, verdict0_dir, verdict1_valid,
    verdict1_ready, verdict1_tag, verdict1_result, verdict1_state, verdict1_dir, ft_out_valid,
    ft_out_ready, ft_out_type, ft_out_key, ft_out_ctx, ft_in_valid, ft_in_ready, ft_in_key,
    ft_in_ctx, ft_in_absent, ft_in_flush, ring_in_valid, ring_in_ready, ring_in_data,
    ring_out_valid, ring_out_ready, ring_out_data, ring_node_id);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input mbist_mode;
  input [351:0] scan_in;
  output [351:0] scan_out;
  input lookup0_valid;
  output lookup0_ready;
  input [119:0] lookup0_key;
  input [31:0] lookup0_seq;
  input [31:0] lookup0_ack;
  input [15:0] lookup0_window;
  input [7:0] lookup0_flags;
  input [15:0] lookup0_tag;
  input lookup1_valid;
  output lookup1_ready;
  input [119:0] lookup1_key;
  input [31:0] lookup1_seq;
  input [31:0] lookup1_ack;
  input [15:0] lookup1_window;
  input [7:0] lookup1_flags;
  input [15:0] lookup1_tag;
  output verdict0_valid;
  input verdict0_ready;
  output [15:0] verdict0_tag;
  output [1:0] verdict0_result;
  output [3:0] verdict0_state;
  output verdict0_dir;
  output verdict1_valid;
  input verdict1_ready;
  output [15:0] verdict1_tag;
  output [1:0] verdict1_result;
  output [3:0] verdict1_state;
  output verdict1_dir;
  output ft_out_valid;
  input ft_out_ready;
  output [1:0] ft_out_type;
  output [119:0] ft_out_key;
  output [193:0] ft_out_ctx;
  input ft_in_valid;
  output ft_in_ready;
  input [119:0] ft_in_key;
  input [193:0] ft_in_ctx;
  input ft_in_absent;
  input ft_in_flush;
  input ring_in_valid;
  output ring_in_ready;
  input [15:0] ring_in_data;
  output ring_out_valid;
  input ring_out_ready;
  output [15:0] ring_out_data;
  input [3:0] ring_node_id;  wire meta_n;
  wire reset_sync_n;
  wire verdict_ready_n;
  wire set;
  wire hold;
  wire next_n;
  wire pending;
  wire tie_low;

  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));

  // Reset synchronizer, two inverting flops
  DFFHQNx1_ASAP7_75t_R u_reset_meta (.CLK(clk), .D(rst_n), .QN(meta_n));
  DFFHQNx1_ASAP7_75t_R u_reset_sync (.CLK(clk), .D(meta_n), .QN(reset_sync_n));

  // Verdict pending flag: set by a lookup, cleared by a taken verdict, never reset
  AND2x2_ASAP7_75t_R u_set (.A(lookup0_valid), .B(reset_sync_n), .Y(set));
  INVx1_ASAP7_75t_R u_ready_n (.A(verdict0_ready), .Y(verdict_ready_n));
  AND2x2_ASAP7_75t_R u_hold (.A(pending), .B(verdict_ready_n), .Y(hold));
  NOR2x1_ASAP7_75t_R u_next (.A(set), .B(hold), .Y(next_n));
  DFFHQNx1_ASAP7_75t_R u_pending (.CLK(clk), .D(next_n), .QN(pending));

  assign lookup0_ready = reset_sync_n;
  assign verdict0_valid = pending;
  assign verdict0_tag = lookup0_tag;
  assign lookup1_ready = tie_low;
  assign verdict0_result = {2{tie_low}};
  assign verdict0_state = {4{tie_low}};
  assign verdict0_dir = tie_low;
  assign verdict1_valid = tie_low;
  assign verdict1_tag = {16{tie_low}};
  assign verdict1_result = {2{tie_low}};
  assign verdict1_state = {4{tie_low}};
  assign verdict1_dir = tie_low;
  assign ft_out_valid = tie_low;
  assign ft_out_type = {2{tie_low}};
  assign ft_out_key = {120{tie_low}};
  assign ft_out_ctx = {194{tie_low}};
  assign ft_in_ready = tie_low;
  assign ring_in_ready = tie_low;
  assign ring_out_valid = tie_low;
  assign ring_out_data = {16{tie_low}};
  assign scan_out = {352{tie_low}};
endmodule
