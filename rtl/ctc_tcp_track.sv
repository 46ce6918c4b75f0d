// TCP tracker of the bank's stage C2.
// It judges one segment against the stored state of its flow, already ordered so that s is the
// sender and r the receiver. For an accepted segment it says which fields take a request value, and
// the pipeline forms the line from those selects with one mux level after them. An RST from a
// sender out of resync closes the context only at end[s] or end[s] + 1. Any other RST in window
// is accepted with hold set, and the pipeline then leaves the line's state and edges as they are.
// Every ordering compare is the sign of one sum, so the stage holds a single carry chain: the
// three-operand compares first reduce their operands with one carry-save row.
module ctc_tcp_track
  import ctc_pkg::*;
(
  input  logic [FLAGS_W-1:0] flags,
  input  logic [SEQ_W-1:0]   seq,
  input  logic [SEQ_W-1:0]   ack,
  input  logic [WIN_W-1:0]   window,
  input  logic [SEQ_W-1:0]   end_s,
  input  logic [SEQ_W-1:0]   maxend_s,
  input  logic [SEQ_W-1:0]   end_r,
  input  logic [SEQ_W-1:0]   maxend_r,
  input  logic [WIN_W-1:0]   maxwin_s,
  input  logic [3:0]         state,
  input  logic               from_originator,
  input  logic               resync_s,
  input  logic               resync_r,
  input  logic [SEQ_W-1:0]   ws,
  input  logic [SEQ_W-1:0]   mwr,
  input  logic [SEQ_W-1:0]   mws,
  output logic               accept,
  output logic               hold,
  output logic [3:0]         state_next,
  output logic               take_seq,
  output logic               take_window,
  output logic               take_ack,
  output logic               take_ack_end,
  output logic [SEQ_W-1:0]   ack_end
);

  // Bit 31 of a + b + c + 1, which is the sign of a - x + c when b is ~x
  function automatic logic sum_sign(input logic [SEQ_W-1:0] a,
                                    input logic [SEQ_W-1:0] b,
                                    input logic [SEQ_W-1:0] c);
    logic [SEQ_W-1:0] partial;
    logic [SEQ_W-2:0] carry;
    logic [SEQ_W-1:0] total;
    partial = a ^ b ^ c;
    carry = (a[SEQ_W-2:0] & b[SEQ_W-2:0]) | (a[SEQ_W-2:0] & c[SEQ_W-2:0]) | (b[SEQ_W-2:0] & c[SEQ_W-2:0]);
    total = partial + {carry, 1'b1};
    return total[SEQ_W-1];
  endfunction

  // Bit 31 of a - b
  function automatic logic difference_sign(input logic [SEQ_W-1:0] a,
                                           input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return difference[SEQ_W-1];
  endfunction

  logic has_fin;
  logic has_syn;
  logic has_rst;
  logic has_ack;

  assign has_fin = flags[FLAG_FIN];
  assign has_syn = flags[FLAG_SYN];
  assign has_rst = flags[FLAG_RST];
  assign has_ack = flags[FLAG_ACK];

  // Window checks
  logic seq_below_maxend;
  logic seq_above_floor;
  logic ack_below_maxend;
  logic ack_above_floor;
  logic in_window;

  assign seq_below_maxend = !difference_sign(maxend_s, seq);
  assign seq_above_floor = !sum_sign(seq, ~end_s, mwr);
  assign ack_below_maxend = !difference_sign(maxend_r, ack);
  assign ack_above_floor = !sum_sign(ack, ~end_r, mws);

  assign in_window = resync_s
                   | resync_r
                   | (seq_below_maxend & seq_above_floor & (!has_ack | (ack_below_maxend & ack_above_floor)));

  // Segment class
  logic class_rst;
  logic class_syn_ack;
  logic class_syn;
  logic class_fin;
  logic class_ack;

  assign class_rst = has_rst;
  assign class_syn_ack = !has_rst & has_syn & has_ack;
  assign class_syn = !has_rst & has_syn & !has_ack;
  assign class_fin = !has_rst & !has_syn & has_fin;
  assign class_ack = !has_rst & !has_syn & !has_fin & has_ack;

  // State changes
  logic state_none;
  logic state_syn_sent;
  logic state_syn_recv;
  logic state_established;
  logic state_fin_wait;
  logic state_close_wait;
  logic state_last_ack;
  logic state_time_wait;
  logic state_close;

  assign state_none = state == TCP_NONE;
  assign state_syn_sent = state == TCP_SYN_SENT;
  assign state_syn_recv = state == TCP_SYN_RECV;
  assign state_established = state == TCP_ESTABLISHED;
  assign state_fin_wait = state == TCP_FIN_WAIT;
  assign state_close_wait = state == TCP_CLOSE_WAIT;
  assign state_last_ack = state == TCP_LAST_ACK;
  assign state_time_wait = state == TCP_TIME_WAIT;
  assign state_close = state == TCP_CLOSE;

  logic known_state;
  logic rst_change;
  logic syn_change;
  logic syn_ack_change;
  logic fin_change;
  logic ack_change;
  logic change_valid;

  assign known_state = state <= TCP_CLOSE;
  assign rst_change = class_rst & known_state;
  assign syn_change = class_syn
                    & from_originator
                    & (state_none | state_syn_sent | state_time_wait | state_close);
  assign syn_ack_change = class_syn_ack & !from_originator & (state_syn_sent | state_syn_recv);
  assign fin_change = class_fin & (state_established | state_fin_wait | state_close_wait | state_last_ack);
  assign ack_change = class_ack
                    & (state_syn_recv | state_established | state_fin_wait | state_close_wait
                       | state_last_ack | state_time_wait);
  assign change_valid = rst_change | syn_change | syn_ack_change | fin_change | ack_change;

  logic [3:0] fin_state;
  logic [3:0] ack_state;

  always_comb begin
    fin_state = TCP_LAST_ACK;
    if (state_established) begin
      fin_state = from_originator ? TCP_FIN_WAIT : TCP_CLOSE_WAIT;
    end else if (state_fin_wait) begin
      fin_state = from_originator ? TCP_FIN_WAIT : TCP_LAST_ACK;
    end else if (state_close_wait) begin
      fin_state = from_originator ? TCP_LAST_ACK : TCP_CLOSE_WAIT;
    end
  end

  always_comb begin
    ack_state = state;
    if (state_syn_recv) begin
      ack_state = from_originator ? TCP_ESTABLISHED : TCP_SYN_RECV;
    end else if (state_last_ack | state_time_wait) begin
      ack_state = TCP_TIME_WAIT;
    end
  end

  always_comb begin
    state_next = ack_state;
    if (class_rst) begin
      state_next = TCP_CLOSE;
    end else if (class_syn) begin
      state_next = TCP_SYN_SENT;
    end else if (class_syn_ack) begin
      state_next = TCP_SYN_RECV;
    end else if (class_fin) begin
      state_next = fin_state;
    end
  end

  assign accept = change_valid & in_window;

  // Exact RST ("Improving TCP's Robustness to Blind In-Window Attacks", section 3.2)
  // A sender still in resync has no end of its own yet, so any RST in window closes as before.
  // seq is end_s + 1 when the bits that differ are exactly those that the increment flips: bit 0,
  // and each bit whose lower neighbour differs and is 1 in end_s. Checked bit by bit, this needs
  // no carry chain.
  logic [SEQ_W-1:0] seq_change;
  logic             seq_at_end;
  logic             seq_after_end;

  assign seq_change = seq ^ end_s;
  assign seq_at_end = seq_change == '0;
  assign seq_after_end = seq_change[0]
                       & (seq_change[SEQ_W-1:1] == (seq_change[SEQ_W-2:0] & end_s[SEQ_W-2:0]));
  assign hold = class_rst & !resync_s & !(seq_at_end | seq_after_end);

  // Window updates
  logic seq_later;
  logic ack_later;
  logic ack_end_later;

  assign seq_later = !difference_sign(seq, end_s);
  assign ack_later = !difference_sign(ack, end_r);
  assign ack_end = ack + ws;
  assign ack_end_later = !sum_sign(ack, ws, ~maxend_r);

  assign take_seq = resync_s | seq_later;
  assign take_window = resync_s | (window > maxwin_s);
  assign take_ack = has_ack & ack_later;
  assign take_ack_end = has_ack & (resync_s | ack_end_later);

endmodule
