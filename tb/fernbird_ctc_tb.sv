// Self-checking top-level testbench of fernbird_ctc
module fernbird_ctc_tb;
  import ctc_pkg::*;
  import ctc_ref_pkg::*;
  import ctc_tb_flow_pkg::*;
  import ctc_tb_keys_pkg::*;
  import ctc_tb_score_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] NODE_ID = 4'd5;

  // Design ports
  logic                clk;
  logic                rst_n;
  logic                ring_clk;
  logic                ring_rst_n;
  logic                test_mode;
  logic                scan_en;
  logic                mbist_mode;
  logic [SCAN_W-1:0]   scan_in;
  logic [SCAN_W-1:0]   scan_out;
  logic                lookup_valid [2];
  logic                lookup_ready [2];
  logic [KEY_W-1:0]    lookup_key [2];
  logic [SEQ_W-1:0]    lookup_seq [2];
  logic [SEQ_W-1:0]    lookup_ack [2];
  logic [WIN_W-1:0]    lookup_window [2];
  logic [FLAGS_W-1:0]  lookup_flags [2];
  logic [TAG_W-1:0]    lookup_tag [2];
  logic                verdict_valid [2];
  logic                verdict_ready [2];
  logic [TAG_W-1:0]    verdict_tag [2];
  logic [1:0]          verdict_result [2];
  logic [3:0]          verdict_state [2];
  logic                verdict_dir [2];
  logic                ft_out_valid;
  logic                ft_out_ready;
  logic [1:0]          ft_out_type;
  logic [KEY_W-1:0]    ft_out_key;
  logic [CTX_W-1:0]    ft_out_ctx;
  logic                ft_in_valid;
  logic                ft_in_ready;
  logic [KEY_W-1:0]    ft_in_key;
  logic [CTX_W-1:0]    ft_in_ctx;
  logic                ft_in_absent;
  logic                ft_in_flush;
  logic                ring_in_valid;
  logic                ring_in_ready;
  logic [15:0]         ring_in_data;
  logic                ring_out_valid;
  logic                ring_out_ready;
  logic [15:0]         ring_out_data;

  fernbird_ctc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lookup0_valid  (lookup_valid[0]),
    .lookup0_ready  (lookup_ready[0]),
    .lookup0_key    (lookup_key[0]),
    .lookup0_seq    (lookup_seq[0]),
    .lookup0_ack    (lookup_ack[0]),
    .lookup0_window (lookup_window[0]),
    .lookup0_flags  (lookup_flags[0]),
    .lookup0_tag    (lookup_tag[0]),
    .lookup1_valid  (lookup_valid[1]),
    .lookup1_ready  (lookup_ready[1]),
    .lookup1_key    (lookup_key[1]),
    .lookup1_seq    (lookup_seq[1]),
    .lookup1_ack    (lookup_ack[1]),
    .lookup1_window (lookup_window[1]),
    .lookup1_flags  (lookup_flags[1]),
    .lookup1_tag    (lookup_tag[1]),
    .verdict0_valid (verdict_valid[0]),
    .verdict0_ready (verdict_ready[0]),
    .verdict0_tag   (verdict_tag[0]),
    .verdict0_result(verdict_result[0]),
    .verdict0_state (verdict_state[0]),
    .verdict0_dir   (verdict_dir[0]),
    .verdict1_valid (verdict_valid[1]),
    .verdict1_ready (verdict_ready[1]),
    .verdict1_tag   (verdict_tag[1]),
    .verdict1_result(verdict_result[1]),
    .verdict1_state (verdict_state[1]),
    .verdict1_dir   (verdict_dir[1]),
    .ft_out_valid   (ft_out_valid),
    .ft_out_ready   (ft_out_ready),
    .ft_out_type    (ft_out_type),
    .ft_out_key     (ft_out_key),
    .ft_out_ctx     (ft_out_ctx),
    .ft_in_valid    (ft_in_valid),
    .ft_in_ready    (ft_in_ready),
    .ft_in_key      (ft_in_key),
    .ft_in_ctx      (ft_in_ctx),
    .ft_in_absent   (ft_in_absent),
    .ft_in_flush    (ft_in_flush),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE_ID)
  );

  // Bench state
  ctc_tb_scoreboard board;
  ctc_tb_engine engine;
  ctc_tb_random rng;
  ctc_tb_random edge_rng;
  ctc_tb_random ring_rng;
  ctc_tb_random engine_rng;
  ctc_tb_ready verdict_pattern [2];
  ctc_tb_ready ft_out_pattern;
  ctc_tb_ready ring_out_pattern;
  ctc_tb_keys keys;

  ctc_tb_request_queue port_queue [2];
  ctc_tb_request presented [2];
  ctc_tb_request_map in_flight [2];
  logic [15:0] next_tag [2];
  int port_gap [2];
  bit port_enable [2];
  fill_t fill_presented;
  bit fill_enable;

  string test_name;
  key_t base_key;
  longint seed;
  int trace_bank;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  int reset_edges;
  int ring_reset_edges;
  int ring_edges_out_of_reset;
  bit x_checks;
  bit mbist_phase;
  key_t discarded_keys [$];

  // Previous cycle of each sender, for the hold rule
  bit verdict_held [2];
  logic [22:0] verdict_last [2];
  bit ft_out_held;
  logic [CTX_W+KEY_W+1:0] ft_out_last;
  bit ring_out_held;
  logic [15:0] ring_out_last;

  // Throughput window
  bit measuring;
  longint window_lookups;
  longint window_fills;
  longint window_expiries;

  // Ring
  logic [15:0] ring_tx [$];
  logic [15:0] ring_rx [$];
  longint ring_rx_cycle [$];
  longint ring_tx_cycle [$];
  bit ring_lock;
  bit ring_abort;
  int ring_busy_count;
  bit poll_epochs;
  logic [15:0] prescale_low;
  logic [15:0] prescale_high;

  // Flows
  ctc_tb_flow flows [$];
  ctc_tb_flow_list port_flows [2];
  ctc_tb_flow_list bank_flows [2][NUM_BANKS];
  ctc_tb_flow_list stream_flows [2];
  bit streaming [2];
  int set_load [NUM_BANKS * SETS];

  // Clocks: clk from +period_ns, ring_clk at 10 ns with its own phase
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      ring_clk = !ring_clk;
    end
  end

  // Idle inputs
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_mode = 1'b0;
    scan_in = '0;
    ft_out_ready = 1'b0;
    ft_in_valid = 1'b0;
    ft_in_key = '0;
    ft_in_ctx = '0;
    ft_in_absent = 1'b0;
    ft_in_flush = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    for (int p = 0; p < 2; p++) begin
      lookup_valid[p] = 1'b0;
      lookup_key[p] = '0;
      lookup_seq[p] = '0;
      lookup_ack[p] = '0;
      lookup_window[p] = '0;
      lookup_flags[p] = '0;
      lookup_tag[p] = '0;
      verdict_ready[p] = 1'b0;
      next_tag[p] = 16'(p * 16'h4000);
      port_gap[p] = 0;
      port_enable[p] = 1'b1;
      verdict_held[p] = 0;
      streaming[p] = 0;
    end
    cycle = 0;
    reset_edges = 0;
    ring_reset_edges = 0;
    ring_edges_out_of_reset = 0;
    x_checks = 0;
    mbist_phase = 0;
    measuring = 0;
    fill_enable = 1;
    ft_out_held = 0;
    ring_out_held = 0;
    ring_lock = 0;
    ring_abort = 0;
    ring_busy_count = 0;
    poll_epochs = 0;
    prescale_low = 16'h423f;
    prescale_high = 16'h000f;
    watchdog_cycles = 400000;
    foreach (set_load[i]) set_load[i] = 0;
  end

  function automatic void fail(string message);
    board.fail(message);
  endfunction

  // Core clock: sample every link, then drive the next cycle
  always @(posedge clk) begin : core_edge
    bit accepted [2];
    bit fill_taken;
    ctc_tb_request request;
    record_t record;
    fill_t fill;
    logic [15:0] tag;

    board.now = cycle;
    if (rst_n) reset_edges = 0;
    else reset_edges = reset_edges + 1;

    // Lookups
    for (int p = 0; p < 2; p++) begin
      accepted[p] = lookup_valid[p] && (lookup_ready[p] === 1'b1);
      if (accepted[p]) begin
        if (reset_edges >= 3) fail($sformatf("lookup port %0d accepted a transfer in core reset", p));
        if (mbist_phase) fail($sformatf("lookup port %0d accepted a transfer in memory BIST", p));
        request = presented[p];
        request.taken = 1;
        request.accepted = cycle;
        request.tag = lookup_tag[p];
        void'(board.lookup_accepted(p, lookup_tag[p], lookup_key[p], lookup_seq[p], lookup_ack[p],
                                    lookup_window[p], lookup_flags[p], cycle));
        in_flight[p].put(int'(lookup_tag[p]), request);
        if (measuring) window_lookups++;
      end
    end

    // Verdicts
    for (int p = 0; p < 2; p++) begin
      if (rst_n && verdict_held[p] &&
          (verdict_valid[p] !== 1'b1 ||
           {verdict_tag[p], verdict_result[p], verdict_state[p], verdict_dir[p]} !== verdict_last[p])) begin
        fail($sformatf("verdict port %0d dropped or changed its verdict before ready", p));
      end
      if (verdict_valid[p] === 1'b1 && verdict_ready[p]) begin
        if (reset_edges >= 4) fail($sformatf("verdict port %0d transfer in core reset", p));
        if ($isunknown({verdict_tag[p], verdict_result[p], verdict_state[p], verdict_dir[p]})) begin
          fail($sformatf("verdict port %0d carries unknown bits", p));
        end else begin
          tag = verdict_tag[p];
          if (in_flight[p].items.exists(int'(tag))) begin
            request = in_flight[p].items[int'(tag)];
            request.seen = 1;
            request.result = verdict_result[p];
            request.state = verdict_state[p];
            in_flight[p].drop(int'(tag));
          end
          board.verdict_seen(p, tag, verdict_result[p], verdict_state[p], verdict_dir[p], cycle);
        end
      end
      if (reset_edges >= 4 && verdict_valid[p] !== 1'b0) fail($sformatf("verdict port %0d valid in core reset", p));
      verdict_held[p] = (verdict_valid[p] === 1'b1) && !verdict_ready[p];
      verdict_last[p] = {verdict_tag[p], verdict_result[p], verdict_state[p], verdict_dir[p]};
    end

    // Records to the engine
    if (rst_n && ft_out_held && (ft_out_valid !== 1'b1 || {ft_out_type, ft_out_key, ft_out_ctx} !== ft_out_last)) begin
      fail("ft_out dropped or changed its record before ready");
    end
    if (ft_out_valid === 1'b1 && ft_out_ready) begin
      if (reset_edges >= 4) fail("ft_out transfer in core reset");
      if (mbist_phase) fail("ft_out transfer in memory BIST");
      if ($isunknown({ft_out_type, ft_out_key})) begin
        fail("ft_out record carries unknown bits");
      end else begin
        record.kind = ft_out_type;
        record.key = ft_out_key;
        record.ctx = ft_out_ctx;
        board.record_seen(ft_out_type, ft_out_key, ft_out_ctx, cycle);
        engine.take(record, cycle);
        if (measuring && ft_out_type == FT_EXPIRY) window_expiries++;
      end
    end
    if (reset_edges >= 4 && ft_out_valid !== 1'b0) fail("ft_out valid in core reset");
    if (mbist_phase && ft_out_valid !== 1'b0) fail("ft_out valid in memory BIST");
    ft_out_held = (ft_out_valid === 1'b1) && !ft_out_ready;
    ft_out_last = {ft_out_type, ft_out_key, ft_out_ctx};

    // Fills
    fill_taken = ft_in_valid && (ft_in_ready === 1'b1);
    if (fill_taken) begin
      if (reset_edges >= 3) fail("ft_in accepted a fill in core reset");
      if (mbist_phase) fail("ft_in accepted a fill in memory BIST");
      if (board.awaiting_flush && !fill_presented.flush) discarded_keys.push_back(fill_presented.key);
      board.fill_sent(fill_presented.key, fill_presented.ctx, fill_presented.absent, fill_presented.flush,
                      fill_presented.unsolicited, longint'(fill_presented.asked), cycle);
      if (measuring && !fill_presented.flush) window_fills++;
    end

    // The core is in reset from the third edge after rst_n falls
    if (reset_edges == 3) begin
      board.core_reset(cycle);
      in_flight[0].clear();
      in_flight[1].clear();
    end

    if (x_checks && rst_n &&
        $isunknown({lookup_ready[0], lookup_ready[1], verdict_valid[0], verdict_valid[1], ft_out_valid, ft_in_ready})) begin
      fail("a valid or ready output is unknown");
    end

    // Next lookups
    for (int p = 0; p < 2; p++) begin
      if (accepted[p] || !lookup_valid[p]) begin
        if (port_enable[p] && port_queue[p].size() > 0 && !edge_rng.chance(port_gap[p])) begin
          request = port_queue[p].take();
          presented[p] = request;
          while (in_flight[p].items.exists(int'(next_tag[p]))) next_tag[p] = next_tag[p] + 1;
          lookup_valid[p] <= 1'b1;
          lookup_key[p] <= request.raw;
          lookup_seq[p] <= request.seq;
          lookup_ack[p] <= request.ack;
          lookup_window[p] <= request.window;
          lookup_flags[p] <= request.flags;
          lookup_tag[p] <= next_tag[p];
          next_tag[p] = next_tag[p] + 1;
        end else begin
          lookup_valid[p] <= 1'b0;
        end
      end
      verdict_ready[p] <= verdict_pattern[p].next(edge_rng);
    end
    ft_out_ready <= ft_out_pattern.next(edge_rng);

    // Next fill
    if (fill_taken || !ft_in_valid) begin
      if (fill_enable && engine.next_fill(cycle, fill)) begin
        fill_presented = fill;
        ft_in_valid <= 1'b1;
        ft_in_key <= fill.key;
        ft_in_ctx <= fill.ctx;
        ft_in_absent <= fill.absent;
        ft_in_flush <= fill.flush;
      end else begin
        ft_in_valid <= 1'b0;
      end
    end

    cycle = cycle + 1;
  end

  always @(posedge rst_n) begin
    board.core_release(cycle, mbist_mode);
  end

  // Ring clock: the ring master's words and the node's answers
  always @(posedge ring_clk) begin : ring_edge
    bit taken;
    if (ring_rst_n) ring_reset_edges = 0;
    else ring_reset_edges = ring_reset_edges + 1;

    taken = ring_in_valid && (ring_in_ready === 1'b1);
    if (taken) begin
      if (ring_reset_edges >= 3) fail("ring_in accepted a word in ring reset");
      ring_tx_cycle.push_back(cycle);
      void'(ring_tx.pop_front());
    end
    if (ring_rst_n && ring_out_held && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_last)) begin
      fail("ring_out dropped or changed its word before ready");
    end
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if (ring_reset_edges >= 4) fail("ring_out transfer in ring reset");
      if ($isunknown(ring_out_data)) fail("ring_out word carries unknown bits");
      ring_rx.push_back(ring_out_data);
      ring_rx_cycle.push_back(cycle);
    end
    if (ring_reset_edges >= 4 && (ring_out_valid !== 1'b0 || ring_in_ready !== 1'b0)) begin
      fail("ring node not idle in ring reset");
    end
    if (ring_rst_n) ring_edges_out_of_reset = ring_edges_out_of_reset + 1;
    else ring_edges_out_of_reset = 0;
    if (x_checks && ring_edges_out_of_reset > 4 && $isunknown({ring_in_ready, ring_out_valid})) begin
      fail("a ring valid or ready output is unknown");
    end
    ring_out_held = (ring_out_valid === 1'b1) && !ring_out_ready;
    ring_out_last = ring_out_data;

    if (taken || !ring_in_valid) begin
      if (ring_tx.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx[0];
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
    ring_out_ready <= ring_out_pattern.next(ring_rng);
  end

  // Watchdog and progress
  initial begin
    @(posedge clk);
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
      if (cycle % 256 == 0) board.check_progress(cycle);
    end
  end

  // Ring master

  task automatic ring_packet(input logic [15:0] header, input logic [15:0] data, output logic [15:0] answer,
                             output logic [15:0] answer_data, output longint start, output longint finish,
                             output bit ok);
    int waited;
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1;
    ring_rx.delete();
    ring_rx_cycle.delete();
    ring_tx_cycle.delete();
    ring_tx.push_back(header);
    ring_tx.push_back(data);
    waited = 0;
    ok = 0;
    answer = '0;
    answer_data = '0;
    start = 0;
    finish = 0;
    while (ring_rx.size() < 2 && waited < 400 && !ring_abort) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx.size() >= 2) begin
      answer = ring_rx[0];
      answer_data = ring_rx[1];
      start = ring_tx_cycle[0];
      finish = ring_rx_cycle[1];
      ok = 1;
    end else if (!ring_abort) begin
      fail($sformatf("no ring answer to header %04h", header));
    end
    ring_rx.delete();
    ring_lock = 0;
  endtask

  // One request to this node, retried while the node answers busy
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] value, output logic [1:0] status, output longint start,
                             output longint finish);
    logic [15:0] header;
    logic [15:0] answer;
    bit ok;
    header = {kind, NODE_ID, 2'b00, address};
    status = RING_ERROR;
    value = '0;
    repeat (400) begin
      ring_packet(header, data, answer, value, start, finish, ok);
      if (!ok) return;
      if (answer[15:14] != RING_RESPONSE || answer[13:10] != NODE_ID || answer[7:0] != address) begin
        fail($sformatf("ring answer %04h does not match request %04h", answer, header));
        return;
      end
      status = answer[9:8];
      if (status != RING_BUSY) return;
      ring_busy_count++;
      repeat (3) @(negedge ring_clk);
    end
    fail($sformatf("ring request %04h still busy after 400 tries", header));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [1:0] status;
    longint start;
    longint finish;
    ring_access(RING_READ, address, 16'h0, value, status, start, finish);
    if (status != RING_OK) fail($sformatf("ring read of %02h answered status %0d", address, status));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask);
    logic [15:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %02h reads %04h, expected %04h under mask %04h", address, value, expected, mask));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    logic [1:0] status;
    longint start;
    longint finish;
    ring_access(RING_WRITE, address, data, value, status, start, finish);
    if (status != RING_OK) fail($sformatf("ring write of %02h answered status %0d", address, status));
    else if (value !== data) fail($sformatf("ring write of %02h echoed %04h, not %04h", address, value, data));
    if (address == REG_TIMEOUT) board.set_timeout(data);
    if (address == REG_PRESCALE_LO) board.epochs.set_prescale(start, finish, {prescale_high, data});
    if (address == REG_PRESCALE_HI) board.epochs.set_prescale(start, finish, {data, prescale_low});
    if (address == REG_PRESCALE_LO) prescale_low = data;
    if (address == REG_PRESCALE_HI) prescale_high = data;
  endtask

  task automatic ring_expect_error(input logic [1:0] kind, input logic [7:0] address);
    logic [15:0] value;
    logic [1:0] status;
    longint start;
    longint finish;
    ring_access(kind, address, 16'h5a5a, value, status, start, finish);
    if (status != RING_ERROR) fail($sformatf("ring %s of %02h answered status %0d, not error", kind == RING_READ ? "read" : "write", address, status));
  endtask

  task automatic epoch_poller();
    logic [15:0] value;
    logic [1:0] status;
    longint start;
    longint finish;
    while (poll_epochs) begin
      ring_access(RING_READ, REG_EPOCH, 16'h0, value, status, start, finish);
      if (status == RING_OK) board.epochs.add_read(start, finish, int'(value[3:0]));
      repeat (6) @(negedge ring_clk);
    end
  endtask

  // Resets

  // Both resets are held for several ring_clk cycles, so that the ring node's synchronizer sees its
  // clock while in reset
  task automatic power_on(bit with_mbist);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    mbist_mode = with_mbist;
    repeat (6) @(posedge ring_clk);
    #(period_ns * 0.37);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    prescale_low = 16'h423f;
    prescale_high = 16'h000f;
    repeat (8) @(negedge clk);
    x_checks = 1;
  endtask

  task automatic wait_core_ready();
    longint limit;
    limit = cycle + 4000;
    while (board.awaiting_flush && cycle < limit) @(negedge clk);
    if (board.awaiting_flush) fail("core never finished its sweep and flush");
  endtask

  // Core reset at a point inside a clk cycle, then release
  task automatic core_reset_pulse(int low_cycles, real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    prescale_low = 16'h423f;
    prescale_high = 16'h000f;
  endtask

  // Flows and requests

  function automatic key_t random_key();
    key_t raw;
    key_t key;
    logic dir;
    raw = rng.key();
    raw[KEY_PROTO_LSB +: 8] = 8'd6;
    canonical(raw, key, dir);
    return key;
  endfunction

  function automatic ctc_tb_flow add_flow(key_t key, int port, logic [1:0] tclass, bit lifecycle);
    ctc_tb_flow flow;
    flow = new(flows.size(), key, port, tclass, rng);
    flow.lifecycle = lifecycle;
    if (lifecycle) flow.phase = 0;
    flows.push_back(flow);
    port_flows[port].add(flow);
    bank_flows[port][flow.bank].add(flow);
    set_load[flow.bank * SETS + flow.set]++;
    engine.tclass_of[key] = tclass;
    return flow;
  endfunction

  // Flows spread over the banks, at most two in a set so that none is evicted
  task automatic make_spread_flows(int per_port_bank, bit lifecycle);
    key_t key;
    int bank;
    int port;
    int count [2][NUM_BANKS];
    int total;
    foreach (count[p, b]) count[p][b] = 0;
    total = 0;
    while (total < 2 * NUM_BANKS * per_port_bank) begin
      key = random_key();
      bank = bank_of(crc16(key));
      if (set_load[bank * SETS + set_of(crc16(key))] >= 2) continue;
      port = (count[0][bank] <= count[1][bank]) ? 0 : 1;
      if (count[port][bank] >= per_port_bank) continue;
      void'(add_flow(key, port, 2'(rng.below(4)), lifecycle));
      count[port][bank]++;
      total++;
    end
  endtask

  // Several flows in each of a few sets, so that fills evict
  task automatic make_crowded_flows(int sets, int per_set, bit lifecycle);
    int bank;
    int set;
    for (int i = 0; i < sets; i++) begin
      bank = rng.below(NUM_BANKS);
      set = rng.below(SETS);
      for (int k = 0; k < per_set; k++) begin
        void'(add_flow(keys.pick(bank, set, k + 3 * i), rng.below(2), 2'(rng.below(4)), lifecycle));
      end
    end
  endtask

  // A flow whose context the engine holds and which has nothing queued, in flight or owed
  function automatic ctc_tb_flow quiet_flow();
    bit busy;
    foreach (flows[f]) begin
      if (flows[f].retired || !engine.stored.exists(flows[f].key) || engine.owes(flows[f].key)) continue;
      busy = 0;
      for (int p = 0; p < 2; p++) begin
        foreach (port_queue[p].items[i]) if (port_queue[p].items[i].flow == flows[f].id) busy = 1;
        foreach (in_flight[p].items[t]) if (in_flight[p].items[t].flow == flows[f].id) busy = 1;
        if (lookup_valid[p] && presented[p].flow == flows[f].id) busy = 1;
      end
      if (!busy) return flows[f];
    end
    return null;
  endfunction

  task automatic present(int port, ctc_tb_request request);
    port_queue[port].add(request);
  endtask

  task automatic wait_seen(ctc_tb_request request, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!request.seen && cycle < deadline) @(negedge clk);
    if (!request.seen) fail($sformatf("lookup with seq %08h got no verdict within %0d cycles", request.seq, limit));
  endtask

  // Waits until the engine has sent every fill that it owes, and the design has taken it
  task automatic wait_fills(int limit);
    longint deadline;
    deadline = cycle + limit;
    while ((engine.owed.size() > 0 || engine.extra.size() > 0 || ft_in_valid) && cycle < deadline) @(negedge clk);
    repeat (40) @(negedge clk);
  endtask

  // One lookup on its own, with the verdict the specification gives for it. A random wait of up to
  // three cycles first lands it in either phase of the banks' two-cycle slot.
  task automatic send(int port, ctc_tb_request request, logic [1:0] result, logic [3:0] state, string what);
    repeat (rng.below(4)) @(negedge clk);
    present(port, request);
    wait_seen(request, 400);
    if (request.seen && (request.result !== result || request.state !== state)) begin
      fail($sformatf("%s: verdict result %0d state %0d, expected result %0d state %0d", what, request.result,
                     request.state, result, state));
    end
  endtask

  task automatic stream(int port);
    ctc_tb_flow flow;
    while (streaming[port]) begin
      while (port_queue[port].size() < 4 && stream_flows[port].size() > 0) begin
        flow = stream_flows[port].any(rng);
        if (!flow.retired) port_queue[port].add(flow.step(rng));
      end
      @(negedge clk);
    end
  endtask

  task automatic start_streams();
    for (int p = 0; p < 2; p++) begin
      streaming[p] = 1;
      fork
        automatic int port = p;
        stream(port);
      join_none
    end
  endtask

  task automatic stop_streams();
    streaming[0] = 0;
    streaming[1] = 0;
    @(negedge clk);
  endtask

  // Misses, fills and second looks until every flow of the list hits
  task automatic install(ctc_tb_flow list[$], int port);
    ctc_tb_request requests[$];
    ctc_tb_flow missing[$];
    ctc_tb_flow waiting[$];
    missing = list;
    for (int pass = 0; pass < 6 && missing.size() > 0; pass++) begin
      requests.delete();
      foreach (missing[i]) begin
        requests.push_back(missing[i].data(rng, 1'b0));
        present((port < 0) ? missing[i].port : port, requests[i]);
      end
      foreach (requests[i]) wait_seen(requests[i], 20000);
      waiting.delete();
      foreach (requests[i]) begin
        if (!(requests[i].seen && (requests[i].result == RES_ACCEPT || requests[i].result == RES_INVALID))) begin
          waiting.push_back(missing[i]);
        end
      end
      missing = waiting;
      wait_fills(20000);
    end
    if (missing.size() > 0) fail($sformatf("%0d flows still miss after six passes", missing.size()));
  endtask

  // Quiet ends: every port idle, every fill sent, every record and verdict in
  task automatic drain(int limit);
    longint deadline;
    int quiet;
    stop_streams();
    verdict_pattern[0].always_high();
    verdict_pattern[1].always_high();
    ft_out_pattern.always_high();
    ring_out_pattern.always_high();
    engine.hold_all = 0;
    engine.held.delete();
    deadline = cycle + limit;
    quiet = 0;
    while (quiet < 64 && cycle < deadline) begin
      @(negedge clk);
      if (port_queue[0].size() == 0 && port_queue[1].size() == 0 && !lookup_valid[0] && !lookup_valid[1] &&
          in_flight[0].items.size() == 0 && in_flight[1].items.size() == 0 && engine.owed.size() == 0 &&
          engine.extra.size() == 0 && !ft_in_valid && ft_out_valid !== 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 64) fail($sformatf("design not idle after %0d cycles of drain: %0d lookups without verdict, %0d fills owed",
                                   limit, in_flight[0].items.size() + in_flight[1].items.size(), engine.owed.size()));
    board.finish(cycle);
  endtask

  task automatic report();
    $display("lookups accepted %0d + %0d, verdicts %0d + %0d (accept %0d, invalid %0d, miss %0d, held %0d)",
             board.accepted_count[0], board.accepted_count[1], board.verdict_count[0], board.verdict_count[1],
             board.result_count[0], board.result_count[1], board.result_count[2], board.result_count[3]);
    $display("records: miss %0d, expiry %0d, eviction %0d, flush %0d; fills applied %0d, discarded %0d; orders resolved %0d",
             board.record_count[0], board.record_count[1], board.record_count[2], board.record_count[3],
             board.fills_applied, board.fills_discarded, board.reorders);
    $display("FIGURE cycles %0d", cycle);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs

  function automatic ctc_tb_request segment(key_t key, logic dir, logic [31:0] seq, logic [31:0] ack,
                                            logic [15:0] window, logic [7:0] flags);
    ctc_tb_request request;
    request = new();
    request.raw = dir ? swap_ends(key) : key;
    request.seq = seq;
    request.ack = ack;
    request.window = window;
    request.flags = flags;
    return request;
  endfunction

  // Model self-test, registers, one connection from handshake to close, then single lookups in every bank
  task automatic run_latency();
    ctc_ref_self_test self_test;
    ctc_tb_flow flow;
    logic [15:0] header;
    logic [15:0] answer;
    logic [15:0] answer_data;
    longint start;
    longint finish;
    bit ok;
    key_t key;
    logic [31:0] client;
    logic [31:0] server;

    self_test = new();
    if (self_test.run() != 0) fail("reference model self-test");

    watchdog_cycles = 60000;
    power_on(0);
    wait_core_ready();

    // Registers after reset
    ring_expect(REG_STATUS, {8'h00, 4'(NUM_BANKS), 4'b0001}, 16'h00fb);
    ring_expect(REG_CONTROL, 16'h0000, 16'hffff);
    ring_expect(REG_PRESCALE_LO, 16'h423f, 16'hffff);
    ring_expect(REG_PRESCALE_HI, 16'h000f, 16'hffff);
    ring_expect(REG_TIMEOUT, 16'hffff, 16'hffff);
    ring_expect(REG_SCAN_INTERVAL, 16'h0010, 16'hffff);
    ring_expect(REG_EPOCH, 16'h0000, 16'h000f);
    ring_expect(REG_SCAN_STEPS, 16'h0000, 16'hffff);
    ring_expect(REG_MBIST_FAIL0, 16'h0000, 16'hffff);
    ring_expect(REG_MBIST_FAIL1, 16'h0000, 16'hffff);
    ring_expect(REG_MBIST_FAIL2, 16'h0000, 16'hffff);

    // Writes and read-back; the prescaler stays near a million cycles so the epoch holds still
    ring_write(REG_CONTROL, 16'h0001);
    ring_expect(REG_CONTROL, 16'h0001, 16'hffff);
    ring_write(REG_CONTROL, 16'h0000);
    ring_write(REG_TIMEOUT, 16'h1234);
    ring_expect(REG_TIMEOUT, 16'h1234, 16'hffff);
    ring_write(REG_TIMEOUT, 16'hffff);
    ring_write(REG_SCAN_INTERVAL, 16'h0040);
    ring_expect(REG_SCAN_INTERVAL, 16'h0040, 16'hffff);
    ring_write(REG_SCAN_INTERVAL, 16'h0010);
    ring_write(REG_PRESCALE_HI, 16'h0010);
    ring_write(REG_PRESCALE_LO, 16'h5555);
    ring_expect(REG_PRESCALE_LO, 16'h5555, 16'hffff);
    ring_expect(REG_PRESCALE_HI, 16'h0010, 16'hffff);
    ring_write(REG_PRESCALE_LO, 16'h423f);
    ring_write(REG_PRESCALE_HI, 16'h000f);

    // Errors
    ring_expect_error(RING_WRITE, REG_STATUS);
    ring_expect_error(RING_WRITE, REG_EPOCH);
    ring_expect_error(RING_WRITE, REG_SCAN_STEPS);
    ring_expect_error(RING_WRITE, REG_MBIST_FAIL1);
    ring_expect_error(RING_WRITE, 8'h40);
    ring_expect_error(RING_READ, 8'h0b);
    ring_expect_error(RING_READ, 8'hff);

    // Packets for other nodes, and answers, pass unchanged
    header = {RING_WRITE, 4'd9, 2'b00, REG_CONTROL};
    ring_packet(header, 16'h0001, answer, answer_data, start, finish, ok);
    if (!ok || answer !== header || answer_data !== 16'h0001) fail("a write for another node was not passed on unchanged");
    header = {RING_RESPONSE, NODE_ID, RING_OK, REG_TIMEOUT};
    ring_packet(header, 16'hbeef, answer, answer_data, start, finish, ok);
    if (!ok || answer !== header || answer_data !== 16'hbeef) fail("an answer packet was not passed on unchanged");
    ring_expect(REG_CONTROL, 16'h0000, 16'hffff);

    // Handshake, data both ways and close, each lookup on its own
    key = {32'h0a000001, 32'h0a000002, 16'd51000, 16'd443, 8'd6, 16'd7};
    flow = add_flow(key, 0, 2'd1, 0);
    client = 32'd1000;
    server = 32'd5000;
    engine.held[key] = 1;
    send(0, segment(key, 1'b0, client, 0, 16'd64240, F_SYN), RES_MISS, TCP_NONE, "SYN misses");
    send(0, segment(key, 1'b0, client, 0, 16'd64240, F_SYN), RES_MISS_HELD, TCP_NONE, "SYN again while its fill is owed");
    engine.held.delete();
    wait_fills(2000);
    send(1, segment(key, 1'b1, server, client + 1, 16'd65535, F_SYN | F_ACK), RES_ACCEPT, TCP_SYN_RECV, "SYN-ACK");
    send(0, segment(key, 1'b0, client + 1, server + 1, 16'd502, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "handshake ACK");
    client = client + 1;
    server = server + 1;
    for (int i = 0; i < 6; i++) begin
      send(0, segment(key, 1'b0, client, server, 16'd502, F_ACK | F_PSH), RES_ACCEPT, TCP_ESTABLISHED, "client data");
      client = client + 1460;
      send(1, segment(key, 1'b1, server, client, 16'd65535, F_ACK | F_PSH), RES_ACCEPT, TCP_ESTABLISHED, "server data");
      server = server + 1460;
      send(1, segment(key, 1'b1, server, client, 16'd65535, F_ACK | F_PSH), RES_ACCEPT, TCP_ESTABLISHED, "server data");
      server = server + 1460;
      send(0, segment(key, 1'b0, client, server, 16'd502, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "client ACK");
    end
    send(0, segment(key, 1'b0, client + 32'h6000_0000, server, 16'd502, F_ACK), RES_INVALID, TCP_ESTABLISHED, "segment beyond the window");
    send(1, segment(key, 1'b1, server, client + 32'h5000_0000, 16'd65535, F_ACK), RES_INVALID, TCP_ESTABLISHED, "ACK of data never sent");
    send(1, segment(key, 1'b1, server, 0, 16'd65535, F_SYN), RES_INVALID, TCP_ESTABLISHED, "SYN from the reply side");
    send(0, segment(key, 1'b0, client, server, 16'd502, F_FIN | F_ACK), RES_ACCEPT, TCP_FIN_WAIT, "client FIN");
    client = client + 1;
    send(1, segment(key, 1'b1, server, client, 16'd65535, F_ACK), RES_ACCEPT, TCP_FIN_WAIT, "server ACK of the FIN");
    send(1, segment(key, 1'b1, server, client, 16'd65535, F_FIN | F_ACK), RES_ACCEPT, TCP_LAST_ACK, "server FIN");
    server = server + 1;
    send(0, segment(key, 1'b0, client, server, 16'd502, F_ACK), RES_ACCEPT, TCP_TIME_WAIT, "last ACK");
    send(1, segment(key, 1'b1, server, client, 16'd0, F_RST), RES_ACCEPT, TCP_CLOSE, "reset");

    // Equal endpoints give direction 0 both ways
    key = {32'h0a000009, 32'h0a000009, 16'd80, 16'd80, 8'd6, 16'd3};
    send(1, segment(key, 1'b0, 32'd1, 32'd1, 16'd100, F_ACK), RES_MISS, TCP_NONE, "flow with equal endpoints misses");
    wait_fills(2000);
    send(1, segment(key, 1'b1, 32'd2, 32'd1, 16'd100, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "flow with equal endpoints hits");

    // A miss and a hit in every bank, from both ports
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int port = 0; port < 2; port++) begin
        flow = add_flow(keys.pick(bank, rng.below(SETS), 0), port, 2'd0, 0);
        send(port, flow.data(rng, 1'b0), RES_MISS, TCP_NONE, "first lookup of a flow");
        wait_fills(2000);
        send(port, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "second lookup of a flow");
        send(port, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "third lookup of a flow");
      end
    end

    drain(4000);
    $display("FIGURE latency_cycles %0d", board.latency_max);
    if (board.latency_max > 16) fail($sformatf("uncontended latency %0d cycles, over 16", board.latency_max));
  endtask

  // Power virus: both ports at full rate, hits in alternating directions, scanner at its fastest
  task automatic workload_stream();
    int order [NUM_BANKS];
    int swap;
    int pick;
    int port;
    ctc_tb_flow flow;
    while (streaming[0]) begin
      while (port_queue[0].size() < 8 || port_queue[1].size() < 8) begin
        for (int b = 0; b < NUM_BANKS; b++) order[b] = b;
        for (int b = NUM_BANKS - 1; b > 0; b--) begin
          pick = rng.below(b + 1);
          swap = order[b];
          order[b] = order[pick];
          order[pick] = swap;
        end
        for (int b = 0; b < NUM_BANKS; b++) begin
          port = b % 2;
          flow = bank_flows[port][order[b]].any(rng);
          port_queue[port].add(flow.data(rng, 1'b1));
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic run_workload();
    logic [15:0] steps_start;
    logic [15:0] steps_end;
    logic [1:0] status;
    longint start;
    longint finish;
    longint first;
    longint last;
    real start_ns;
    real end_ns;
    real rate;
    real busy;
    longint slots_used;

    watchdog_cycles = 100000;
    power_on(0);
    wait_core_ready();
    make_spread_flows(24, 0);
    install(flows, -1);
    ring_write(REG_SCAN_INTERVAL, 16'h0010);
    ring_write(REG_TIMEOUT, 16'hffff);
    ring_write(REG_CONTROL, 16'h0001);

    streaming[0] = 1;
    fork
      workload_stream();
    join_none
    repeat (300) @(negedge clk);

    ring_access(RING_READ, REG_SCAN_STEPS, 16'h0, steps_start, status, start, finish);
    measuring = 1;
    window_lookups = 0;
    window_fills = 0;
    window_expiries = 0;
    first = cycle;
    start_ns = $realtime;
    repeat (4000) @(negedge clk);
    ring_access(RING_READ, REG_SCAN_STEPS, 16'h0, steps_end, status, start, finish);
    measuring = 0;
    last = cycle;
    end_ns = $realtime;

    rate = real'(window_lookups) / real'(last - first);
    slots_used = window_lookups + longint'(16'(steps_end - steps_start)) * NUM_BANKS + window_fills + window_expiries;
    busy = 100.0 * real'(slots_used) / (real'(NUM_BANKS) * real'(last - first) / 2.0);
    $display("window of %0d cycles: %0d lookups, %0d scanner steps, %0d fills, %0d expiries",
             last - first, window_lookups, 16'(steps_end - steps_start), window_fills, window_expiries);
    $display("FIGURE lookups_per_cycle %.3f", rate);
    $display("FIGURE slot_busy_pct %.1f", busy);
    $display("FIGURE window_start_ns %.0f", start_ns);
    $display("FIGURE window_end_ns %.0f", end_ns);
    if (rate < 1.98) fail($sformatf("%.3f lookups per cycle, below 1.98", rate));
    if (busy < 50.0) fail($sformatf("%.1f%% of bank slots busy, below 50%%", busy));
    drain(20000);
  endtask

  // Random traffic with new flows, evictions, absent, late, stale and reordered fills
  task automatic run_random();
    ctc_tb_flow flow;
    int bank;

    watchdog_cycles = 100000;
    power_on(0);
    wait_core_ready();
    engine.delay_min = 2;
    engine.delay_max = 300;
    engine.reorder = 1;
    engine.absent_percent = 10;
    make_spread_flows(8, 0);
    make_spread_flows(2, 1);
    make_crowded_flows(24, 4, 0);
    ring_write(REG_CONTROL, 16'h0001);
    verdict_pattern[0].random(85, 3, 20, 200);
    verdict_pattern[1].random(85, 3, 20, 200);
    ft_out_pattern.random(90, 2, 20, 300);
    port_gap[0] = 10;
    port_gap[1] = 10;
    stream_flows[0].copy(port_flows[0]);
    stream_flows[1].copy(port_flows[1]);
    start_streams();

    for (int round = 0; round < 12; round++) begin
      repeat (500) @(negedge clk);

      // A stale copy of an evicted or expired context, for a flow that then stops
      flow = quiet_flow();
      if (flow != null) begin
        flow.retired = 1;
        engine.inject(flow.key, engine.stored[flow.key], 1'b0, 1'b0);
      end

      // A flush marker outside a flush is dropped with its fill
      if (round % 3 == 1 && engine.owed.size() > 0) begin
        engine.inject(engine.owed[0].key, engine.context_for(engine.owed[0].key, engine.owed[0].request), 1'b0, 1'b1);
      end

      // New flows in one bank, more than its pending-miss table holds
      if (round % 4 == 2) begin
        bank = rng.below(NUM_BANKS);
        for (int i = 0; i < PENDING_MISSES + 4; i++) begin
          flow = add_flow(keys.pick(bank, rng.below(SETS), 7), 0, 2'd0, 0);
          present(0, flow.data(rng, 1'b0));
          stream_flows[0].add(flow);
        end
      end
    end
    drain(40000);
  endtask

  // Back-pressure on every link, with aging that expires lines
  task automatic run_backpressure();
    watchdog_cycles = 150000;
    power_on(0);
    wait_core_ready();
    poll_epochs = 1;
    fork
      epoch_poller();
    join_none
    ring_write(REG_PRESCALE_HI, 16'h0000);
    ring_write(REG_PRESCALE_LO, 16'd127);
    ring_write(REG_TIMEOUT, 16'h3121);
    ring_write(REG_CONTROL, 16'h0001);
    engine.delay_min = 2;
    engine.delay_max = 200;
    engine.reorder = 1;
    engine.absent_percent = 5;
    make_spread_flows(8, 0);
    make_spread_flows(2, 1);
    make_crowded_flows(16, 3, 0);
    verdict_pattern[0].random(60, 4, 100, 800);
    verdict_pattern[1].random(70, 3, 100, 600);
    ft_out_pattern.random(70, 3, 200, 1000);
    port_gap[0] = 5;
    port_gap[1] = 5;
    stream_flows[0].copy(port_flows[0]);
    stream_flows[1].copy(port_flows[1]);
    start_streams();
    for (int round = 0; round < 8; round++) begin
      repeat (700) @(negedge clk);
      engine.hold_all = 1;
      repeat (300) @(negedge clk);
      engine.hold_all = 0;
    end
    drain(60000);
    poll_epochs = 0;
    if (board.record_count[FT_EXPIRY] == 0) fail("no line expired, so expiries under back-pressure went untested");
  endtask

  // Pending-miss table, late and stale fills after an eviction, resync, and one flow on both ports
  task automatic run_collide();
    ctc_tb_flow flow;
    ctc_tb_flow crowd [$];
    ctc_tb_flow pairs [$];
    ctc_tb_flow_list filler [2];
    ctc_tb_request request;
    ctc_tb_request_queue pair_request [2];
    key_t key;
    key_t other0;
    key_t other1;
    ctx_t stale;
    int bank;
    int set;
    int same_cycle;

    watchdog_cycles = 120000;
    power_on(0);
    wait_core_ready();

    // Ten new flows in one bank while the engine holds their fills: eight records, then two held
    bank = 2;
    for (int i = 0; i < PENDING_MISSES + 2; i++) begin
      flow = add_flow(keys.pick(bank, 10 * i + 1, 0), 0, 2'd0, 0);
      crowd.push_back(flow);
      engine.held[flow.key] = 1;
    end
    foreach (crowd[i]) begin
      send(0, crowd[i].data(rng, 1'b0), (i < PENDING_MISSES) ? RES_MISS : RES_MISS_HELD, TCP_NONE, "miss against the pending-miss table");
    end
    engine.held.delete();
    wait_fills(2000);
    foreach (crowd[i]) begin
      send(0, crowd[i].data(rng, 1'b0), (i < PENDING_MISSES) ? RES_ACCEPT : RES_MISS, (i < PENDING_MISSES) ? TCP_ESTABLISHED : TCP_NONE, "look after the fills");
    end
    wait_fills(2000);

    // Key K misses twice, is filled, hit, evicted, sent again stale, and misses again
    bank = 5;
    set = 77;
    key = keys.pick(bank, set, 0);
    other0 = keys.pick(bank, set, 1);
    other1 = keys.pick(bank, set, 2);
    flow = add_flow(key, 1, 2'd0, 0);
    engine.held[key] = 1;
    request = flow.data(rng, 1'b0);
    send(1, request, RES_MISS, TCP_NONE, "first miss of K");
    send(1, flow.data(rng, 1'b0), RES_MISS_HELD, TCP_NONE, "second miss of K is held");
    stale = engine.context_for(key, engine.owed[0].request);
    engine.held.delete();
    wait_fills(2000);
    repeat (4) send(1, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "hit on K");
    void'(add_flow(other0, 1, 2'd0, 0));
    void'(add_flow(other1, 1, 2'd0, 0));
    send(1, segment(other0, 1'b0, 32'd100, 32'd200, 16'd1000, F_ACK), RES_MISS, TCP_NONE, "first other flow in the set");
    wait_fills(2000);
    send(1, segment(other1, 1'b0, 32'd100, 32'd200, 16'd1000, F_ACK), RES_MISS, TCP_NONE, "second other flow in the set");
    wait_fills(2000);
    if (!engine.stored.exists(key)) fail("K was not evicted when a third flow filled its set");
    engine.inject(key, stale, 1'b0, 1'b0);
    wait_fills(2000);
    engine.held[key] = 1;
    send(1, flow.data(rng, 1'b0), RES_MISS, TCP_NONE, "K misses after a stale fill");

    // Lost updates while the miss is owed, then resync once the fill lands
    flow.next_seq[0] = flow.next_seq[0] + 32'h5000_0000;
    flow.next_seq[1] = flow.next_seq[1] + 32'h5000_0000;
    send(1, flow.data(rng, 1'b0), RES_MISS_HELD, TCP_NONE, "update lost while K is owed");
    send(1, flow.data(rng, 1'b0), RES_MISS_HELD, TCP_NONE, "update lost while K is owed");
    engine.held.delete();
    wait_fills(2000);
    send(1, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "first segment after the fill seeds its direction");
    send(1, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "first segment of the other direction");
    request = flow.data(rng, 1'b0);
    request.seq = request.seq + 32'h6000_0000;
    send(1, request, RES_INVALID, TCP_ESTABLISHED, "window checks apply again after resync");
    send(1, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "normal segment after resync");

    // Both directions of a flow on both ports while one bank is starved of credits
    bank = 3;
    for (int i = 0; i < 6; i++) pairs.push_back(add_flow(keys.pick(bank, 20 + i, 0), 0, 2'd0, 0));
    for (int p = 0; p < 2; p++) begin
      filler[p] = new();
      for (int i = 0; i < 8; i++) begin
        flow = add_flow(keys.pick(bank, 40 + 8 * p + i, 0), p, 2'd0, 0);
        filler[p].add(flow);
      end
    end
    install(pairs, 0);
    install(filler[0].items, 0);
    install(filler[1].items, 1);
    pair_request[0] = new();
    pair_request[1] = new();
    for (int phase = 0; phase < 3; phase++) begin
      verdict_pattern[0].forced_low = 1;
      verdict_pattern[1].forced_low = 1;
      if (phase == 2) ft_out_pattern.forced_low = 1;
      for (int i = 0; i < 60; i++) begin
        if (i % 5 == 4) begin
          flow = pairs[rng.below(pairs.size())];
          request = flow.make(1'b0, F_ACK, 16'd502, rng.below(1461));
          pair_request[0].add(request);
          port_queue[0].add(request);
          request = flow.make(1'b1, F_ACK, 16'd65535, rng.below(1461));
          pair_request[1].add(request);
          port_queue[1].add(request);
        end else if (phase == 2 && i % 7 == 3) begin
          flow = add_flow(keys.pick(bank, 100 + i, 0), 0, 2'd0, 0);
          port_queue[0].add(flow.data(rng, 1'b0));
          port_queue[1].add(filler[1].any(rng).data(rng, 1'b0));
        end else begin
          port_queue[0].add(filler[0].any(rng).data(rng, 1'b0));
          port_queue[1].add(filler[1].any(rng).data(rng, 1'b0));
        end
      end
      repeat (150) @(negedge clk);
      if (lookup_ready[0] !== 1'b0 || lookup_ready[1] !== 1'b0) fail("ports still ready with a bank's verdicts held off");
      verdict_pattern[0].forced_low = 0;
      verdict_pattern[1].forced_low = 0;
      verdict_pattern[0].random(50, 0, 0, 0);
      verdict_pattern[1].random(50, 0, 0, 0);
      repeat (300) @(negedge clk);
      ft_out_pattern.forced_low = 0;
      while (port_queue[0].size() > 0 || port_queue[1].size() > 0) @(negedge clk);
      repeat (100) @(negedge clk);
    end
    verdict_pattern[0].always_high();
    verdict_pattern[1].always_high();
    same_cycle = 0;
    foreach (pair_request[0].items[i]) begin
      if (pair_request[0].items[i].taken && pair_request[0].items[i].accepted == pair_request[1].items[i].accepted) same_cycle++;
    end
    $display("%0d flow pairs on both ports, %0d accepted in one cycle", pair_request[0].size(), same_cycle);

    // Crowded sets with delayed, reordered and absent fills
    engine.delay_min = 20;
    engine.delay_max = 400;
    engine.reorder = 1;
    engine.absent_percent = 15;
    make_crowded_flows(12, 5, 1);
    stream_flows[0].copy(port_flows[0]);
    stream_flows[1].copy(port_flows[1]);
    port_gap[0] = 20;
    port_gap[1] = 20;
    start_streams();
    repeat (4000) @(negedge clk);
    drain(40000);
  endtask

  // A busy bank and idle lines everywhere: every idle line must expire
  task automatic hammer(ctc_tb_flow flow);
    while (streaming[0]) begin
      while (port_queue[0].size() < 4) port_queue[0].add(flow.data(rng, 1'b0));
      @(negedge clk);
    end
  endtask

  task automatic run_aging();
    ctc_tb_flow hot;
    ctc_tb_flow_list warm;
    ctc_tb_flow cold [$];
    logic [15:0] value;
    int frozen;
    int hot_bank;
    int idle_left;

    watchdog_cycles = 150000;
    power_on(0);
    wait_core_ready();
    poll_epochs = 1;
    fork
      epoch_poller();
    join_none
    make_spread_flows(6, 0);
    install(flows, -1);
    ring_write(REG_PRESCALE_HI, 16'h0000);
    ring_write(REG_PRESCALE_LO, 16'd255);
    ring_write(REG_TIMEOUT, 16'hf532);
    ring_write(REG_SCAN_INTERVAL, 16'h0010);
    ring_write(REG_CONTROL, 16'h0001);

    hot_bank = rng.below(NUM_BANKS);
    hot = bank_flows[0][hot_bank].items[0];
    warm = new();
    foreach (port_flows[1].items[i]) begin
      if (i % 2 == 0) warm.add(port_flows[1].items[i]);
      else cold.push_back(port_flows[1].items[i]);
    end
    foreach (port_flows[0].items[i]) begin
      if (port_flows[0].items[i] != hot) cold.push_back(port_flows[0].items[i]);
    end

    // Port 0 holds one flow at full rate; port 1 keeps half its flows warm and now and then wakes a cold one
    streaming[0] = 1;
    fork
      hammer(hot);
    join_none
    port_gap[1] = 60;
    stream_flows[1].copy(warm);
    streaming[1] = 1;
    fork
      stream(1);
    join_none
    for (int round = 0; round < 10; round++) begin
      repeat (1000) @(negedge clk);
      present(1, cold[rng.below(cold.size())].data(rng, 1'b0));
    end

    // Freeze the epoch, then give the scanner two sweeps with only the busy bank loaded
    streaming[1] = 0;
    ring_write(REG_PRESCALE_HI, 16'hffff);
    ring_write(REG_PRESCALE_LO, 16'hffff);
    repeat (600) @(negedge clk);
    ring_read(REG_EPOCH, value);
    frozen = board.epochs.last_value();
    repeat (2 * SETS * 16 + 600) @(negedge clk);
    ring_read(REG_EPOCH, value);
    if (board.epochs.last_value() != frozen) fail("epoch moved after the prescaler was set to its maximum");
    drain(20000);
    poll_epochs = 0;

    idle_left = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (board.model.lines[b][s][w].valid && board.model.idle_certain(b, s, w, frozen, frozen)) begin
            idle_left++;
            if (idle_left <= 5) fail($sformatf("bank %0d set %0d way %0d key %h is idle and was never expired", b, s, w, board.model.lines[b][s][w].key));
          end
        end
      end
      if (board.expiry_count[b] == 0) fail($sformatf("bank %0d expired nothing", b));
    end
    $display("expiries by bank: %p, busy bank %0d", board.expiry_count, hot_bank);
  endtask

  // Core reset alone in mid-traffic, with valid high on every port
  logic [1:0] probe_status [$];
  longint probe_start [$];
  longint probe_finish [$];
  bit probing;

  task automatic ring_probe();
    logic [15:0] answer;
    logic [15:0] answer_data;
    longint start;
    longint finish;
    bit ok;
    while (probing) begin
      ring_packet({RING_READ, NODE_ID, 2'b00, REG_CONTROL}, 16'h0, answer, answer_data, start, finish, ok);
      if (ok) begin
        probe_status.push_back(answer[9:8]);
        probe_start.push_back(start);
        probe_finish.push_back(finish);
      end
    end
  endtask

  task automatic run_core_reset();
    ctc_tb_flow fresh [$];
    longint fall_cycle;
    longint release_cycle;
    int busy_inside;
    int done_inside;
    int dropped;
    logic [15:0] value;

    watchdog_cycles = 100000;
    power_on(0);
    wait_core_ready();
    ring_write(REG_TIMEOUT, 16'h1234);
    ring_write(REG_SCAN_INTERVAL, 16'h0020);
    ring_write(REG_CONTROL, 16'h0001);
    make_spread_flows(8, 0);
    install(flows, -1);
    for (int i = 0; i < 48; i++) fresh.push_back(add_flow(random_key(), i % 2, 2'd0, 0));
    engine.delay_min = 100;
    engine.delay_max = 400;
    engine.reorder = 1;
    verdict_pattern[0].random(90, 0, 0, 0);
    verdict_pattern[1].random(90, 0, 0, 0);
    stream_flows[0].copy(port_flows[0]);
    stream_flows[1].copy(port_flows[1]);
    start_streams();
    repeat (1500) @(negedge clk);

    // Every port busy when rst_n falls
    for (int i = 0; i < 64; i++) engine.inject(random_key(), '0, 1'b1, 1'b0);
    probing = 1;
    fork
      ring_probe();
    join_none
    repeat (30) @(negedge clk);
    if (!lookup_valid[0] || !lookup_valid[1] || !ft_in_valid) fail("a port was idle when the core reset began");
    dropped = board.lookups_dropped;
    fall_cycle = cycle;
    core_reset_pulse(400, 0.43);
    release_cycle = cycle;
    wait_core_ready();
    repeat (200) @(negedge clk);
    probing = 0;
    while (ring_lock) @(negedge clk);
    if (board.lookups_dropped == dropped) fail("no lookup was in flight when the core reset came");
    if (discarded_keys.size() == 0) fail("no fill arrived during the flush, so the discard went untested");

    // Answers wholly inside the reset or the sweep after it must be busy
    busy_inside = 0;
    done_inside = 0;
    foreach (probe_status[i]) begin
      if (probe_start[i] > fall_cycle + 4 && probe_finish[i] < release_cycle + 500) begin
        if (probe_status[i] == RING_BUSY) busy_inside++;
        else done_inside++;
      end
    end
    $display("ring answers inside the core reset and sweep: %0d busy, %0d other", busy_inside, done_inside);
    if (busy_inside == 0 || done_inside > 0) fail("the ring did not answer busy while the core was in reset");
    ring_expect(REG_CONTROL, 16'h0000, 16'hffff);
    ring_expect(REG_TIMEOUT, 16'hffff, 16'hffff);
    ring_expect(REG_SCAN_INTERVAL, 16'h0010, 16'hffff);

    // Keys whose fills were thrown away must miss again
    foreach (discarded_keys[i]) begin
      foreach (flows[f]) begin
        if (flows[f].key == discarded_keys[i]) present(flows[f].port, flows[f].data(rng, 1'b0));
      end
    end
    repeat (2000) @(negedge clk);
    drain(30000);
  endtask

  // Ring reset alone in mid-traffic
  task automatic run_ring_reset();
    logic [15:0] answer;
    logic [15:0] answer_data;
    longint start;
    longint finish;
    bit ok;
    int accepted_before;
    int waited;

    watchdog_cycles = 80000;
    power_on(0);
    wait_core_ready();
    ring_write(REG_CONTROL, 16'h0001);
    ring_write(REG_TIMEOUT, 16'h4321);
    ring_write(REG_SCAN_INTERVAL, 16'h0030);
    make_spread_flows(6, 0);
    install(flows, -1);
    verdict_pattern[0].random(80, 0, 0, 0);
    verdict_pattern[1].random(80, 0, 0, 0);
    ring_out_pattern.random(70, 0, 0, 0);
    stream_flows[0].copy(port_flows[0]);
    stream_flows[1].copy(port_flows[1]);
    start_streams();
    repeat (500) @(negedge clk);

    // A read is on its way when the ring reset comes
    fork
      ring_packet({RING_READ, NODE_ID, 2'b00, REG_TIMEOUT}, 16'h0, answer, answer_data, start, finish, ok);
    join_none
    @(negedge ring_clk);
    while (ring_tx.size() > 0) @(negedge ring_clk);
    #2.3;
    ring_rst_n = 1'b0;
    ring_abort = 1;
    accepted_before = board.accepted_count[0] + board.accepted_count[1];
    while (ring_lock) @(negedge ring_clk);
    ring_abort = 0;
    ring_rx.delete();

    // The next request waits at the port through the reset
    ring_lock = 1;
    ring_tx_cycle.delete();
    ring_tx.push_back({RING_READ, NODE_ID, 2'b00, REG_CONTROL});
    ring_tx.push_back(16'h0);
    repeat (8) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (ring_tx.size() == 2 && waited < 50) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_tx.size() == 2) fail("ring_in never became ready after the ring reset");
    $display("first ring word taken %0d ring cycles after the ring reset", waited);
    while (ring_rx.size() < 2 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx.size() < 2) begin
      fail("no answer to the first request after the ring reset");
    end else if (ring_rx[0] !== {RING_RESPONSE, NODE_ID, RING_OK, REG_CONTROL} || ring_rx[1] !== 16'h0001) begin
      fail($sformatf("first answer after the ring reset is %04h %04h", ring_rx[0], ring_rx[1]));
    end
    ring_rx.delete();
    ring_lock = 0;
    if (board.accepted_count[0] + board.accepted_count[1] == accepted_before) fail("lookups stopped during the ring reset");
    ring_expect(REG_TIMEOUT, 16'h4321, 16'hffff);
    ring_expect(REG_SCAN_INTERVAL, 16'h0030, 16'hffff);
    ring_expect(REG_STATUS, {8'h00, 4'(NUM_BANKS), 4'b0001}, 16'h00fb);
    repeat (1000) @(negedge clk);
    drain(20000);
  endtask

  // March C- entered under reset with the scanner enabled; +fault_macro=N names the macro that +sram_fault breaks
  task automatic run_mbist();
    int fault_macro;
    bit with_fault;
    logic [47:0] expected;
    logic [47:0] flags;
    logic [15:0] value;
    longint deadline;
    ctc_tb_flow flow;

    with_fault = $value$plusargs("fault_macro=%d", fault_macro);
    expected = with_fault ? (48'h1 << fault_macro) : 48'h0;
    watchdog_cycles = 150000;
    power_on(0);
    wait_core_ready();
    ring_write(REG_CONTROL, 16'h0001);

    @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(period_ns * 0.5);
    mbist_mode = 1'b1;
    mbist_phase = 1;
    repeat (5) @(posedge clk);
    #(period_ns * 0.63);
    rst_n = 1'b1;

    // Lookups and a fill wait at the ports for the whole test
    flow = add_flow(random_key(), 0, 2'd0, 0);
    present(0, flow.data(rng, 1'b0));
    present(1, flow.data(rng, 1'b0));
    engine.inject(flow.key, '0, 1'b1, 1'b0);

    // Scanner at its fastest, every line counted idle
    ring_write(REG_PRESCALE_HI, 16'h0000);
    ring_write(REG_PRESCALE_LO, 16'h0003);
    ring_write(REG_TIMEOUT, 16'h0000);
    ring_write(REG_CONTROL, 16'h0001);

    deadline = cycle + 60000;
    value = '0;
    while (!value[2] && cycle < deadline) begin
      repeat (200) @(negedge clk);
      ring_read(REG_STATUS, value);
    end
    if (!value[2]) fail("memory BIST never reported done");
    if (value[1] !== 1'b1 || value[0] !== 1'b0) fail($sformatf("STATUS %04h in memory BIST", value));
    if (value[3] !== with_fault) fail($sformatf("STATUS %04h: fail flag is not %0d", value, with_fault));
    ring_read(REG_MBIST_FAIL0, flags[15:0]);
    ring_read(REG_MBIST_FAIL1, flags[31:16]);
    ring_read(REG_MBIST_FAIL2, flags[47:32]);
    $display("MBIST_FAIL %012h, expected %012h", flags, expected);
    if (flags !== expected) fail($sformatf("macro fail flags %012h, expected %012h", flags, expected));
    repeat (3000) @(negedge clk);
    if (lookup_ready[0] !== 1'b0 || lookup_ready[1] !== 1'b0 || ft_in_ready !== 1'b0) fail("a ready is high in memory BIST");
    if (with_fault) return;

    // Leave through a reset, then normal traffic
    @(posedge clk);
    #(period_ns * 0.71);
    rst_n = 1'b0;
    mbist_phase = 0;
    repeat (5) @(posedge clk);
    #(period_ns * 0.5);
    mbist_mode = 1'b0;
    repeat (5) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    prescale_low = 16'h423f;
    prescale_high = 16'h000f;
    wait_core_ready();
    ring_expect(REG_STATUS, {8'h00, 4'(NUM_BANKS), 4'b0001}, 16'h00f3);
    make_spread_flows(4, 0);
    make_spread_flows(1, 1);
    stream_flows[0].copy(port_flows[0]);
    stream_flows[1].copy(port_flows[1]);
    start_streams();
    repeat (1500) @(negedge clk);
    drain(20000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_bank = -1;
    void'($value$plusargs("trace_bank=%d", trace_bank));
    rng = new(seed);
    edge_rng = new(seed * 7 + 1);
    ring_rng = new(seed * 13 + 5);
    board = new();
    board.trace_bank = trace_bank;
    engine_rng = new(seed * 31 + 3);
    engine = new(engine_rng);
    for (int p = 0; p < 2; p++) begin
      port_queue[p] = new();
      in_flight[p] = new();
      port_flows[p] = new();
      stream_flows[p] = new();
      for (int b = 0; b < NUM_BANKS; b++) bank_flows[p][b] = new();
    end
    verdict_pattern[0] = new();
    verdict_pattern[1] = new();
    ft_out_pattern = new();
    ring_out_pattern = new();
    // A call as a constructor's argument came through as zero in one simulator
    base_key = random_key();
    keys = new(base_key);
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "latency": run_latency();
      "workload": run_workload();
      "random": run_random();
      "backpressure": run_backpressure();
      "collide": run_collide();
      "aging": run_aging();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "mbist": run_mbist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report();
  end

endmodule
