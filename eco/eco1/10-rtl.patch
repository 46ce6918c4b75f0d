diff -ruN a/rtl/ctc_bank_pipe.sv b/rtl/ctc_bank_pipe.sv
--- a/rtl/ctc_bank_pipe.sv
+++ b/rtl/ctc_bank_pipe.sv
@@ -273,6 +273,7 @@
   assign window = c1_payload[MISS_WIN_LSB +: WIN_W];
 
   logic             accept;
+  logic             hold;
   logic [3:0]       state_next;
   logic             take_seq;
   logic             take_window;
@@ -298,6 +299,7 @@
     .mwr             (SEQ_W'(c1_mwr)),
     .mws             (SEQ_W'(c1_mws)),
     .accept          (accept),
+    .hold            (hold),
     .state_next      (state_next),
     .take_seq        (take_seq),
     .take_window     (take_window),
@@ -308,6 +310,7 @@
 
   // Stage C2: what the operation does
   logic         lookup_hit;
+  logic         commit;
   logic         update;
   logic         miss_record;
   logic         fill_install;
@@ -317,7 +320,11 @@
   logic         expire_hit;
 
   assign lookup_hit = c1_lookup & c1_hit;
-  assign update = lookup_hit & accept;
+
+  // A held RST is accepted, but it writes no state line and its verdict carries the old state.
+  assign commit = accept & !hold;
+  assign update = lookup_hit & commit;
+
   assign miss_record = c1_lookup & !c1_hit & !pending & !pending_full;
   assign fill_install = c1_fill & pending & !c1_absent;
   assign selected_line = c1_way ? c1_key_line[1] : c1_key_line[0];
@@ -522,7 +529,7 @@
   assign verdict_dir = c1_direction;
   assign verdict_result = c1_hit ? (accept ? RES_ACCEPT : RES_INVALID)
                                  : (miss_record ? RES_MISS : RES_MISS_HELD);
-  assign verdict_state = c1_hit ? (accept ? state_next : c1_state) : TCP_NONE;
+  assign verdict_state = c1_hit ? (commit ? state_next : c1_state) : TCP_NONE;
 
   // Outbound record
   logic [RECORD_CTX_W-1:0] miss_ctx;
diff -ruN a/rtl/ctc_pkg.sv b/rtl/ctc_pkg.sv
--- a/rtl/ctc_pkg.sv
+++ b/rtl/ctc_pkg.sv
@@ -137,7 +137,7 @@
 
   // Revision: base layers in the high byte, metal layers in the low byte
   localparam logic [7:0] REVISION_BASE = 8'h01;
-  localparam logic [7:0] REVISION_METAL = 8'h00;
+  localparam logic [7:0] REVISION_METAL = 8'h01;
   localparam logic [15:0] REVISION = {REVISION_BASE, REVISION_METAL};
 
 endpackage
diff -ruN a/rtl/ctc_tcp_track.sv b/rtl/ctc_tcp_track.sv
--- a/rtl/ctc_tcp_track.sv
+++ b/rtl/ctc_tcp_track.sv
@@ -1,8 +1,10 @@
 // TCP tracker of the bank's stage C2.
 // It judges one segment against the stored state of its flow, already ordered so that s is the
 // sender and r the receiver. For an accepted segment it says which fields take a request value, and
-// the pipeline forms the line from those selects with one mux level after them.
-// Every sequence compare is the sign of one sum, so the stage holds a single carry chain: the
+// the pipeline forms the line from those selects with one mux level after them. An RST from a
+// sender out of resync closes the context only at end[s] or end[s] + 1. Any other RST in window
+// is accepted with hold set, and the pipeline then leaves the line's state and edges as they are.
+// Every ordering compare is the sign of one sum, so the stage holds a single carry chain: the
 // three-operand compares first reduce their operands with one carry-save row.
 module ctc_tcp_track
   import ctc_pkg::*;
@@ -24,6 +26,7 @@
   input  logic [SEQ_W-1:0]   mwr,
   input  logic [SEQ_W-1:0]   mws,
   output logic               accept,
+  output logic               hold,
   output logic [3:0]         state_next,
   output logic               take_seq,
   output logic               take_window,
@@ -171,6 +174,21 @@
 
   assign accept = change_valid & in_window;
 
+  // Exact RST ("Improving TCP's Robustness to Blind In-Window Attacks", section 3.2)
+  // A sender still in resync has no end of its own yet, so any RST in window closes as before.
+  // seq is end_s + 1 when the bits that differ are exactly those that the increment flips: bit 0,
+  // and each bit whose lower neighbour differs and is 1 in end_s. Checked bit by bit, this needs
+  // no carry chain.
+  logic [SEQ_W-1:0] seq_change;
+  logic             seq_at_end;
+  logic             seq_after_end;
+
+  assign seq_change = seq ^ end_s;
+  assign seq_at_end = seq_change == '0;
+  assign seq_after_end = seq_change[0]
+                       & (seq_change[SEQ_W-1:1] == (seq_change[SEQ_W-2:0] & end_s[SEQ_W-2:0]));
+  assign hold = class_rst & !resync_s & !(seq_at_end | seq_after_end);
+
   // Window updates
   logic seq_later;
   logic ack_later;
