diff -ruN a/tb/ctc_ref_pkg.sv b/tb/ctc_ref_pkg.sv
--- a/tb/ctc_ref_pkg.sv
+++ b/tb/ctc_ref_pkg.sv
@@ -6,7 +6,7 @@
   typedef logic [CTX_W-1:0] ctx_t;
 
   // REVISION as this release reads it: base layers 15:8, metal layers 7:0
-  localparam logic [15:0] REVISION_EXPECTED = 16'h0100;
+  localparam logic [15:0] REVISION_EXPECTED = 16'h0101;
 
   // A lookup as a bank sees it: canonical key, direction and the TCP fields
   typedef struct packed {
@@ -275,6 +275,7 @@
     logic resync_sender;
     logic in_window;
     logic change_ok;
+    logic rst_exact;
     logic [3:0] state;
     logic [3:0] next;
     logic [31:0] end_s;
@@ -323,6 +324,15 @@
       return result;
     end
 
+    // Once its sender has left resync, an RST closes only at end[s] or end[s] + 1. Any other
+    // in-window RST is accepted, so that the receiver can send its challenge ACK, and leaves the
+    // line as it was ("Improving TCP's Robustness to Blind In-Window Attacks" (RFC 5961),
+    // section 3.2).
+    rst_exact = seg.seq == end_s || seg.seq == end_s + 32'd1;
+    if (classify(seg.flags) == SEG_RST && !resync_sender && !rst_exact) begin
+      return result;
+    end
+
     // Updates
     new_end_s = resync_sender ? seg.seq : later(end_s, seg.seq);
     new_maxwin_s = resync_sender ? seg.window :
@@ -934,6 +944,22 @@
       void'(send(make_segment(key, 1'b0, client + 100000, 32'd0, 16'd64240, F_SYN), RES_ACCEPT, TCP_SYN_SENT, "new SYN from time wait"));
       void'(send(make_segment(key, 1'b1, server, client, 16'd0, F_RST), RES_ACCEPT, TCP_CLOSE, "RST"));
 
+      // Exact RST: SYN at client, SYN-ACK at server; only end[s] or end[s] + 1 closes
+      client = client + 200000;
+      server = server + 5000;
+      void'(send(make_segment(key, 1'b0, client, 32'd0, 16'd64240, F_SYN), RES_ACCEPT, TCP_SYN_SENT, "SYN after the RST"));
+      void'(send(make_segment(key, 1'b1, server, client + 1, 16'd65535, F_SYN | F_ACK), RES_ACCEPT, TCP_SYN_RECV, "SYN-ACK"));
+      old_line = line_of(key);
+      void'(send(make_segment(key, 1'b1, server - 1, 32'd0, 16'd0, F_RST), RES_ACCEPT, TCP_SYN_RECV, "RST below end is held"));
+      void'(send(make_segment(key, 1'b1, server + 2, client + 1, 16'd65535, F_RST | F_ACK), RES_ACCEPT, TCP_SYN_RECV, "RST above end + 1 is held"));
+      void'(send(make_segment(key, 1'b0, client + 1460, 32'd0, 16'd0, F_RST), RES_ACCEPT, TCP_SYN_RECV, "RST behind unacknowledged data is held"));
+      new_line = line_of(key);
+      expect_true(old_line == new_line, "a held RST leaves the line");
+      void'(send(make_segment(key, 1'b1, server + 32'h6000_0000, 32'd0, 16'd0, F_RST), RES_INVALID, TCP_SYN_RECV, "RST above the window"));
+      void'(send(make_segment(key, 1'b0, client + 1, server + 2, 16'd502, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "challenge ACK"));
+      void'(send(make_segment(key, 1'b1, server + 1, 32'd0, 16'd0, F_RST), RES_ACCEPT, TCP_ESTABLISHED, "RST at the old end + 1 is held"));
+      void'(send(make_segment(key, 1'b1, server + 2, 32'd0, 16'd0, F_RST), RES_ACCEPT, TCP_CLOSE, "RST at the acknowledged number"));
+
       // Pending-miss table of 8, absent fills and eviction by age
       for (int i = 0; i < PENDING_MISSES + 2; i++) begin
         other = key_in_set(key, (bank + 1) % NUM_BANKS, i, 0);
diff -ruN a/tb/ctc_tb_flow_pkg.sv b/tb/ctc_tb_flow_pkg.sv
--- a/tb/ctc_tb_flow_pkg.sv
+++ b/tb/ctc_tb_flow_pkg.sv
@@ -219,6 +219,40 @@
     endfunction
   endclass
 
+  // One flow's edges as the bench expects them, counted from the segments that it sent. end[d] is
+  // the later of d's highest sequence number and the peer's highest acknowledgement, and each
+  // direction keeps one window, so the bottom of d's window is end[d] less the peer's window
+  // at the unknown scale.
+  class ctc_tb_edges;
+    key_t key;
+    logic [31:0] seq_high[2];
+    logic [31:0] ack_high[2];
+    logic [15:0] window[2];
+
+    function new(key_t key, logic [31:0] client, logic [31:0] server);
+      this.key = key;
+      seq_high[0] = client;
+      seq_high[1] = server;
+      ack_high[0] = server;
+      ack_high[1] = client;
+      window[0] = 16'd1000;
+      window[1] = 16'd2000;
+    endfunction
+
+    function logic [31:0] end_at(logic dir);
+      return later(seq_high[dir], ack_high[!dir]);
+    endfunction
+
+    function logic [31:0] bottom(logic dir);
+      return end_at(dir) - scaled(window[!dir], 4'(SCALE_UNKNOWN));
+    endfunction
+
+    function void take(logic dir, logic [31:0] seq, logic [31:0] ack, logic [7:0] flags);
+      seq_high[dir] = later(seq_high[dir], seq);
+      if (flags[FLAG_ACK]) ack_high[dir] = later(ack_high[dir], ack);
+    endfunction
+  endclass
+
   class ctc_tb_flow_list;
     ctc_tb_flow items[$];
 
diff -ruN a/tb/fernbird_ctc_tb.sv b/tb/fernbird_ctc_tb.sv
--- a/tb/fernbird_ctc_tb.sv
+++ b/tb/fernbird_ctc_tb.sv
@@ -2664,6 +2664,562 @@
     drain(20000);
   endtask
 
+  // RST rule
+  //
+  // Each step of the RST cases is named. Its verdict is checked against the outcome written here
+  // and, through the scoreboard, against the model, and the run ends with the names of the steps
+  // that failed either way.
+  string rst_names [$];
+  bit rst_failed [string];
+  int rst_errors;
+
+  typedef struct {
+    logic        dir;
+    logic [31:0] seq;
+    logic [31:0] ack;
+    logic [7:0]  flags;
+    logic [15:0] window;
+    logic [1:0]  result;
+    logic [3:0]  state;
+    bit          moves;
+  } rst_segment_t;
+
+  // A step and the errors that it gave
+  function automatic void rst_note(string name, int errors);
+    if (!rst_failed.exists(name)) begin
+      rst_names.push_back(name);
+      rst_failed[name] = 0;
+    end
+    if (errors > 0) rst_failed[name] = 1;
+    rst_errors += errors;
+  endfunction
+
+  // One of two names. Between two string literals the conditional operator gives a packed
+  // value as wide as the longer one, which one simulator prints with leading spaces; between
+  // strings it gives the string itself.
+  function automatic string choose(bit condition, string when_true, string when_false);
+    return condition ? when_true : when_false;
+  endfunction
+
+  function automatic string state_name(logic [3:0] state);
+    case (state)
+      TCP_NONE: return "none";
+      TCP_SYN_SENT: return "syn_sent";
+      TCP_SYN_RECV: return "syn_recv";
+      TCP_ESTABLISHED: return "established";
+      TCP_FIN_WAIT: return "fin_wait";
+      TCP_CLOSE_WAIT: return "close_wait";
+      TCP_LAST_ACK: return "last_ack";
+      TCP_TIME_WAIT: return "time_wait";
+      default: return "close";
+    endcase
+  endfunction
+
+  // The model must hold the edges that the bench counted
+  function automatic void rst_agree(ctc_tb_edges flow, string name);
+    line_t line;
+    int errors_before;
+    errors_before = board.errors;
+    line = model_line(flow.key);
+    if (!line.valid) begin
+      fail($sformatf("%s: the model does not hold the flow", name));
+    end else begin
+      for (int d = 0; d < 2; d++) begin
+        if (end_of(line.state_a, 1'(d)) !== flow.end_at(1'(d))) begin
+          fail($sformatf("%s: the model holds end[%0d] %08h, the bench counted %08h", name, d,
+                         end_of(line.state_a, 1'(d)), flow.end_at(1'(d))));
+        end
+      end
+    end
+    rst_note(name, board.errors - errors_before);
+  endfunction
+
+  // One lookup, on either port, with the verdict that the rule gives
+  task automatic rst_case(string name, key_t key, logic dir, logic [31:0] seq, logic [31:0] ack, logic [7:0] flags,
+                          logic [15:0] window, logic [1:0] result, logic [3:0] state);
+    int errors_before;
+    int port;
+    errors_before = board.errors;
+    port = rng.below(2);
+    send(port, segment(key, dir, seq, ack, window, flags), result, state, name);
+    rst_note(name, board.errors - errors_before);
+  endtask
+
+  // One segment of a counted flow; moves says whether its edges take the segment
+  task automatic rst_step(ctc_tb_edges flow, string name, logic dir, logic [31:0] seq, logic [31:0] ack,
+                          logic [7:0] flags, logic [15:0] window, logic [1:0] result, logic [3:0] state, bit moves);
+    rst_case(name, flow.key, dir, seq, ack, flags, window, result, state);
+    if (moves) flow.take(dir, seq, ack, flags);
+    rst_agree(flow, name);
+  endtask
+
+  task automatic rst_at(ctc_tb_edges flow, string name, logic dir, logic [31:0] seq, logic [1:0] result,
+                        logic [3:0] state, bit moves);
+    rst_step(flow, name, dir, seq, 32'h0, F_RST, flow.window[dir], result, state, moves);
+  endtask
+
+  // A fresh flow in a set of its own, established and out of resync both ways
+  task automatic rst_open(int bank, output ctc_tb_edges flow);
+    key_t key;
+    logic [31:0] client;
+    logic [31:0] server;
+    int port;
+    key = keys.pick(bank, free_set(bank), 0);
+    void'(add_flow(key, 0, 2'd0, 0));
+    client = rng.next();
+    server = rng.next();
+    port = rng.below(2);
+    open_flow(port, key, client, server);
+    flow = new(key, client, server);
+  endtask
+
+  // From established to the given state, every step accepted
+  task automatic rst_path(ctc_tb_edges flow, string prefix, logic [3:0] target);
+    logic [31:0] client;
+    case (target)
+      TCP_FIN_WAIT, TCP_LAST_ACK, TCP_TIME_WAIT: begin
+        rst_step(flow, {prefix, ": FIN from dir0"}, 1'b0, flow.end_at(0), flow.end_at(1), F_FIN | F_ACK,
+                 flow.window[0], RES_ACCEPT, TCP_FIN_WAIT, 1);
+        if (target != TCP_FIN_WAIT) begin
+          rst_step(flow, {prefix, ": FIN from dir1"}, 1'b1, flow.end_at(1), flow.end_at(0) + 1, F_FIN | F_ACK,
+                   flow.window[1], RES_ACCEPT, TCP_LAST_ACK, 1);
+        end
+        if (target == TCP_TIME_WAIT) begin
+          rst_step(flow, {prefix, ": last ACK"}, 1'b0, flow.end_at(0), flow.end_at(1) + 1, F_ACK, flow.window[0],
+                   RES_ACCEPT, TCP_TIME_WAIT, 1);
+        end
+      end
+      TCP_CLOSE_WAIT: begin
+        rst_step(flow, {prefix, ": FIN from dir1"}, 1'b1, flow.end_at(1), flow.end_at(0), F_FIN | F_ACK,
+                 flow.window[1], RES_ACCEPT, TCP_CLOSE_WAIT, 1);
+      end
+      TCP_CLOSE, TCP_SYN_SENT, TCP_SYN_RECV: begin
+        rst_at(flow, {prefix, ": RST at end from dir1"}, 1'b1, flow.end_at(1), RES_ACCEPT, TCP_CLOSE, 1);
+        client = flow.end_at(0) + 32'd5000;
+        if (target != TCP_CLOSE) begin
+          rst_step(flow, {prefix, ": SYN"}, 1'b0, client, 32'h0, F_SYN, flow.window[0], RES_ACCEPT, TCP_SYN_SENT, 1);
+        end
+        if (target == TCP_SYN_RECV) begin
+          rst_step(flow, {prefix, ": SYN-ACK"}, 1'b1, flow.end_at(1) + 32'd7000, client + 1, F_SYN | F_ACK,
+                   flow.window[1], RES_ACCEPT, TCP_SYN_RECV, 1);
+        end
+      end
+      default: ;
+    endcase
+  endtask
+
+  // One state and sender: an RST above the window, one that misses end[s] by one (below end[s], or
+  // above end[s] + 1 with an ACK and a wider window), each direction's window bottom and the
+  // number below it, and last the RST at end[s] or end[s] + 1 that closes. The window probes are
+  // RSTs too, and they show that the missed RST moved no edge and no window.
+  task automatic rst_visit(int bank, logic [3:0] target, logic dir, bit plus_one);
+    ctc_tb_edges flow;
+    string prefix;
+    prefix = $sformatf("%s dir%0d %s", state_name(target), dir, choose(plus_one, "end+1", "end"));
+    rst_open(bank, flow);
+    rst_path(flow, prefix, target);
+    rst_at(flow, {prefix, ": RST above the window"}, dir, flow.end_at(dir) + 32'h6000_0000, RES_INVALID, target, 0);
+    if (plus_one) begin
+      rst_step(flow, {prefix, ": RST-ACK at end+2"}, dir, flow.end_at(dir) + 2, flow.end_at(!dir) + 3, F_RST | F_ACK,
+               16'hffff, RES_ACCEPT, target, 0);
+    end else begin
+      rst_at(flow, {prefix, ": RST at end-1"}, dir, flow.end_at(dir) - 1, RES_ACCEPT, target, 0);
+    end
+    for (int e = 0; e < 2; e++) begin
+      rst_at(flow, $sformatf("%s: RST below the window of dir%0d", prefix, e), 1'(e), flow.bottom(1'(e)) - 1,
+             RES_INVALID, target, 0);
+      rst_at(flow, $sformatf("%s: RST at the bottom of the window of dir%0d", prefix, e), 1'(e), flow.bottom(1'(e)),
+             RES_ACCEPT, target, 0);
+    end
+    rst_at(flow, {prefix, choose(plus_one, ": RST at end+1", ": RST at end")}, dir, flow.end_at(dir) + 32'(plus_one),
+           RES_ACCEPT, TCP_CLOSE, 1);
+  endtask
+
+  // The server's SYN-ACK, its RST at that number plus one, then the client's new SYN
+  task automatic rst_after_syn_ack(int bank);
+    ctc_tb_edges flow;
+    logic [31:0] server;
+    rst_open(bank, flow);
+    rst_path(flow, "SYN-ACK then RST", TCP_SYN_RECV);
+    server = flow.end_at(1);
+    rst_at(flow, "SYN-ACK then RST: RST at the SYN-ACK's number + 1", 1'b1, server + 1, RES_ACCEPT, TCP_CLOSE, 1);
+    rst_step(flow, "SYN-ACK then RST: new SYN from the client", 1'b0, flow.end_at(0) + 32'd9000, 32'h0, F_SYN,
+             flow.window[0], RES_ACCEPT, TCP_SYN_SENT, 1);
+  endtask
+
+  // Data from dir, then an RST past it that the peer has not acknowledged. The context stays
+  // established, a new SYN is invalid meanwhile, and later segments are judged as before. With
+  // challenge set the peer answers with its challenge ACK of that number, and the RST that
+  // follows at it closes.
+  task automatic rst_behind_data(int bank, logic dir, bit challenge);
+    ctc_tb_edges flow;
+    string prefix;
+    logic [31:0] data_end;
+    prefix = $sformatf("%s dir%0d", choose(challenge, "challenge ACK", "RST behind unacknowledged data"), dir);
+    rst_open(bank, flow);
+    rst_step(flow, {prefix, ": data"}, dir, flow.end_at(dir), flow.end_at(!dir), F_ACK | F_PSH, flow.window[dir],
+             RES_ACCEPT, TCP_ESTABLISHED, 1);
+    data_end = flow.end_at(dir) + 32'd1460;
+    rst_at(flow, {prefix, ": RST after the data"}, dir, data_end, RES_ACCEPT, TCP_ESTABLISHED, 0);
+    if (challenge) begin
+      rst_step(flow, {prefix, ": challenge ACK"}, !dir, flow.end_at(!dir), data_end, F_ACK, flow.window[!dir],
+               RES_ACCEPT, TCP_ESTABLISHED, 1);
+      rst_at(flow, {prefix, ": RST that answers it"}, dir, data_end, RES_ACCEPT, TCP_CLOSE, 1);
+      return;
+    end
+    rst_step(flow, {prefix, ": new SYN"}, 1'b0, flow.end_at(0) + 32'd100000, 32'h0, F_SYN, flow.window[0],
+             RES_INVALID, TCP_ESTABLISHED, 0);
+    rst_step(flow, {prefix, ": more data"}, dir, data_end, flow.end_at(!dir), F_ACK | F_PSH, flow.window[dir],
+             RES_ACCEPT, TCP_ESTABLISHED, 1);
+    rst_step(flow, {prefix, ": ACK of the data"}, !dir, flow.end_at(!dir), data_end + 32'd1460, F_ACK,
+             flow.window[!dir], RES_ACCEPT, TCP_ESTABLISHED, 1);
+    rst_step(flow, {prefix, ": data above the window"}, dir, flow.end_at(dir) + 32'h6000_0000, flow.end_at(!dir),
+             F_ACK, flow.window[dir], RES_INVALID, TCP_ESTABLISHED, 0);
+    rst_at(flow, {prefix, ": RST at end"}, dir, flow.end_at(dir), RES_ACCEPT, TCP_CLOSE, 1);
+  endtask
+
+  // A fill sets both resync bits. An RST from a direction still in resync closes wherever it
+  // lands. Once dir has left resync its RST must match end[s], even while the peer is still in
+  // resync and every number counts as in window. A context that the engine sends in state none
+  // closes on any RST.
+  task automatic rst_resync(int bank, logic dir);
+    key_t key;
+    logic [31:0] client;
+    logic [31:0] server;
+    logic [31:0] own;
+    string prefix;
+    ctx_t ctx;
+    int port;
+    for (int variant = 0; variant < 3; variant++) begin
+      prefix = (variant == 0) ? $sformatf("resync dir%0d out, dir%0d in", dir, !dir) :
+               (variant == 1) ? $sformatf("resync RST from dir%0d in resync", !dir) :
+               $sformatf("resync state none, RST from dir%0d", dir);
+      key = keys.pick(bank, free_set(bank), 0);
+      void'(add_flow(key, 0, 2'd0, 0));
+      client = rng.next();
+      server = rng.next();
+      if (variant == 2) begin
+        ctx = new_flow_ctx(make_segment(key, 1'b0, client, 32'h0, 16'd1000, F_ACK), 2'd0);
+        ctx[CTX_B_LSB + B_STATE_LSB +: 4] = TCP_NONE;
+        engine.stored[key] = ctx;
+      end
+      port = rng.below(2);
+      send(port, segment(key, 1'b0, client, 32'h0, 16'd1000, F_ACK), RES_MISS, TCP_NONE, "new flow misses");
+      wait_fills(2000);
+      if (variant == 2) begin
+        rst_case({prefix, ": RST anywhere"}, key, dir, rng.next(), 32'h0, F_RST, 16'd1000, RES_ACCEPT, TCP_CLOSE);
+        continue;
+      end
+
+      // dir leaves resync with an ACK, and its end is that segment's number
+      own = dir ? server : client;
+      rst_case({prefix, ": ACK from dir"}, key, dir, own, dir ? client : server, F_ACK, 16'd1000, RES_ACCEPT,
+               TCP_ESTABLISHED);
+      if (variant == 1) begin
+        rst_case({prefix, ": RST anywhere from the peer"}, key, !dir, rng.next(), 32'h0, F_RST, 16'd1000, RES_ACCEPT,
+                 TCP_CLOSE);
+      end else begin
+        rst_case({prefix, ": RST far above end"}, key, dir, own + 32'h6000_0000, 32'h0, F_RST, 16'd1000, RES_ACCEPT,
+                 TCP_ESTABLISHED);
+        rst_case({prefix, ": RST at end+1"}, key, dir, own + 1, 32'h0, F_RST, 16'd1000, RES_ACCEPT, TCP_CLOSE);
+      end
+    end
+  endtask
+
+  // Both directions of one flow in one cycle: port 0 goes first, and the second lookup takes the
+  // line that the first wrote, forwarded inside the bank
+  task automatic rst_pair(ctc_tb_edges flow, string name, rst_segment_t first, rst_segment_t second);
+    ctc_tb_request request [2];
+    rst_segment_t expected [2];
+    int errors_before;
+    expected[0] = first;
+    expected[1] = second;
+    errors_before = board.errors;
+    for (int i = 0; i < 2; i++) begin
+      request[i] = segment(flow.key, expected[i].dir, expected[i].seq, expected[i].ack, expected[i].window, expected[i].flags);
+    end
+    present_pair(request[0], request[1]);
+    for (int i = 0; i < 2; i++) wait_seen(request[i], 400);
+    if (request[0].accepted != request[1].accepted) fail($sformatf("%s: the pair was not taken in one cycle", name));
+    for (int i = 0; i < 2; i++) begin
+      if (request[i].seen && (request[i].result !== expected[i].result || request[i].state !== expected[i].state)) begin
+        fail($sformatf("%s: verdict on port %0d result %0d state %0d, expected result %0d state %0d", name, i,
+                       request[i].result, request[i].state, expected[i].result, expected[i].state));
+      end
+      if (expected[i].moves) flow.take(expected[i].dir, expected[i].seq, expected[i].ack, expected[i].flags);
+    end
+    rst_note(name, board.errors - errors_before);
+    rst_agree(flow, name);
+  endtask
+
+  function automatic rst_segment_t rst_segment(logic dir, logic [31:0] seq, logic [31:0] ack, logic [7:0] flags,
+                                               logic [15:0] window, logic [1:0] result, logic [3:0] state, bit moves);
+    rst_segment_t segment;
+    segment.dir = dir;
+    segment.seq = seq;
+    segment.ack = ack;
+    segment.flags = flags;
+    segment.window = window;
+    segment.result = result;
+    segment.state = state;
+    segment.moves = moves;
+    return segment;
+  endfunction
+
+  // Pairs on established flows, each with dir's RST on port 1 or 0:
+  //   the peer's challenge ACK, then dir's RST at the number it acknowledged: closes;
+  //   the peer's RST-ACK that does not match, with a wider window and an ACK that would move
+  //   end[dir], then dir's RST at that ACK: both held;
+  //   dir's RST at end, then the peer's ACK: closed, then invalid;
+  //   dir's RST that does not match, then the peer's RST at end+1: held, then closed.
+  task automatic rst_pairs(int bank, logic dir);
+    ctc_tb_edges flow;
+    string prefix;
+    logic [31:0] data_end;
+    logic peer;
+    peer = !dir;
+    for (int variant = 0; variant < 4; variant++) begin
+      prefix = $sformatf("pair dir%0d %s", dir, choose(variant == 0, "challenge ACK then RST",
+                         choose(variant == 1, "held RST-ACK then RST", choose(variant == 2, "RST then ACK", "held RST then RST"))));
+      rst_open(bank, flow);
+      case (variant)
+        0: begin
+          rst_step(flow, {prefix, ": data"}, dir, flow.end_at(dir), flow.end_at(peer), F_ACK | F_PSH, flow.window[dir],
+                   RES_ACCEPT, TCP_ESTABLISHED, 1);
+          data_end = flow.end_at(dir) + 32'd1460;
+          rst_pair(flow, prefix,
+                   rst_segment(peer, flow.end_at(peer), data_end, F_ACK, flow.window[peer], RES_ACCEPT, TCP_ESTABLISHED, 1),
+                   rst_segment(dir, data_end, 32'h0, F_RST, flow.window[dir], RES_ACCEPT, TCP_CLOSE, 1));
+        end
+        1: begin
+          rst_pair(flow, prefix,
+                   rst_segment(peer, flow.end_at(peer) + 2, flow.end_at(dir) + 5, F_RST | F_ACK, 16'hffff, RES_ACCEPT,
+                               TCP_ESTABLISHED, 0),
+                   rst_segment(dir, flow.end_at(dir) + 5, 32'h0, F_RST, flow.window[dir], RES_ACCEPT, TCP_ESTABLISHED, 0));
+          rst_at(flow, {prefix, ": RST at end"}, dir, flow.end_at(dir), RES_ACCEPT, TCP_CLOSE, 1);
+        end
+        2: begin
+          rst_pair(flow, prefix,
+                   rst_segment(dir, flow.end_at(dir), 32'h0, F_RST, flow.window[dir], RES_ACCEPT, TCP_CLOSE, 1),
+                   rst_segment(peer, flow.end_at(peer), flow.end_at(dir), F_ACK, flow.window[peer], RES_INVALID, TCP_CLOSE, 0));
+        end
+        default: begin
+          rst_pair(flow, prefix,
+                   rst_segment(dir, flow.end_at(dir) + 2, 32'h0, F_RST, flow.window[dir], RES_ACCEPT, TCP_ESTABLISHED, 0),
+                   rst_segment(peer, flow.end_at(peer) + 1, 32'h0, F_RST, flow.window[peer], RES_ACCEPT, TCP_CLOSE, 1));
+        end
+      endcase
+    end
+  endtask
+
+  // EPOCH, with the scoreboard told of the read
+  task automatic read_epoch(output int epoch);
+    logic [15:0] value;
+    logic [1:0] status;
+    longint start;
+    longint finish;
+    ring_access(RING_READ, REG_EPOCH, 16'h0, value, status, start, finish);
+    if (status != RING_OK) fail($sformatf("ring read of EPOCH answered status %0d", status));
+    board.epochs.add_read(start, finish, int'(value[3:0]));
+    epoch = int'(value[3:0]);
+  endtask
+
+  // Waits until the scoreboard has checked a lookup's verdict, which under load can come after
+  // the verdict itself
+  task automatic wait_scored(int port, ctc_tb_request request, int limit);
+    longint deadline;
+    int bank;
+    bit waiting;
+    bank = bank_of_raw(request.raw);
+    deadline = cycle + longint'(limit);
+    waiting = 1;
+    while (waiting && cycle < deadline) begin
+      waiting = 0;
+      foreach (board.banks[bank].pending[i]) begin
+        if (board.banks[bank].pending[i].port == port && board.banks[bank].pending[i].tag == request.tag) waiting = 1;
+      end
+      if (waiting) @(negedge clk);
+    end
+    if (waiting) fail($sformatf("lookup with seq %08h not checked by the scoreboard within %0d cycles", request.seq, limit));
+  endtask
+
+  // RSTs on two lines of one set whose expiries are queued. Only they can expire (class 3 with a
+  // timeout of 0), and both ports hammer a third flow of the bank, so the queued EXPIREs wait
+  // behind the lookups as in the marked-set case. The RST at end closes its line and the one
+  // that does not match is held. Both are hits, clear the mark and leave no expiry record, and
+  // the lines answer again afterwards.
+  task automatic rst_in_flight(int bank);
+    ctc_tb_edges lines [WAYS];
+    ctc_tb_flow hot;
+    ctc_tb_flow hot_list [$];
+    ctc_tb_request request [WAYS];
+    key_t key;
+    logic [31:0] client;
+    logic [31:0] server;
+    int origin;
+    int offset;
+    int set;
+    int taken;
+    int errors_before;
+    int port;
+    int opened;
+    int epoch;
+    longint deadline;
+    string name [WAYS];
+
+    ring_write(REG_CONTROL, 16'h0000);
+    ring_write(REG_TIMEOUT, 16'h0fff);
+    ring_write(REG_SCAN_INTERVAL, 16'h0010);
+    read_steps(origin);
+    offset = 12;
+    while (set_load[bank * SETS + (origin + offset) % SETS] != 0) offset++;
+    set = (origin + offset) % SETS;
+    read_epoch(opened);
+    for (int w = 0; w < WAYS; w++) begin
+      key = keys.pick(bank, set, w);
+      void'(add_flow(key, w, 2'd3, 0));
+      client = rng.next();
+      server = rng.next();
+      port = rng.below(2);
+      open_flow(port, key, client, server);
+      lines[w] = new(key, client, server);
+    end
+    read_epoch(epoch);
+    if (epoch != opened) fail("expiry in flight: the epoch moved while the lines were opened");
+    hot = add_flow(keys.pick(bank, free_set(bank), 0), 0, 2'd0, 0);
+    hot_list.push_back(hot);
+    install(hot_list, -1);
+
+    streaming[0] = 1;
+    fork
+      hammer_both(hot);
+    join_none
+    step_epoch();
+    ring_write(REG_CONTROL, 16'h0001);
+    deadline = cycle + 8000;
+    taken = 0;
+    while (taken <= offset + 1 && cycle < deadline) steps_since(origin, taken);
+    if (taken <= offset + 1) fail($sformatf("scanner reached step %0d, not past the set of the RST lines", taken));
+
+    name[0] = "expiry in flight: RST at end";
+    name[1] = "expiry in flight: RST at end+2";
+    request[0] = segment(lines[0].key, 1'b0, lines[0].end_at(0), 32'h0, lines[0].window[0], F_RST);
+    request[1] = segment(lines[1].key, 1'b1, lines[1].end_at(1) + 2, 32'h0, lines[1].window[1], F_RST);
+    read_epoch(epoch);
+    for (int w = 0; w < WAYS; w++) begin
+      errors_before = board.errors;
+      if (epoch == opened) fail($sformatf("%s: the epoch is still %0d, so the line is not idle", name[w], epoch));
+      present(w, request[w]);
+      wait_seen(request[w], 2000);
+      wait_scored(w, request[w], 2000);
+      if (request[w].seen && (request[w].result !== RES_ACCEPT || request[w].state !== ((w == 0) ? TCP_CLOSE : TCP_ESTABLISHED))) begin
+        fail($sformatf("%s: verdict result %0d state %0d, expected result 0 state %0d", name[w], request[w].result,
+                       request[w].state, (w == 0) ? TCP_CLOSE : TCP_ESTABLISHED));
+      end
+      rst_note(name[w], board.errors - errors_before);
+    end
+    streaming[0] = 0;
+    ring_write(REG_CONTROL, 16'h0000);
+    wait_quiet(6000);
+    for (int w = 0; w < WAYS; w++) begin
+      errors_before = board.errors;
+      if (records_of(FT_EXPIRY, lines[w].key) != 0) fail($sformatf("%s: the line expired after the RST hit it", name[w]));
+      rst_note(name[w], board.errors - errors_before);
+    end
+    lines[0].take(1'b0, lines[0].end_at(0), 32'h0, F_RST);
+    rst_agree(lines[0], name[0]);
+    rst_agree(lines[1], name[1]);
+    rst_at(lines[0], "expiry in flight: RST at end again", 1'b0, lines[0].end_at(0), RES_ACCEPT, TCP_CLOSE, 1);
+    rst_at(lines[1], "expiry in flight: RST at end after the held one", 1'b1, lines[1].end_at(1), RES_ACCEPT, TCP_CLOSE, 1);
+
+    // Idle again and not hit, the same lines expire on the scanner's next visit, which shows that
+    // the first visit marked them
+    errors_before = board.errors;
+    read_steps(origin);
+    step_epoch();
+    ring_write(REG_CONTROL, 16'h0001);
+    offset = (set - origin) & (SETS - 1);
+    deadline = cycle + 16 * SETS + 4000;
+    taken = 0;
+    while (taken <= offset + 1 && cycle < deadline) steps_since(origin, taken);
+    ring_write(REG_CONTROL, 16'h0000);
+    wait_quiet(6000);
+    for (int w = 0; w < WAYS; w++) begin
+      ctx_t ctx;
+      if (records_of(FT_EXPIRY, lines[w].key) != 1) begin
+        fail($sformatf("expiry in flight: line %0d left %0d expiry records once idle again, not one", w,
+                       records_of(FT_EXPIRY, lines[w].key)));
+        continue;
+      end
+
+      // The record carries the line as the bench counted it: closed, with every end in place
+      ctx = sent_ctx[record_index(FT_EXPIRY, lines[w].key, 0)];
+      if (state_of(ctx[CTX_B_LSB +: 64]) !== TCP_CLOSE) fail($sformatf("expiry in flight: line %0d expired in state %0d, not close", w, state_of(ctx[CTX_B_LSB +: 64])));
+      for (int d = 0; d < 2; d++) begin
+        if (end_of(ctx[CTX_A_LSB +: 128], 1'(d)) !== lines[w].end_at(1'(d))) begin
+          fail($sformatf("expiry in flight: line %0d expired with end[%0d] %08h, not %08h", w, d,
+                         end_of(ctx[CTX_A_LSB +: 128], 1'(d)), lines[w].end_at(1'(d))));
+        end
+      end
+    end
+    rst_note("expiry in flight: the lines expire once idle again", board.errors - errors_before);
+    ring_write(REG_TIMEOUT, 16'hffff);
+  endtask
+
+  // Every RST case, then the list of the steps that failed
+  task automatic run_rst_cases();
+    logic [3:0] targets [8];
+    int errors_start;
+    int errors_before;
+    int bank;
+    int failed;
+
+    errors_start = board.errors;
+    rst_errors = 0;
+    errors_before = board.errors;
+    ring_expect(REG_REVISION, REVISION_EXPECTED, 16'hffff);
+    rst_note("REVISION", board.errors - errors_before);
+
+    targets = '{TCP_SYN_SENT, TCP_SYN_RECV, TCP_ESTABLISHED, TCP_FIN_WAIT, TCP_CLOSE_WAIT, TCP_LAST_ACK,
+                TCP_TIME_WAIT, TCP_CLOSE};
+    bank = rng.below(NUM_BANKS);
+    foreach (targets[t]) begin
+      for (int dir = 0; dir < 2; dir++) begin
+        for (int plus_one = 0; plus_one < 2; plus_one++) begin
+          rst_visit(bank, targets[t], 1'(dir), 1'(plus_one));
+          bank = (bank + 1) % NUM_BANKS;
+        end
+      end
+    end
+    rst_after_syn_ack(bank);
+    for (int dir = 0; dir < 2; dir++) begin
+      rst_behind_data((bank + 1) % NUM_BANKS, 1'(dir), 0);
+      rst_behind_data((bank + 2) % NUM_BANKS, 1'(dir), 1);
+      rst_resync((bank + 3) % NUM_BANKS, 1'(dir));
+      rst_pairs((bank + 4) % NUM_BANKS, 1'(dir));
+    end
+    rst_in_flight(bank);
+    drain(20000);
+
+    failed = 0;
+    foreach (rst_names[i]) begin
+      if (rst_failed[rst_names[i]]) begin
+        $display("RST CASE FAIL %s", rst_names[i]);
+        failed++;
+      end
+    end
+    $display("RST CASES %0d steps, %0d failed, %0d errors outside them", rst_names.size(), failed,
+             board.errors - errors_start - rst_errors);
+  endtask
+
+  // The RST cases run alone after a power-on, or at the end of the latency run. The simulator
+  // copies a task's body into every place that calls it, so the cases have this one caller.
+  task automatic run_rst_exact();
+    watchdog_cycles = 80000;
+    power_on(0);
+    wait_core_ready();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -2702,8 +3258,10 @@
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
       "mbist": run_mbist();
+      "rst_exact": run_rst_exact();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name == "latency" || test_name == "rst_exact") run_rst_cases();
     report();
   end
 
