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
  bit core_settled;
  bit ring_settled;
  bit x_checks;
  bit mbist_phase;
  key_t discarded_keys [$];

  // Records as they left ft_out, and the cycles of flush markers taken
  logic [1:0] sent_kind [$];
  key_t sent_key [$];
  ctx_t sent_ctx [$];
  longint sent_cycle [$];
  longint marker_cycle [$];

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
  longint window_records;
  longint window_bank_slots [NUM_BANKS];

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
    core_settled = 0;
    ring_settled = 0;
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

  function automatic int bank_of_raw(key_t raw);
    key_t key;
    logic dir;
    canonical(raw, key, dir);
    return bank_of(crc16(key));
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

    // The design may start in any state, so its outputs are taken only once the first reset has
    // acted. Before that a valid output is noise, not a transfer.
    if (reset_edges >= 4) core_settled = 1;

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
        if (measuring) begin
          window_lookups++;
          window_bank_slots[bank_of_raw(lookup_key[p])]++;
        end
      end
    end

    // Verdicts
    for (int p = 0; p < 2; p++) begin
      if (rst_n && verdict_held[p] &&
          (verdict_valid[p] !== 1'b1 ||
           {verdict_tag[p], verdict_result[p], verdict_state[p], verdict_dir[p]} !== verdict_last[p])) begin
        fail($sformatf("verdict port %0d dropped or changed its verdict before ready", p));
      end
      if (core_settled && verdict_valid[p] === 1'b1 && verdict_ready[p]) begin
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
      verdict_held[p] = core_settled && (verdict_valid[p] === 1'b1) && !verdict_ready[p];
      verdict_last[p] = {verdict_tag[p], verdict_result[p], verdict_state[p], verdict_dir[p]};
    end

    // Records to the engine
    if (rst_n && ft_out_held && (ft_out_valid !== 1'b1 || {ft_out_type, ft_out_key, ft_out_ctx} !== ft_out_last)) begin
      fail("ft_out dropped or changed its record before ready");
    end
    if (core_settled && ft_out_valid === 1'b1 && ft_out_ready) begin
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
        sent_kind.push_back(ft_out_type);
        sent_key.push_back(ft_out_key);
        sent_ctx.push_back(ft_out_ctx);
        sent_cycle.push_back(cycle);
        if (measuring && ft_out_type == FT_EXPIRY) begin
          window_expiries++;
          window_bank_slots[bank_of_raw(ft_out_key)]++;
        end
        if (measuring) window_records++;
      end
    end
    if (reset_edges >= 4 && ft_out_valid !== 1'b0) fail("ft_out valid in core reset");
    if (mbist_phase && ft_out_valid !== 1'b0) fail("ft_out valid in memory BIST");
    ft_out_held = core_settled && (ft_out_valid === 1'b1) && !ft_out_ready;
    ft_out_last = {ft_out_type, ft_out_key, ft_out_ctx};

    // Fills
    fill_taken = ft_in_valid && (ft_in_ready === 1'b1);
    if (fill_taken) begin
      if (reset_edges >= 3) fail("ft_in accepted a fill in core reset");
      if (mbist_phase) fail("ft_in accepted a fill in memory BIST");
      if (board.awaiting_flush && !fill_presented.flush) discarded_keys.push_back(fill_presented.key);
      if (fill_presented.flush) marker_cycle.push_back(cycle);
      board.fill_sent(fill_presented.key, fill_presented.ctx, fill_presented.absent, fill_presented.flush,
                      fill_presented.unsolicited, longint'(fill_presented.asked), cycle);
      if (measuring && !fill_presented.flush) begin
        window_fills++;
        window_bank_slots[bank_of_raw(fill_presented.key)]++;
      end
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
    if (ring_reset_edges >= 4) ring_settled = 1;

    taken = ring_in_valid && (ring_in_ready === 1'b1);
    if (taken) begin
      if (ring_reset_edges >= 3) fail("ring_in accepted a word in ring reset");
      ring_tx_cycle.push_back(cycle);
      void'(ring_tx.pop_front());
    end
    if (ring_rst_n && ring_out_held && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_last)) begin
      fail("ring_out dropped or changed its word before ready");
    end
    if (ring_settled && ring_out_valid === 1'b1 && ring_out_ready) begin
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
    ring_out_held = ring_settled && (ring_out_valid === 1'b1) && !ring_out_ready;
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

  // An empty list of flows, for a window that installs its own
  function automatic void forget_flows();
    flows.delete();
    for (int p = 0; p < 2; p++) begin
      port_flows[p] = new();
      for (int b = 0; b < NUM_BANKS; b++) bank_flows[p][b] = new();
    end
    foreach (set_load[i]) set_load[i] = 0;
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
    engine.marker_budget = -1;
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

  // Records of one kind and key that have left ft_out, and where the nth of them stands
  function automatic int records_of(logic [1:0] kind, key_t key);
    int count;
    count = 0;
    foreach (sent_kind[i]) begin
      if (sent_kind[i] == kind && sent_key[i] == key) count++;
    end
    return count;
  endfunction

  function automatic int record_index(logic [1:0] kind, key_t key, int nth);
    foreach (sent_kind[i]) begin
      if (sent_kind[i] == kind && sent_key[i] == key) begin
        if (nth == 0) return i;
        nth--;
      end
    end
    return -1;
  endfunction

  function automatic bit design_idle();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 && !lookup_valid[0] && !lookup_valid[1] &&
           in_flight[0].items.size() == 0 && in_flight[1].items.size() == 0 && engine.owed.size() == 0 &&
           engine.extra.size() == 0 && !ft_in_valid && ft_out_valid !== 1'b1;
  endfunction

  // Every lookup answered and every fill taken, with the sinks as they are
  task automatic wait_quiet(int limit);
    longint deadline;
    int quiet;
    deadline = cycle + limit;
    quiet = 0;
    while (quiet < 32 && cycle < deadline) begin
      @(negedge clk);
      quiet = design_idle() ? quiet + 1 : 0;
    end
    if (quiet < 32) fail($sformatf("design not quiet after %0d cycles", limit));
  endtask

  // The context that the reference model holds for a cached key
  function automatic line_t model_line(key_t key);
    logic [15:0] h;
    int way;
    h = crc16(key);
    way = board.model.find_way(bank_of(h), set_of(h), key);
    if (way < 0) return '0;
    return board.model.lines[bank_of(h)][set_of(h)][way];
  endfunction

  // A set of the bank that no flow of the bench uses yet
  function automatic int free_set(int bank);
    int set;
    set = rng.below(SETS);
    while (set_load[bank * SETS + set] != 0) set = (set + 1) % SETS;
    return set;
  endfunction

  task automatic read_steps(output int steps);
    logic [15:0] value;
    ring_read(REG_SCAN_STEPS, value);
    steps = int'(value);
  endtask

  // Both directions of one flow presented on both ports in the same cycle
  task automatic present_pair(ctc_tb_request first, ctc_tb_request second);
    while (lookup_valid[0] || lookup_valid[1] || port_queue[0].size() > 0 || port_queue[1].size() > 0 ||
           lookup_ready[0] !== 1'b1 || lookup_ready[1] !== 1'b1) begin
      @(negedge clk);
    end
    port_queue[0].add(first);
    port_queue[1].add(second);
    @(negedge clk);
  endtask

  // ft_out_ready high for one cycle, so that exactly one waiting record leaves
  task automatic release_one_record();
    @(negedge clk);
    while (ft_out_valid !== 1'b1) @(negedge clk);
    ft_out_pattern.forced_low = 0;
    @(negedge clk);
    ft_out_pattern.forced_low = 1;
    repeat (2) @(negedge clk);
  endtask

  task automatic report();
    $display("lookups accepted %0d + %0d, verdicts %0d + %0d (accept %0d, invalid %0d, miss %0d, held %0d)",
             board.accepted_count[0], board.accepted_count[1], board.verdict_count[0], board.verdict_count[1],
             board.result_count[0], board.result_count[1], board.result_count[2], board.result_count[3]);
    $display("records: miss %0d, expiry %0d, eviction %0d, flush %0d; fills applied %0d, discarded %0d; orders resolved %0d, expiry records awaited %0d",
             board.record_count[0], board.record_count[1], board.record_count[2], board.record_count[3],
             board.fills_applied, board.fills_discarded, board.reorders, board.expiries_awaited);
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

  // A flow from a miss and a fill, out of resync in both directions, windows 1000 and 2000
  task automatic open_flow(int port, key_t key, logic [31:0] client, logic [31:0] server);
    send(port, segment(key, 1'b0, client, 32'd0, 16'd1000, F_ACK), RES_MISS, TCP_NONE, "new flow misses");
    wait_fills(2000);
    send(port, segment(key, 1'b0, client, server, 16'd1000, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "first segment from direction 0");
    send(port, segment(key, 1'b1, server, client, 16'd2000, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "first segment from direction 1");
  endtask

  // Each window check one step either side of its limit, with the limits taken from the stored
  // state. An accepted segment below the edge of its direction must leave that edge alone, so the
  // same limit is tried again after it.
  task automatic window_edges(int port, key_t key, logic dir, logic [15:0] window);
    line_t line;
    logic [31:0] end_s;
    logic [31:0] maxend_s;
    logic [31:0] end_r;
    logic [31:0] maxend_r;
    logic [31:0] mwr;
    logic [31:0] mws;
    for (int step = 0; step < 10; step++) begin
      line = model_line(key);
      if (!line.valid) begin
        fail($sformatf("flow %h is not cached for its window checks", key));
        return;
      end
      end_s = end_of(line.state_a, dir);
      maxend_s = maxend_of(line.state_a, dir);
      end_r = end_of(line.state_a, !dir);
      maxend_r = maxend_of(line.state_a, !dir);
      mwr = scaled(maxwin_of(line.state_b, !dir), scale_of(line.state_b, !dir));
      mws = scaled(maxwin_of(line.state_b, dir), scale_of(line.state_b, dir));
      case (step)
        0: send(port, segment(key, dir, maxend_s + 1, end_r, window, F_ACK), RES_INVALID, TCP_ESTABLISHED, "sequence one past its maximum end");
        1: send(port, segment(key, dir, maxend_s, end_r, window, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "sequence at its maximum end");
        2: send(port, segment(key, dir, end_s - mwr - 1, end_r, window, F_ACK), RES_INVALID, TCP_ESTABLISHED, "sequence one below the window");
        3: send(port, segment(key, dir, end_s - mwr, end_r, window, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "sequence at the bottom of the window");
        4: send(port, segment(key, dir, end_s - mwr - 1, end_r, window, F_ACK), RES_INVALID, TCP_ESTABLISHED, "sequence below the window after an older segment");
        5: send(port, segment(key, dir, end_s, maxend_r + 1, window, F_ACK), RES_INVALID, TCP_ESTABLISHED, "acknowledgement one past the peer's maximum end");
        6: send(port, segment(key, dir, end_s, maxend_r, window, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "acknowledgement at the peer's maximum end");
        7: send(port, segment(key, dir, end_s, end_r - mws - 1, window, F_ACK), RES_INVALID, TCP_ESTABLISHED, "acknowledgement one below the window");
        8: send(port, segment(key, dir, end_s, end_r - mws, window, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "acknowledgement at the bottom of the window");
        default: send(port, segment(key, dir, end_s, end_r - mws - 1, window, F_ACK), RES_INVALID, TCP_ESTABLISHED, "acknowledgement below the window after an older one");
      endcase
    end
  endtask

  // One epoch step, with the scoreboard told of every EPOCH read
  task automatic step_epoch();
    logic [15:0] value;
    logic [1:0] status;
    longint start;
    longint finish;
    int previous;
    ring_access(RING_READ, REG_EPOCH, 16'h0, value, status, start, finish);
    board.epochs.add_read(start, finish, int'(value[3:0]));
    previous = board.epochs.last_value();
    ring_write(REG_PRESCALE_HI, 16'h0000);
    ring_write(REG_PRESCALE_LO, 16'd255);
    for (int i = 0; i < 40 && board.epochs.last_value() == previous; i++) begin
      ring_access(RING_READ, REG_EPOCH, 16'h0, value, status, start, finish);
      board.epochs.add_read(start, finish, int'(value[3:0]));
    end
    ring_write(REG_PRESCALE_HI, 16'hffff);
    ring_access(RING_READ, REG_EPOCH, 16'h0, value, status, start, finish);
    board.epochs.add_read(start, finish, int'(value[3:0]));
    if (board.epochs.last_value() != previous + 1) fail($sformatf("epoch went from %0d to %0d, not one step", previous, board.epochs.last_value()));
  endtask

  // An eviction record of key that carries exactly the context given
  function automatic void expect_eviction(key_t key, ctx_t ctx, string what);
    int index;
    if (records_of(FT_EVICTION, key) != 1) begin
      fail($sformatf("%s: %0d eviction records of %h, not one", what, records_of(FT_EVICTION, key), key));
      return;
    end
    index = record_index(FT_EVICTION, key, 0);
    if (sent_ctx[index] !== ctx) fail($sformatf("%s: eviction context %h, expected %h", what, sent_ctx[index], ctx));
  endfunction

  // Two flows in one set of every bank, one in each way, through every window limit; then one epoch
  // later the way-1 flow is evicted as the older and the way-0 flow on a tie, each with its context
  task automatic run_tracker_edges();
    key_t set_keys [NUM_BANKS][4];
    ctx_t snapshot;
    int set;
    logic [31:0] client;
    logic [31:0] server;
    for (int b = 0; b < NUM_BANKS; b++) begin
      set = free_set(b);
      for (int k = 0; k < 4; k++) begin
        set_keys[b][k] = keys.pick(b, set, 16 + k);
        void'(add_flow(set_keys[b][k], b % 2, 2'd0, 0));
      end
      for (int w = 0; w < WAYS; w++) begin
        client = rng.next() & 32'h3fff_ffff;
        server = rng.next() & 32'h3fff_ffff;
        open_flow(b % 2, set_keys[b][w], client, server);
        window_edges(b % 2, set_keys[b][w], 1'b0, 16'd700);
        window_edges(1 - b % 2, set_keys[b][w], 1'b1, 16'd1500);
      end
    end

    step_epoch();
    for (int b = 0; b < NUM_BANKS; b++) begin
      line_t line;
      line = model_line(set_keys[b][0]);
      send(b % 2, segment(set_keys[b][0], 1'b0, end_of(line.state_a, 1'b0), end_of(line.state_a, 1'b1), 16'd700, F_ACK),
           RES_ACCEPT, TCP_ESTABLISHED, "way 0 touched in the new epoch");
      snapshot = line_ctx(model_line(set_keys[b][1]));
      send(b % 2, segment(set_keys[b][2], 1'b0, 32'd10, 32'd20, 16'd300, F_ACK), RES_MISS, TCP_NONE, "third flow of the set");
      wait_fills(2000);
      expect_eviction(set_keys[b][1], snapshot, "the older way");
      snapshot = line_ctx(model_line(set_keys[b][0]));
      send(b % 2, segment(set_keys[b][3], 1'b0, 32'd10, 32'd20, 16'd300, F_ACK), RES_MISS, TCP_NONE, "fourth flow of the set");
      wait_fills(2000);
      expect_eviction(set_keys[b][0], snapshot, "way 0 on equal ages");
    end
  endtask

  // Two idle lines in one set of each bank, marked by the scanner while both ports hammer a third
  // flow of that bank. Their two entries leave room for two more in the expiry queue, so every AGE
  // is taken, no EXPIRE gets an AGE slot, and the lookups hold every other slot. Both lines must
  // outlive the scanner's next pass over their set, and a hit on each must find it. Only class 1
  // can expire here, so lines left by earlier phases never add entries.
  task automatic run_marked_sets();
    ctc_tb_flow hot;
    ctc_tb_flow idle [WAYS];
    ctc_tb_request hits [WAYS];
    ctc_tb_flow list [$];
    int origin;
    int offset;
    int set;
    int taken;
    longint deadline;

    ring_write(REG_TIMEOUT, 16'hff0f);
    ring_write(REG_SCAN_INTERVAL, 16'h0010);
    for (int b = 0; b < NUM_BANKS; b++) begin
      ring_write(REG_CONTROL, 16'h0000);
      read_steps(origin);
      offset = 24;
      while (set_load[b * SETS + (origin + offset) % SETS] != 0) offset++;
      set = (origin + offset) % SETS;
      list.delete();
      for (int w = 0; w < WAYS; w++) begin
        idle[w] = add_flow(keys.pick(b, set, w), w, 2'd1, 0);
        list.push_back(idle[w]);
      end
      hot = add_flow(keys.pick(b, free_set(b), 0), 0, 2'd0, 0);
      list.push_back(hot);
      install(list, -1);

      // The epoch steps with the scanner off, so the hot line is touched again before any AGE
      streaming[0] = 1;
      fork
        hammer_both(hot);
      join_none
      step_epoch();
      ring_write(REG_CONTROL, 16'h0001);
      deadline = cycle + 2 * SETS * 16 + 4000;
      taken = 0;
      while (taken <= offset + SETS + 2 && cycle < deadline) steps_since(origin, taken);
      if (taken <= offset + SETS + 2) fail($sformatf("bank %0d: scanner reached step %0d, not past its second pass", b, taken));

      foreach (idle[w]) begin
        if (records_of(FT_EXPIRY, idle[w].key) != 0) fail($sformatf("bank %0d: idle line %h expired with two expiry entries queued", b, idle[w].key));
        hits[w] = idle[w].data(rng, 1'b0);
        present(w, hits[w]);
      end
      foreach (hits[w]) wait_seen(hits[w], 2000);
      streaming[0] = 0;
      ring_write(REG_CONTROL, 16'h0000);
      wait_quiet(6000);
      foreach (idle[w]) begin
        if (hits[w].seen && hits[w].result[1] !== 1'b0) begin
          fail($sformatf("bank %0d: marked line %h missed (result %0d) while the bank was saturated", b, idle[w].key, hits[w].result));
        end
        if (records_of(FT_EXPIRY, idle[w].key) != 0) fail($sformatf("bank %0d: hit line %h left an expiry record", b, idle[w].key));
      end
      $display("bank %0d: lines of set %0d hit after %0d scanner steps", b, set, taken);
    end
    flows.delete();
    for (int p = 0; p < 2; p++) begin
      port_flows[p] = new();
      for (int b = 0; b < NUM_BANKS; b++) bank_flows[p][b] = new();
    end
  endtask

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
    ring_expect(REG_REVISION, REVISION_EXPECTED, 16'hffff);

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
    ring_expect_error(RING_WRITE, REG_REVISION);
    ring_expect_error(RING_WRITE, 8'h40);
    ring_expect_error(RING_READ, 8'h0c);
    ring_expect_error(RING_READ, 8'h1b);
    ring_expect_error(RING_READ, 8'h8b);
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

    run_tracker_edges();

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

  // Lookups on random flows of each port, so that every lookup draws its bank afresh
  task automatic random_stream();
    while (streaming[0]) begin
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() < 8) port_queue[p].add(port_flows[p].any(rng).data(rng, 1'b1));
      end
      @(negedge clk);
    end
  endtask

  // Lookups, fills and expiries over a window, with the bank slots they and the scanner took
  longint window_first;
  longint window_last;
  real window_rate;
  real window_busy;
  longint window_slots_used;

  // With start_scanner set, the window opens once the write that sets CONTROL[0] is answered and
  // closes after exactly the cycles given, before the last read of SCAN_STEPS, so that it spans
  // one scanner pass and no more
  task automatic measure(int cycles, bit start_scanner = 0);
    logic [15:0] steps_start;
    logic [15:0] steps_end;
    logic [1:0] status;
    longint start;
    longint finish;
    longint slots_used;
    ring_access(RING_READ, REG_SCAN_STEPS, 16'h0, steps_start, status, start, finish);
    if (start_scanner) begin
      ring_write(REG_CONTROL, 16'h0001);
      @(negedge clk);
    end
    measuring = 1;
    window_lookups = 0;
    window_fills = 0;
    window_expiries = 0;
    window_records = 0;
    foreach (window_bank_slots[b]) window_bank_slots[b] = 0;
    window_first = cycle;
    repeat (cycles) @(negedge clk);
    if (start_scanner) begin
      measuring = 0;
      window_last = cycle;
    end
    ring_access(RING_READ, REG_SCAN_STEPS, 16'h0, steps_end, status, start, finish);
    if (!start_scanner) begin
      measuring = 0;
      window_last = cycle;
    end
    window_rate = real'(window_lookups) / real'(window_last - window_first);
    slots_used = window_lookups + longint'(16'(steps_end - steps_start)) * NUM_BANKS + window_fills + window_expiries;
    window_busy = 100.0 * real'(slots_used) / (real'(NUM_BANKS) * real'(window_last - window_first) / 2.0);
    window_slots_used = slots_used;

    // Every scanner step takes one slot in each bank
    foreach (window_bank_slots[b]) window_bank_slots[b] += longint'(16'(steps_end - steps_start));
    $display("window of %0d cycles from cycle %0d: %0d lookups, %0d scanner steps, %0d fills, %0d expiries, %0d records on ft_out",
             window_last - window_first, window_first, window_lookups, 16'(steps_end - steps_start), window_fills,
             window_expiries, window_records);
  endtask

  // Power virus: both ports at full rate, hits in alternating directions, scanner at its fastest.
  // Each lookup takes a random cached flow of its port, so its bank is a free draw. This window
  // gives the judged figures and the activity for power. Rounds that visit every bank once follow
  // as an extra figure, and the new-flow window comes last.
  task automatic run_workload();
    real start_ns;
    real end_ns;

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
      random_stream();
    join_none
    repeat (300) @(negedge clk);
    start_ns = $realtime;
    measure(4000);
    end_ns = $realtime;
    $display("FIGURE lookups_per_cycle %.3f", window_rate);
    $display("FIGURE slot_busy_pct %.1f", window_busy);
    $display("FIGURE window_start_ns %.0f", start_ns);
    $display("FIGURE window_end_ns %.0f", end_ns);
    for (int b = 0; b < NUM_BANKS; b++) begin
      $display("FIGURE slots_busy_bank%0d %0d", b, window_bank_slots[b]);
      $display("FIGURE slot_busy_pct_bank%0d %.1f", b, 100.0 * real'(window_bank_slots[b]) / (real'(window_last - window_first) / 2.0));
    end
    $display("FIGURE slots_busy_total %0d", window_slots_used);
    $display("FIGURE slots_offered_total %0d", NUM_BANKS * (window_last - window_first) / 2);
    if (window_rate < 1.98) fail($sformatf("%.3f lookups per cycle, below 1.98", window_rate));
    if (window_busy < 50.0) fail($sformatf("%.1f%% of bank slots busy, below 50%%", window_busy));

    // The same flows in shuffled rounds over the banks. The random stream ends at the next
    // falling edge, before the rounds start.
    streaming[0] = 0;
    repeat (2) @(negedge clk);
    streaming[0] = 1;
    fork
      workload_stream();
    join_none
    repeat (300) @(negedge clk);
    measure(4000);
    $display("FIGURE lookups_per_cycle_spread %.3f", window_rate);
    $display("FIGURE slot_busy_pct_spread %.1f", window_busy);
    if (window_rate < 1.98) fail($sformatf("%.3f lookups per cycle with banks in rounds, below 1.98", window_rate));
    drain(20000);
  endtask

  // Keys pending in each bank's miss table, with port p using the keys at p, p + 2 and so on
  key_t held_keys [NUM_BANKS][PENDING_MISSES];

  function automatic ctc_tb_request held_miss(int bank, int port);
    key_t key;
    logic dir;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    key = held_keys[bank][2 * rng.below(PENDING_MISSES / 2) + port];
    dir = 1'(rng.below(2));
    seq = rng.next();
    ack = rng.next();
    window = 16'(rng.next());
    return segment(key, dir, seq, ack, window, F_ACK);
  endfunction

  // Held misses, each on a bank drawn at random, or in shuffled rounds that visit every bank once
  task automatic held_stream(bit rounds);
    int order [NUM_BANKS];
    int swap;
    int pick;
    while (streaming[0]) begin
      while (port_queue[0].size() < 8 || port_queue[1].size() < 8) begin
        if (rounds) begin
          for (int b = 0; b < NUM_BANKS; b++) order[b] = b;
          for (int b = NUM_BANKS - 1; b > 0; b--) begin
            pick = rng.below(b + 1);
            swap = order[b];
            order[b] = order[pick];
            order[pick] = swap;
          end
          for (int b = 0; b < NUM_BANKS; b++) port_queue[b % 2].add(held_miss(order[b], b % 2));
        end else begin
          for (int p = 0; p < 2; p++) port_queue[p].add(held_miss(rng.below(NUM_BANKS), p));
        end
      end
      @(negedge clk);
    end
  endtask

  // Every bank's pending-miss table full of new keys whose fills the engine holds
  task automatic fill_pending_tables();
    ctc_tb_request requests [$];
    ctc_tb_request request;
    int count [NUM_BANKS];
    key_t key;
    int bank;
    engine.hold_all = 1;
    foreach (count[b]) count[b] = 0;
    while (requests.size() < NUM_BANKS * PENDING_MISSES) begin
      key = random_key();
      bank = bank_of(crc16(key));
      if (count[bank] == PENDING_MISSES) continue;
      held_keys[bank][count[bank]] = key;
      request = segment(key, 1'b0, rng.next(), 32'd0, 16'd1000, F_ACK);
      requests.push_back(request);
      present(count[bank] % 2, request);
      count[bank]++;
    end
    foreach (requests[i]) begin
      wait_seen(requests[i], 2000);
      if (requests[i].seen && requests[i].result !== RES_MISS) fail($sformatf("miss %0d to fill the tables got result %0d", i, requests[i].result));
    end
  endtask

  // One pass of the scanner over idle lines, with both ports on held misses
  task automatic sweep_pass(bit rounds);
    fill_pending_tables();
    streaming[0] = 1;
    fork
      held_stream(rounds);
    join_none
    repeat (400) @(negedge clk);
    measure(4096, 1);
    ring_write(REG_CONTROL, 16'h0000);
    streaming[0] = 0;
    engine.hold_all = 0;
    wait_quiet(20000);
  endtask

  // Lookups a cycle below which the sweep fails, the interface's figure for random flows
  localparam real SWEEP_LOOKUPS_MIN = 1.98;

  // Every line of every bank cached and idle at once, the scanner at its fastest, and both ports on
  // held misses that touch no line, each on a bank drawn at random. The pass's AGEs and EXPIREs
  // wait for the lookups' gaps, and lookups must keep two a cycle. A second pass in shuffled rounds
  // over the banks follows as an extra figure.
  task automatic run_sweep();
    int interval;
    watchdog_cycles = 200000;
    power_on(0);
    wait_core_ready();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int w = 0; w < WAYS; w++) void'(add_flow(keys.pick(b, set, w), (set + w) % 2, 2'd0, 0));
      end
    end
    install(flows, -1);
    if (!$value$plusargs("scan_interval=%d", interval)) interval = 16;
    ring_write(REG_TIMEOUT, 16'hfff0);
    ring_write(REG_SCAN_INTERVAL, 16'(interval));
    ring_write(REG_PRESCALE_HI, 16'h0000);
    ring_write(REG_PRESCALE_LO, 16'd199);

    sweep_pass(0);
    $display("FIGURE sweep_lookups_per_cycle %.3f", window_rate);
    $display("FIGURE sweep_slot_busy_pct %.1f", window_busy);
    $display("FIGURE sweep_expiries %0d", window_expiries);
    if (window_rate < SWEEP_LOOKUPS_MIN) fail($sformatf("%.3f lookups per cycle in the sweep, below %.3f", window_rate, SWEEP_LOOKUPS_MIN));

    install(flows, -1);
    sweep_pass(1);
    $display("FIGURE sweep_lookups_per_cycle_rounds %.3f", window_rate);
    $display("FIGURE sweep_slot_busy_pct_rounds %.1f", window_busy);
    $display("FIGURE sweep_expiries_rounds %0d", window_expiries);
    drain(40000);
  endtask

  // A random flow of the port in the bank whose line the model holds as established, or null if
  // there is none. A few random picks come first and a pass over the whole list after them, and
  // either way every established flow of the list is equally likely.
  function automatic ctc_tb_flow established_flow(int port, int bank);
    ctc_tb_flow flow;
    ctc_tb_flow found [$];
    line_t line;
    if (bank_flows[port][bank].size() == 0) return null;
    for (int tries = 0; tries < 32; tries++) begin
      flow = bank_flows[port][bank].any(rng);
      line = model_line(flow.key);
      if (line.valid && state_of(line.state_b) == TCP_ESTABLISHED) return flow;
    end
    foreach (bank_flows[port][bank].items[i]) begin
      line = model_line(bank_flows[port][bank].items[i].key);
      if (line.valid && state_of(line.state_b) == TCP_ESTABLISHED) found.push_back(bank_flows[port][bank].items[i]);
    end
    if (found.size() == 0) return null;
    return found[rng.below(found.size())];
  endfunction

  // Banks drawn again because the port had no established flow in them, lookups per bank, and
  // the share of new flows that the stream offers
  longint newflow_redraws;
  longint newflow_bank_lookups [NUM_BANKS];
  int newflow_percent;

  // Lookups on both ports, each a SYN of a new flow with the chance given, else an ACK on an
  // established flow of the port in a bank drawn at random. Fills replace established lines by SYN
  // lines unevenly over the banks, so the bank is drawn before the flow to keep the draws even.
  task automatic newflow_stream();
    ctc_tb_flow flow;
    int bank;
    int draws;
    while (streaming[0]) begin
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() < 8) begin
          if (rng.chance(newflow_percent)) begin
            flow = add_flow(random_key(), p, 2'd3, 0);
            port_queue[p].add(flow.make(1'b0, F_SYN, 16'(rng.next()), 1));
          end else begin
            flow = null;
            draws = 0;
            while (flow == null && draws < 1000) begin
              bank = rng.below(NUM_BANKS);
              flow = established_flow(p, bank);
              draws++;
            end
            newflow_redraws += draws - 1;
            if (flow == null) begin
              fail($sformatf("no established flow of port %0d in %0d banks drawn", p, draws));
              flow = port_flows[p].any(rng);
            end
            port_queue[p].add(flow.data(rng, 1'b1));
          end
        end
      end
      @(negedge clk);
    end
  endtask

  // Lookups per bank while the window is open. Valid and ready are settled at the falling edge
  // before the rising edge that transfers them.
  task automatic count_newflow_banks();
    while (streaming[0]) begin
      @(negedge clk);
      if (measuring) begin
        for (int p = 0; p < 2; p++) begin
          if (lookup_valid[p] && lookup_ready[p] === 1'b1) newflow_bank_lookups[bank_of_raw(lookup_key[p])]++;
        end
      end
    end
  endtask

  // Every line holds an established flow that never expires, the scanner runs at its fastest, and
  // a share of the lookups start new flows whose fills evict. The stream runs on through three
  // windows, at 5%, 10% and 15% new flows, each measured over 20,000 cycles after 3,000 at its
  // share; +newflow_percent=N measures N alone. 15% lies inside the specification's budget at six
  // banks (Bank slots and throughput). The lines are installed afresh, over whatever flows an
  // earlier window left cached. From here on the bench draws from +newflow_seed (3 by default),
  // so that the windows offer the same load whichever run they end.
  task automatic run_newflow();
    int percents [$];
    int percent;
    int newflow_seed;
    if (!$value$plusargs("newflow_seed=%d", newflow_seed)) newflow_seed = 3;
    rng = new(newflow_seed);
    watchdog_cycles = cycle + 300000;
    if ($value$plusargs("newflow_percent=%d", percent)) percents = '{percent};
    else percents = '{5, 10, 15};
    forget_flows();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int w = 0; w < WAYS; w++) void'(add_flow(keys.pick(b, set, w), (set + w) % 2, 2'd3, 0));
      end
    end
    install(flows, -1);
    ring_write(REG_TIMEOUT, 16'hffff);
    ring_write(REG_SCAN_INTERVAL, 16'h0010);
    ring_write(REG_CONTROL, 16'h0001);

    engine.delay_min = 10;
    engine.delay_max = 40;
    engine.reorder = 1;
    newflow_percent = percents[0];
    streaming[0] = 1;
    fork
      newflow_stream();
      count_newflow_banks();
    join_none
    foreach (percents[i]) begin
      newflow_percent = percents[i];
      newflow_redraws = 0;
      foreach (newflow_bank_lookups[b]) newflow_bank_lookups[b] = 0;
      repeat (3000) @(negedge clk);
      measure(20000);
      $display("FIGURE newflow_lookups_per_cycle_%0dpct %.3f", percents[i], window_rate);
      $display("FIGURE newflow_slot_busy_pct_%0dpct %.1f", percents[i], window_busy);
      for (int b = 0; b < NUM_BANKS; b++) begin
        $display("FIGURE newflow_lookup_share_pct_%0dpct_bank%0d %.2f", percents[i], b,
                 100.0 * real'(newflow_bank_lookups[b]) / real'(window_lookups));
      end
      $display("FIGURE newflow_bank_redraws_%0dpct %0d", percents[i], newflow_redraws);
      if (window_rate < 1.98) fail($sformatf("%.3f lookups per cycle with %0d%% new flows, below 1.98", window_rate, percents[i]));
    end
    streaming[0] = 0;
    drain(20000);
  endtask

  // New flows that end in expiries, the worse case of the specification's slot budget (Bank slots
  // and throughput). In each bank 64 sets drawn at random hold two established flows of class 3,
  // which never expire under TIMEOUT 0xFFF0; class 0 is idle one epoch after its last touch. An
  // epoch is 512 cycles and the scanner runs at its fastest. Each cycle each port offers a lookup:
  // with the chance given a SYN on a new random key in one of the other 192 sets of a bank drawn at
  // random, else an ACK with a random window on an established flow of the port in a bank drawn at
  // random. The engine answers each miss 10 to 40 cycles later with an established flow of class
  // 0, which nothing touches again, so it expires when the scanner next reaches its set unless a
  // later new flow of the set evicts it first. Each window measures 20,000 cycles after 6,000 at
  // its share and fails below 1.98 lookups a cycle: 15% at six banks, and 15% and 24% at seven and
  // eight. +newflow_percent=N measures N alone; the draws come from +newflow_seed (3 by default).
  ctc_tb_flow_list expire_held [2][NUM_BANKS];
  longint expire_bank_offers [NUM_BANKS];
  bit expire_held_set [NUM_BANKS * SETS];

  task automatic newflow_expire_stream();
    ctc_tb_flow flow;
    key_t key;
    logic [15:0] h;
    segment_t seg;
    int bank;
    while (streaming[0]) begin
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() < 8) begin
          bank = rng.below(NUM_BANKS);
          if (measuring) expire_bank_offers[bank]++;
          if (rng.chance(newflow_percent)) begin
            do begin
              key = random_key();
              h = crc16(key);
            end while (bank_of(h) != bank || expire_held_set[bank * SETS + set_of(h)]);
            flow = add_flow(key, p, 2'd0, 0);
            seg = '0;
            seg.key = key;
            seg.seq = rng.next();
            seg.window = 16'(rng.next());
            seg.flags = F_ACK;
            engine.stored[key] = new_flow_ctx(seg, 2'd0);
            port_queue[p].add(flow.make(1'b0, F_SYN, 16'(rng.next()), 1));
          end else begin
            flow = expire_held[p][bank].any(rng);
            port_queue[p].add(flow.data(rng, 1'b1));
          end
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic run_newflow_expire();
    int percents [$];
    int percent;
    int newflow_seed;
    int sets [SETS];
    longint offers;
    ctc_tb_flow flow;
    if (!$value$plusargs("newflow_seed=%d", newflow_seed)) newflow_seed = 3;
    rng = new(newflow_seed);
    watchdog_cycles = cycle + 400000;
    if ($value$plusargs("newflow_percent=%d", percent)) percents = '{percent};
    else if (NUM_BANKS == 6) percents = '{15};
    else percents = '{15, 24};
    forget_flows();
    foreach (expire_held_set[i]) expire_held_set[i] = 0;
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) expire_held[p][b] = new();
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreach (sets[i]) sets[i] = i;
      for (int i = 0; i < 64; i++) begin
        int j;
        int t;
        j = i + rng.below(SETS - i);
        t = sets[i];
        sets[i] = sets[j];
        sets[j] = t;
        expire_held_set[b * SETS + sets[i]] = 1;
        for (int w = 0; w < WAYS; w++) begin
          flow = add_flow(keys.pick(b, sets[i], w), w, 2'd3, 0);
          if (flow.bank != b) fail($sformatf("held flow of bank %0d hashes to bank %0d", b, flow.bank));
          expire_held[w][b].add(flow);
        end
      end
    end
    install(flows, -1);
    ring_write(REG_TIMEOUT, 16'hfff0);
    ring_write(REG_PRESCALE_HI, 16'h0000);
    ring_write(REG_PRESCALE_LO, 16'd511);
    ring_write(REG_SCAN_INTERVAL, 16'h0010);
    ring_write(REG_CONTROL, 16'h0001);

    engine.delay_min = 10;
    engine.delay_max = 40;
    engine.reorder = 1;
    newflow_percent = percents[0];
    streaming[0] = 1;
    fork
      newflow_expire_stream();
    join_none
    foreach (percents[i]) begin
      newflow_percent = percents[i];
      repeat (6000) @(negedge clk);
      foreach (expire_bank_offers[b]) expire_bank_offers[b] = 0;
      measure(20000);
      $display("FIGURE newflow_expire_lookups_per_cycle_%0dpct %.3f", percents[i], window_rate);
      $display("FIGURE newflow_expire_slot_busy_pct_%0dpct %.1f", percents[i], window_busy);
      $display("FIGURE newflow_expire_expiries_%0dpct %0d", percents[i], window_expiries);
      offers = 0;
      foreach (expire_bank_offers[b]) offers += expire_bank_offers[b];
      for (int b = 0; b < NUM_BANKS; b++) begin
        $display("FIGURE newflow_expire_offer_share_pct_%0dpct_bank%0d %.2f", percents[i], b,
                 100.0 * real'(expire_bank_offers[b]) / real'(offers));
      end
      if (window_rate < 1.98) fail($sformatf("%.3f lookups per cycle with %0d%% new flows that end in expiries, below 1.98", window_rate, percents[i]));
    end
    streaming[0] = 0;
    drain(40000);
  endtask

  // Random traffic with new flows, evictions, absent, late, stale and reordered fills
  task automatic run_random();
    ctc_tb_flow flow;
    int bank;
    int steps_start;
    int steps_taken;
    longint scan_from;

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

    // An odd interval lets AGE requests reach the banks in either phase of their slots
    ring_write(REG_SCAN_INTERVAL, 16'd17);
    ring_write(REG_CONTROL, 16'h0001);
    read_steps(steps_start);
    scan_from = cycle;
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
    steps_since(steps_start, steps_taken);
    $display("scanner: %0d steps in %0d cycles at interval 17", steps_taken, cycle - scan_from);
    if (steps_taken < (cycle - scan_from) / 34) fail($sformatf("scanner took only %0d steps in %0d cycles", steps_taken, cycle - scan_from));
    drain(40000);
  endtask

  // Idle lines in two groups of sets of one bank, ahead of the scanner
  task automatic make_idle_sets(int bank, int origin, int offset, int sets, ref ctc_tb_flow lines[$], output int last);
    int set;
    for (int i = 0; i < sets; i++) begin
      while (set_load[bank * SETS + (origin + offset) % SETS] != 0) offset++;
      set = (origin + offset) % SETS;
      for (int w = 0; w < WAYS; w++) lines.push_back(add_flow(keys.pick(bank, set, w), w, 2'd0, 0));
      last = offset;
      offset++;
    end
  endtask

  // One bank with ft_out held and every outbound entry taken. A lookup that misses then waits; when
  // one record leaves, it takes the free entry and the EXPIREs queued behind it keep waiting. Fills
  // that the engine owes the bank from earlier misses then fill its fill queue and stop ft_in, and
  // everything drains once ft_out opens, because the engine takes ft_out whatever ft_in does.
  task automatic run_outbound_cases();
    ctc_tb_flow early_idle [$];
    ctc_tb_flow late_idle [$];
    ctc_tb_flow owed [$];
    ctc_tb_flow misses [$];
    ctc_tb_flow flow;
    ctc_tb_request request;
    ctc_tb_request waiting;
    int bank;
    int origin;
    int early_last;
    int late_last;
    int taken;
    int epoch;
    int blocked;
    int miss_index;
    longint deadline;

    bank = rng.below(NUM_BANKS);
    ring_write(REG_CONTROL, 16'h0000);
    read_steps(origin);
    // Seven idle sets give 14 expiries, one fewer than the bank's outbound queue, the buffer beside
    // it, the east buffer with its spare and the ft_out register hold together. More would wait in
    // the expiry queue, and an AGE refused there gives its slot to an EXPIRE, which then takes the
    // entry that the waiting lookup is owed (DR-13).
    make_idle_sets(bank, origin, 4, 7, early_idle, early_last);
    make_idle_sets(bank, origin, 56, 1, late_idle, late_last);
    install(flows, -1);

    // Misses whose records the engine has taken and whose fills it keeps back
    for (int i = 0; i < FILL_QUEUE_DEPTH + 2; i++) begin
      flow = add_flow(keys.pick(bank, free_set(bank), 0), i % 2, 2'd0, 0);
      owed.push_back(flow);
      engine.held[flow.key] = 1;
      send(i % 2, flow.data(rng, 1'b0), RES_MISS, TCP_NONE, "miss whose fill the engine keeps back");
    end
    epoch = board.epochs.last_value();
    deadline = cycle + 3000;
    while (board.epochs.last_value() < epoch + 3 && cycle < deadline) @(negedge clk);

    // Expiries, then misses, until one miss finds no outbound entry
    ft_out_pattern.always_high();
    ft_out_pattern.forced_low = 1;
    ring_write(REG_CONTROL, 16'h0001);
    taken = 0;
    while (taken <= early_last + 1 && cycle < deadline + 3000) steps_since(origin, taken);
    waiting = null;
    for (int i = 0; i < PENDING_MISSES - owed.size() && waiting == null; i++) begin
      flow = add_flow(keys.pick(bank, free_set(bank), 0), i % 2, 2'd0, 0);
      misses.push_back(flow);
      request = flow.data(rng, 1'b0);
      present(i % 2, request);
      repeat (150) @(negedge clk);
      if (!request.seen) waiting = request;
      else if (request.result !== RES_MISS) fail($sformatf("miss with ft_out held: result %0d", request.result));
    end
    if (waiting == null) begin
      fail("every lookup found an outbound entry with ft_out held");
      waiting = request;
    end

    // The later idle set is marked while the lookup waits; one record leaves, and the lookup goes first
    while (taken <= late_last + 1 && cycle < deadline + 6000) steps_since(origin, taken);
    if (waiting.seen) fail("lookup served while every outbound entry of its bank was taken");
    release_one_record();
    wait_seen(waiting, 300);
    if (waiting.result !== RES_MISS) fail($sformatf("lookup that waited for an outbound entry: result %0d, not 2", waiting.result));

    // The owed fills cannot issue, so ft_in stops while ft_out still holds records
    engine.held.delete();
    blocked = 0;
    repeat (400) begin
      @(negedge clk);
      if (ft_in_valid && ft_in_ready === 1'b0) blocked++;
    end
    if (blocked < 100) fail($sformatf("ft_in held off for only %0d cycles with the bank's fill queue full", blocked));
    ft_out_pattern.forced_low = 0;
    wait_quiet(10000);

    // Record order and counts
    miss_index = record_index(FT_MISS, misses[$].key, 0);
    foreach (late_idle[i]) begin
      if (records_of(FT_EXPIRY, late_idle[i].key) != 1) begin
        fail($sformatf("idle line %h left %0d expiry records", late_idle[i].key, records_of(FT_EXPIRY, late_idle[i].key)));
      end else if (record_index(FT_EXPIRY, late_idle[i].key, 0) < miss_index) begin
        fail("an EXPIRE took the outbound entry that a waiting lookup was owed");
      end
    end
    foreach (early_idle[i]) begin
      if (records_of(FT_EXPIRY, early_idle[i].key) != 1) fail($sformatf("idle line %h left %0d expiry records", early_idle[i].key, records_of(FT_EXPIRY, early_idle[i].key)));
    end
    foreach (misses[i]) owed.push_back(misses[i]);
    foreach (owed[i]) begin
      if (records_of(FT_MISS, owed[i].key) != 1) fail($sformatf("miss %0d of the bank left %0d records", i, records_of(FT_MISS, owed[i].key)));
    end
    $display("outbound entries: %0d misses with ft_out held, the last waited; ft_in held off %0d cycles", misses.size(), blocked);
    flows.delete();
    for (int p = 0; p < 2; p++) begin
      port_flows[p] = new();
      for (int b = 0; b < NUM_BANKS; b++) bank_flows[p][b] = new();
    end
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
    run_outbound_cases();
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

  // Pairs for the credit-starved bank: both directions of one flow, one on each port, every pair
  // taken in one cycle
  ctc_tb_flow pair_flows [$];
  ctc_tb_request pair_first [$];
  ctc_tb_request pair_second [$];
  ctc_tb_request fin_first [$];
  ctc_tb_request fin_second [$];
  longint starved_from;
  int pairs_starved;
  bit pair_feeding;

  task automatic feed_pairs(int starved_pairs);
    ctc_tb_flow flow;
    ctc_tb_request first;
    ctc_tb_request second;
    pairs_starved = 0;
    while (pairs_starved < starved_pairs) begin
      flow = pair_flows[rng.below(pair_flows.size())];
      first = flow.make(1'b0, F_ACK, 16'd502, rng.below(1461));
      second = flow.make(1'b1, F_ACK, 16'd65535, rng.below(1461));
      present_pair(first, second);
      pair_first.push_back(first);
      pair_second.push_back(second);
      if (starved_from > 0) pairs_starved++;
    end

    // Each flow ends with a FIN from both sides in one cycle, whose states show which went first
    foreach (pair_flows[i]) begin
      first = pair_flows[i].make(1'b0, F_FIN | F_ACK, 16'd502, 1);
      second = pair_flows[i].make(1'b1, F_FIN | F_ACK, 16'd65535, 1);
      present_pair(first, second);
      fin_first.push_back(first);
      fin_second.push_back(second);
    end
    pair_feeding = 0;
  endtask

  // FIN from both directions: the first served moves to FIN wait or close wait, the second to last ACK
  function automatic bit fin_pair_ok(ctc_tb_request first, ctc_tb_request second, logic originator, output bit second_first);
    logic [3:0] first_alone;
    logic [3:0] second_alone;
    first_alone = (originator == 1'b0) ? TCP_FIN_WAIT : TCP_CLOSE_WAIT;
    second_alone = (originator == 1'b1) ? TCP_FIN_WAIT : TCP_CLOSE_WAIT;
    second_first = first.state == TCP_LAST_ACK;
    if (first.result != RES_ACCEPT || second.result != RES_ACCEPT) return 0;
    return (first.state == first_alone && second.state == TCP_LAST_ACK) ||
           (first.state == TCP_LAST_ACK && second.state == second_alone);
  endfunction

  // Pending-miss table, late and stale fills after an eviction, resync, and one flow on both ports
  task automatic run_collide();
    ctc_tb_flow flow;
    ctc_tb_flow other;
    ctc_tb_flow crowd [$];
    ctc_tb_flow warm [$];
    ctc_tb_flow pairs [$];
    ctc_tb_flow_list filler [2];
    ctc_tb_request request;
    ctc_tb_request first;
    ctc_tb_request second;
    ctc_tb_request_queue pair_request [2];
    key_t key;
    key_t other0;
    key_t other1;
    ctx_t stale;
    ctx_t snapshot;
    int bank;
    int set;
    int same_cycle;
    int sent_before;
    int low;
    int fill_first;
    int lookup_first;
    int port1_first;
    longint deadline;
    bit second_first;

    watchdog_cycles = 120000;
    power_on(0);
    wait_core_ready();

    // Pending-miss table with ft_out held: eight records, then held misses, each giving its
    // outbound entry back, so hits between them are still served
    bank = 2;
    for (int i = 0; i < 4; i++) warm.push_back(add_flow(keys.pick(bank, 200 + i, 0), 0, 2'd0, 0));
    install(warm, 0);
    for (int i = 0; i < PENDING_MISSES + 6; i++) begin
      flow = add_flow(keys.pick(bank, 10 * i + 1, 0), 0, 2'd0, 0);
      crowd.push_back(flow);
      engine.held[flow.key] = 1;
    end
    ft_out_pattern.forced_low = 1;
    sent_before = sent_kind.size();
    foreach (crowd[i]) begin
      send(0, crowd[i].data(rng, 1'b0), (i < PENDING_MISSES) ? RES_MISS : RES_MISS_HELD, TCP_NONE, "miss against the pending-miss table");
      if (i >= PENDING_MISSES) send(1, warm[i % 4].data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "hit between held misses");
    end
    if (sent_kind.size() != sent_before) fail("a record left ft_out while it was held");
    ft_out_pattern.forced_low = 0;
    engine.held.delete();
    wait_fills(2000);
    foreach (crowd[i]) begin
      if (records_of(FT_MISS, crowd[i].key) != ((i < PENDING_MISSES) ? 1 : 0)) begin
        fail($sformatf("flow %0d of the crowd made %0d miss records", i, records_of(FT_MISS, crowd[i].key)));
      end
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
    if (records_of(FT_MISS, key) != 1) fail($sformatf("two misses of K made %0d miss records", records_of(FT_MISS, key)));
    repeat (4) send(1, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "hit on K");
    snapshot = line_ctx(model_line(key));
    void'(add_flow(other0, 1, 2'd0, 0));
    void'(add_flow(other1, 1, 2'd0, 0));
    send(1, segment(other0, 1'b0, 32'd100, 32'd200, 16'd1000, F_ACK), RES_MISS, TCP_NONE, "first other flow in the set");
    wait_fills(2000);
    send(1, segment(other1, 1'b0, 32'd100, 32'd200, 16'd1000, F_ACK), RES_MISS, TCP_NONE, "second other flow in the set");
    wait_fills(2000);
    if (!engine.stored.exists(key)) fail("K was not evicted when a third flow filled its set");
    expect_eviction(key, snapshot, "K leaves with its hits");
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
    if (records_of(FT_MISS, key) != 2) fail($sformatf("K made %0d miss records, not two", records_of(FT_MISS, key)));
    send(1, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "first segment after the fill seeds its direction");
    send(1, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "first segment of the other direction");
    request = flow.data(rng, 1'b0);
    request.seq = request.seq + 32'h6000_0000;
    send(1, request, RES_INVALID, TCP_ESTABLISHED, "window checks apply again after resync");
    send(1, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "normal segment after resync");

    // Two lookups of one new flow in consecutive slots with ft_out held, from both ports in one
    // cycle and from one port in two: the first sends the record and the second is held
    bank = 1;
    ft_out_pattern.forced_low = 1;
    flow = add_flow(keys.pick(bank, 90, 0), 0, 2'd0, 0);
    other = add_flow(keys.pick(bank, 91, 0), 0, 2'd0, 0);
    engine.held[flow.key] = 1;
    engine.held[other.key] = 1;
    first = flow.make(1'b0, F_ACK, 16'd502, 100);
    second = flow.make(1'b1, F_ACK, 16'd65535, 100);
    present_pair(first, second);
    wait_seen(first, 400);
    wait_seen(second, 400);
    if (first.result !== RES_MISS || second.result !== RES_MISS_HELD) begin
      fail($sformatf("one new flow on both ports: results %0d and %0d, not 2 and 3", first.result, second.result));
    end
    first = other.make(1'b0, F_ACK, 16'd502, 100);
    second = other.make(1'b1, F_ACK, 16'd65535, 100);
    port_queue[0].add(first);
    port_queue[0].add(second);
    wait_seen(first, 400);
    wait_seen(second, 400);
    if (first.accepted + 1 != second.accepted) fail("back-to-back lookups were not taken in consecutive cycles");
    if (first.result !== RES_MISS || second.result !== RES_MISS_HELD) begin
      fail($sformatf("one new flow twice on one port: results %0d and %0d, not 2 and 3", first.result, second.result));
    end
    ft_out_pattern.forced_low = 0;
    engine.held.delete();
    wait_fills(2000);
    if (records_of(FT_MISS, flow.key) != 1 || records_of(FT_MISS, other.key) != 1) fail("back-to-back misses made more than one record");

    // A fill and a lookup of its key at offsets of -8 to 8 cycles, so that some lookup lands in
    // the slot right after the fill and takes the line forwarded from it
    bank = 4;
    fill_first = 0;
    lookup_first = 0;
    for (int offset = -8; offset <= 8; offset++) begin
      flow = add_flow(keys.pick(bank, 128 + offset, 0), 0, 2'd0, 0);
      engine.held[flow.key] = 1;
      send(0, flow.data(rng, 1'b0), RES_MISS, TCP_NONE, "miss ahead of a timed fill");
      repeat (20) @(negedge clk);
      request = flow.data(rng, 1'b0);
      if (offset < 0) begin
        present(0, request);
        repeat (-offset) @(negedge clk);
        engine.held.delete(flow.key);
      end else begin
        engine.held.delete(flow.key);
        repeat (offset) @(negedge clk);
        present(0, request);
      end
      wait_seen(request, 400);
      if (request.result === RES_ACCEPT) fill_first++;
      else if (request.result === RES_MISS_HELD) lookup_first++;
      else fail($sformatf("lookup against a fill in flight got result %0d", request.result));
      wait_fills(500);
      send(0, flow.data(rng, 1'b0), RES_ACCEPT, TCP_ESTABLISHED, "hit after the timed fill");
    end
    $display("timed fills: %0d lookups saw the fill, %0d went first", fill_first, lookup_first);
    if (fill_first == 0 || lookup_first == 0) fail("the timed fills never straddled their lookups");

    // Both directions in one cycle while the bank has credits: port 0 goes first
    warm.delete();
    for (int i = 0; i < 4; i++) warm.push_back(add_flow(keys.pick(bank, 220 + i, 0), 0, 2'd0, 0));
    install(warm, 0);
    foreach (warm[i]) begin
      first = warm[i].make(1'b0, F_FIN | F_ACK, 16'd502, 1);
      second = warm[i].make(1'b1, F_FIN | F_ACK, 16'd65535, 1);
      present_pair(first, second);
      wait_seen(first, 400);
      wait_seen(second, 400);
      if (!fin_pair_ok(first, second, model_line(warm[i].key).state_b[B_ORIG_DIR], second_first) || second_first) begin
        fail($sformatf("FIN pair with credits: states %0d and %0d, port 0 not served first", first.state, second.state));
      end
    end

    // Both directions of one flow in one cycle while the bank is starved of credits. Verdicts are
    // held until both ports refuse, so the bank's credits are spent and both queue heads wait for
    // it. From then on only pairs are offered, each when both ports are ready, and every credit
    // that comes back is claimed by both ports in the same cycle.
    bank = 3;
    for (int i = 0; i < 6; i++) pair_flows.push_back(add_flow(keys.pick(bank, 20 + i, 0), 0, 2'd0, 0));
    install(pair_flows, 0);
    verdict_pattern[0].forced_low = 1;
    verdict_pattern[1].forced_low = 1;
    starved_from = 0;
    pair_feeding = 1;
    fork
      feed_pairs(24);
    join_none
    low = 0;
    deadline = cycle + 4000;
    while (low < 64 && cycle < deadline) begin
      @(negedge clk);
      low = (lookup_ready[0] === 1'b0 && lookup_ready[1] === 1'b0) ? low + 1 : 0;
    end
    if (low < 64) fail("both ports never refused with the bank's verdicts held");
    starved_from = cycle;
    verdict_pattern[0].forced_low = 0;
    verdict_pattern[1].forced_low = 0;
    verdict_pattern[0].random(50, 0, 0, 0);
    verdict_pattern[1].random(50, 0, 0, 0);
    deadline = cycle + 20000;
    while (pair_feeding && cycle < deadline) @(negedge clk);
    foreach (fin_second[i]) begin
      wait_seen(fin_first[i], 2000);
      wait_seen(fin_second[i], 2000);
    end
    verdict_pattern[0].always_high();
    verdict_pattern[1].always_high();
    same_cycle = 0;
    foreach (pair_first[i]) begin
      if (pair_first[i].accepted == pair_second[i].accepted) same_cycle++;
    end
    port1_first = 0;
    foreach (fin_first[i]) begin
      if (fin_first[i].accepted == fin_second[i].accepted) same_cycle++;
      if (!fin_pair_ok(fin_first[i], fin_second[i], model_line(pair_flows[i].key).state_b[B_ORIG_DIR], second_first)) begin
        fail($sformatf("FIN pair of a starved bank: states %0d and %0d", fin_first[i].state, fin_second[i].state));
      end
      if (second_first) port1_first++;
    end
    $display("%0d flow pairs on both ports, %0d in one cycle, %0d of them after the bank was starved; %0d of %0d FIN pairs served port 1 first",
             pair_first.size() + fin_first.size(), same_cycle, pairs_starved + fin_first.size(), port1_first, fin_first.size());
    if (same_cycle != pair_first.size() + fin_first.size()) fail("a pair was not taken in one cycle");

    // Misses and held verdicts while the bank is starved and ft_out is held
    for (int i = 0; i < 6; i++) pairs.push_back(add_flow(keys.pick(bank, 60 + i, 0), 0, 2'd0, 0));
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
    verdict_pattern[0].forced_low = 1;
    verdict_pattern[1].forced_low = 1;
    ft_out_pattern.forced_low = 1;
    for (int i = 0; i < 60; i++) begin
      if (i % 5 == 4) begin
        flow = pairs[rng.below(pairs.size())];
        request = flow.make(1'b0, F_ACK, 16'd502, rng.below(1461));
        pair_request[0].add(request);
        port_queue[0].add(request);
        request = flow.make(1'b1, F_ACK, 16'd65535, rng.below(1461));
        pair_request[1].add(request);
        port_queue[1].add(request);
      end else if (i % 7 == 3) begin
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
    verdict_pattern[0].always_high();
    verdict_pattern[1].always_high();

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

  // Both ports on one flow at full rate
  task automatic hammer_both(ctc_tb_flow flow);
    while (streaming[0]) begin
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() < 4) port_queue[p].add(flow.data(rng, 1'b0));
      end
      @(negedge clk);
    end
  endtask

  // Scanner steps taken since a start value, as SCAN_STEPS wraps
  task automatic steps_since(int start, output int taken);
    int steps;
    read_steps(steps);
    taken = (steps - start) & 16'hffff;
  endtask

  // Sixteen sets of idle lines in each bank, taken one bank at a time. The first set stands a few
  // steps ahead of the rest, so that a lookup of its expired line can reach the bank while ft_out
  // is held and outbound entries are still free. With ft_out held the bank's records and then its
  // expire queue fill up, it refuses AGE, and the scanner must wait inside the bank's sets. With ft_out open and the bank hammered by lookups, its EXPIREs must
  // take the AGE slots so the scanner gets through. Every idle line must expire exactly once.
  // One bank's sets and the scanner's overrun past them take up to 34 steps, so a sweep of the
  // 256 sets holds six banks. Further banks take another pass, installed ahead of where the
  // scanner stopped and made idle by a new epoch step. Each pass checks its expiries before that
  // step, which makes the lines that survived the earlier pass idle again.
  localparam int DENSE_SETS = 16;
  localparam int DENSE_GAP = 36;
  localparam int PROBE_GAP = 9;
  localparam int DENSE_BANKS = (SETS - 8) / DENSE_GAP;

  task automatic run_dense_regions();
    ctc_tb_flow dense [$];
    ctc_tb_flow fresh [$];
    int dense_step [$];
    ctc_tb_flow hot [NUM_BANKS];
    ctc_tb_request stale_hit [$];
    ctc_tb_flow stale_flow [$];
    ctc_tb_request probe;
    ctc_tb_request removed;
    ctc_tb_flow flow;
    int origin;
    int offset;
    int first;
    int taken;
    int previous;
    int stall_at;
    int set;
    int index;
    int pass_last;
    bit probe_sent;
    bit stale_sent;
    longint deadline;

    ring_write(REG_CONTROL, 16'h0000);
    ring_write(REG_TIMEOUT, 16'h0fff);
    for (int pass_first = 0; pass_first < NUM_BANKS; pass_first += DENSE_BANKS) begin
      pass_last = (pass_first + DENSE_BANKS < NUM_BANKS) ? pass_first + DENSE_BANKS - 1 : NUM_BANKS - 1;
      dense.delete();
      dense_step.delete();
      stale_flow.delete();
      stale_hit.delete();
      fresh.delete();
      read_steps(origin);
      for (int b = pass_first; b <= pass_last; b++) begin
        hot[b] = add_flow(keys.pick(b, free_set(b), 0), b % 2, 2'd0, 0);
        fresh.push_back(hot[b]);
        offset = 8 + DENSE_GAP * (b - pass_first);
        for (int i = 0; i < DENSE_SETS; i++) begin
          while (set_load[b * SETS + ((origin + offset) % SETS)] != 0) offset++;
          set = (origin + offset) % SETS;
          for (int w = 0; w < WAYS; w++) begin
            dense.push_back(add_flow(keys.pick(b, set, w), w, 2'd3, 0));
            dense_step.push_back(offset);
            fresh.push_back(dense[$]);
          end
          offset = offset + ((i == 0) ? PROBE_GAP : 1);
        end
      end
      install(fresh, -1);
      step_epoch();

      for (int b = pass_first; b <= pass_last; b++) begin
        first = 2 * DENSE_SETS * (b - pass_first);

        // ft_out held: the scanner must stop inside the bank's sets
        ft_out_pattern.always_high();
        ft_out_pattern.forced_low = 1;
        ring_write(REG_CONTROL, 16'h0001);
        probe_sent = 0;
        stall_at = -1;
        previous = -1;
        deadline = cycle + 8000;
        while (!probe_sent && cycle < deadline) begin
          steps_since(origin, taken);
          if (taken > dense_step[first]) begin
            repeat (30) @(negedge clk);
            probe = dense[first].data(rng, 1'b0);
            present(0, probe);
            probe_sent = 1;
          end
        end
        while (stall_at < 0 && cycle < deadline) begin
          steps_since(origin, taken);
          if (taken == previous) stall_at = taken;
          previous = taken;
          if (taken > dense_step[first + 2 * DENSE_SETS - 1]) break;
          repeat (200) @(negedge clk);
        end
        if (stall_at < 0) begin
          fail($sformatf("scanner reached step %0d, past bank %0d's idle sets, while the bank's AGE had to wait", taken, b));
        end else if (stall_at <= dense_step[first]) begin
          fail($sformatf("scanner stopped at step %0d, before bank %0d's idle sets", stall_at, b));
        end
        if (probe_sent) begin
          wait_seen(probe, 400);
          if (probe.result !== RES_MISS) fail($sformatf("expired line of bank %0d looked up with ft_out held: result %0d, not 2", b, probe.result));
        end else begin
          fail($sformatf("bank %0d's first idle set was never aged", b));
        end

        // ft_out open and the bank hammered: EXPIREs take the AGE slots and the scanner goes on.
        // Both lines of the last set are hit once the scanner has marked them. No AGE after it
        // marks anything, so its EXPIREs stay queued behind the lookups and the hits leave stale
        // entries.
        ft_out_pattern.forced_low = 0;
        streaming[0] = 1;
        fork
          hammer_both(hot[b]);
        join_none
        index = first + 2 * (DENSE_SETS - 1);
        stale_sent = 0;
        deadline = cycle + 16000;
        taken = 0;
        while (taken <= dense_step[first + 2 * DENSE_SETS - 1] + 1 && cycle < deadline) begin
          steps_since(origin, taken);
          if (!stale_sent && taken > dense_step[index]) begin
            for (int w = 0; w < WAYS; w++) begin
              stale_flow.push_back(dense[index + w]);
              stale_hit.push_back(dense[index + w].data(rng, 1'b0));
              present(w, stale_hit[$]);
            end
            stale_sent = 1;
          end
        end
        if (taken <= dense_step[first + 2 * DENSE_SETS - 1] + 1) fail($sformatf("scanner stuck at step %0d with bank %0d hammered", taken, b));
        ring_write(REG_CONTROL, 16'h0000);
        if (stale_sent) begin
          wait_seen(stale_hit[$ - 1], 2000);
          wait_seen(stale_hit[$], 2000);
        end
        streaming[0] = 0;
        wait_quiet(6000);

        // The probe's miss leaves behind the expiry of its line, and the other way misses too
        if (record_index(FT_EXPIRY, dense[first].key, 0) < 0 ||
            record_index(FT_EXPIRY, dense[first].key, 0) > record_index(FT_MISS, dense[first].key, records_of(FT_MISS, dense[first].key) - 1)) begin
          fail($sformatf("bank %0d: miss record of an expired line left ahead of its expiry record", b));
        end
        removed = dense[first + 1].data(rng, 1'b0);
        present(1, removed);
        wait_seen(removed, 400);
        if (removed.result !== RES_MISS) fail($sformatf("bank %0d: expired line looked up, result %0d, not 2", b, removed.result));
        wait_quiet(2000);
      end

      // Every idle line expired exactly once, but a line hit after its mark and before its EXPIRE
      foreach (dense[i]) begin
        index = -1;
        foreach (stale_flow[k]) if (stale_flow[k] == dense[i]) index = k;
        if (index >= 0 && stale_hit[index].result === RES_ACCEPT) begin
          if (records_of(FT_EXPIRY, dense[i].key) != 0) fail($sformatf("line %h expired after a hit cleared its mark", dense[i].key));
        end else if (records_of(FT_EXPIRY, dense[i].key) != 1) begin
          fail($sformatf("idle line %h of bank %0d left %0d expiry records, not one", dense[i].key, dense[i].bank, records_of(FT_EXPIRY, dense[i].key)));
        end
      end
      index = 0;
      foreach (stale_hit[i]) if (stale_hit[i].result === RES_ACCEPT) index++;
      $display("dense sets: %0d idle lines, %0d of %0d late hits came before the EXPIRE", dense.size(), index, stale_hit.size());
    end

    // The rest of the run works on flows of its own
    flows.delete();
    for (int p = 0; p < 2; p++) begin
      port_flows[p] = new();
      for (int b = 0; b < NUM_BANKS; b++) bank_flows[p][b] = new();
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

    watchdog_cycles = 200000;
    power_on(0);
    wait_core_ready();
    run_dense_regions();
    run_marked_sets();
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

  // Wait until the engine has taken one more flush record than given
  task automatic wait_flush_record(int seen, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (engine.flushes_seen <= seen && cycle < deadline) @(negedge clk);
    if (engine.flushes_seen <= seen) fail("no flush record after a core reset");
  endtask

  task automatic wait_discarded(key_t key, int limit);
    longint deadline;
    bit found;
    deadline = cycle + limit;
    found = 0;
    while (!found && cycle < deadline) begin
      @(negedge clk);
      foreach (discarded_keys[i]) if (discarded_keys[i] == key) found = 1;
    end
    if (!found) fail($sformatf("fill of %h, owed from before a reset, was not taken and discarded in the flush wait", key));
  endtask

  // A lookup that waits at port 0 through the flush wait must be taken in the first cycle after the
  // marker that ends it, and not previous
  task automatic expect_first_after_marker(ctc_tb_request request, int markers);
    wait_seen(request, 3000);
    if (marker_cycle.size() <= markers) begin
      fail("lookup taken without a flush marker");
    end else if (request.accepted != marker_cycle[markers] + 1) begin
      fail($sformatf("lookup taken in cycle %0d, the flush marker in %0d", request.accepted, marker_cycle[markers]));
    end
  endtask

  // Fills owed across core resets, a second reset inside the flush wait, and a stale marker that
  // arrives before the flush record has left
  task automatic run_flush_cases();
    ctc_tb_flow early;
    ctc_tb_flow late;
    ctc_tb_request request;
    int seen;
    int markers;
    longint deadline;

    stream_flows[1].copy(port_flows[1]);
    early = add_flow(random_key(), 0, 2'd0, 0);
    late = add_flow(random_key(), 1, 2'd0, 0);
    engine.held[early.key] = 1;
    engine.held[late.key] = 1;
    send(0, early.data(rng, 1'b0), RES_MISS, TCP_NONE, "miss whose fill is held over the resets");
    send(1, late.data(rng, 1'b0), RES_MISS, TCP_NONE, "second miss whose fill is held over the resets");

    // First reset with port 1 busy; the fill of the first key goes out in the flush wait
    streaming[1] = 1;
    fork
      stream(1);
    join_none
    repeat (300) @(negedge clk);
    engine.marker_budget = 0;
    seen = engine.flushes_seen;
    core_reset_pulse(40, 0.37);
    streaming[1] = 0;
    wait_flush_record(seen, 3000);
    engine.held.delete(early.key);
    wait_discarded(early.key, 1000);

    // Second reset inside the first flush wait, then the second key's fill, then both markers
    if (!board.awaiting_flush) fail("flush wait already over before the second reset");
    seen = engine.flushes_seen;
    core_reset_pulse(40, 0.59);
    wait_flush_record(seen, 3000);
    engine.held.delete(late.key);
    wait_discarded(late.key, 1000);
    request = early.data(rng, 1'b0);
    present(0, request);
    repeat (100) @(negedge clk);
    if (request.taken || lookup_ready[0] !== 1'b0) fail("lookup port ready before the flush marker");
    markers = marker_cycle.size();
    engine.marker_budget = 1;
    expect_first_after_marker(request, markers);
    if (request.result !== RES_MISS) fail($sformatf("first lookup after the flush: result %0d, not a miss with a new record", request.result));
    send(1, late.data(rng, 1'b0), RES_MISS, TCP_NONE, "pending entry cleared by the reset");
    wait_fills(2000);
    if (records_of(FT_MISS, early.key) != 2 || records_of(FT_MISS, late.key) != 2) fail("keys missed after the resets without a new record");

    // The second marker is still owed. A third reset follows, and the marker arrives after the
    // sweep while ft_out holds the new flush record: the wait must go on until a later marker.
    seen = engine.flushes_seen;
    core_reset_pulse(40, 0.23);
    ft_out_pattern.always_high();
    ft_out_pattern.forced_low = 1;
    deadline = cycle + 3000;
    while (ft_out_valid !== 1'b1 && cycle < deadline) @(negedge clk);
    if (ft_out_valid !== 1'b1) fail("no flush record waiting on ft_out after the third reset");
    markers = marker_cycle.size();
    request = early.data(rng, 1'b0);
    present(0, request);
    engine.marker_budget = 1;
    deadline = cycle + 1000;
    while (marker_cycle.size() == markers && cycle < deadline) @(negedge clk);
    if (marker_cycle.size() == markers) fail("the owed marker was never taken");
    repeat (200) @(negedge clk);
    if (request.taken || lookup_ready[0] !== 1'b0) fail("a marker taken before the flush record left ended the flush wait");
    ft_out_pattern.forced_low = 0;
    engine.marker_budget = -1;
    wait_flush_record(seen, 1000);
    expect_first_after_marker(request, markers + 1);
    $display("flush markers taken %0d, %0d of them early and discarded", marker_cycle.size(), board.markers_early);
    drain(10000);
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
    ring_expect(REG_REVISION, REVISION_EXPECTED, 16'hffff);

    // Keys whose fills were thrown away must miss again
    foreach (discarded_keys[i]) begin
      foreach (flows[f]) begin
        if (flows[f].key == discarded_keys[i]) present(flows[f].port, flows[f].data(rng, 1'b0));
      end
    end
    repeat (2000) @(negedge clk);
    drain(30000);
    run_flush_cases();
  endtask

  // One ring request to this node, with rst_n falling a given number of clk cycles after the
  // request's data word is taken and held low for 10 cycles
  task automatic request_under_reset(logic [1:0] kind, logic [7:0] address, logic [15:0] data, int delay,
                                     output logic [15:0] answer, output logic [15:0] answer_data, output bit ok);
    longint start;
    longint finish;
    ring_tx_cycle.delete();
    fork
      ring_packet({kind, NODE_ID, 2'b00, address}, data, answer, answer_data, start, finish, ok);
      begin
        @(posedge clk);
        while (ring_tx_cycle.size() < 2) @(posedge clk);
        repeat (delay) @(posedge clk);
        #(period_ns * 0.43);
        rst_n = 1'b0;
        repeat (10) @(posedge clk);
        #(period_ns * 0.61);
        rst_n = 1'b1;
        prescale_low = 16'h423f;
        prescale_high = 16'h000f;
      end
    join
  endtask

  // A core reset swept one clk cycle at a time across a read of REVISION, a write of TIMEOUT and a
  // write of the read-only STATUS. Each answer must be busy, or what the register ring gives
  // without a reset. The sweep starts from an idle core, after the ring reset run or alone.
  task automatic run_ring_core_reset();
    string names [3];
    logic [1:0] kinds [3];
    logic [7:0] addresses [3];
    logic [1:0] status_due [3];
    logic [15:0] answer;
    logic [15:0] answer_data;
    logic [15:0] data;
    logic [15:0] expected;
    logic [15:0] value;
    logic [1:0] status;
    bit ok;
    bit wrong;
    int last_delay;
    int busy;
    int done;
    int bad;
    int bad_total;
    string bad_delays;

    names = '{"read of REVISION", "write of TIMEOUT", "write of STATUS"};
    kinds = '{RING_READ, RING_WRITE, RING_WRITE};
    addresses = '{REG_REVISION, REG_TIMEOUT, REG_STATUS};
    status_due = '{RING_OK, RING_OK, RING_ERROR};
    if (!$value$plusargs("last_delay=%d", last_delay)) last_delay = 60;
    watchdog_cycles = cycle + 400000;
    bad_total = 0;
    for (int op = 0; op < 3; op++) begin
      busy = 0;
      done = 0;
      bad = 0;
      bad_delays = "";
      for (int delay = 0; delay <= last_delay; delay++) begin
        data = (op == 1) ? 16'h3c00 + 16'(delay) : 16'h5a5a;
        expected = (op == 0) ? REVISION_EXPECTED : data;
        request_under_reset(kinds[op], addresses[op], data, delay, answer, answer_data, ok);
        if (!ok) return;
        status = answer[9:8];
        wrong = 0;
        if (answer[15:14] != RING_RESPONSE || answer[13:10] != NODE_ID || answer[7:0] != addresses[op]) begin
          wrong = 1;
        end else if (status == RING_BUSY) begin
          busy++;
        end else if (status != status_due[op] || (status == RING_OK && answer_data !== expected)) begin
          wrong = 1;
        end else begin
          done++;
        end
        if (wrong) begin
          bad++;
          bad_delays = {bad_delays, $sformatf(" %0d", delay)};
          fail($sformatf("%s with rst_n falling %0d cycles after its data word: answer %04h %04h", names[op],
                         delay, answer, answer_data));
        end
        wait_core_ready();

        // The reset came after or instead of the write, so TIMEOUT is back at its reset value
        if (op == 1) begin
          ring_read(REG_TIMEOUT, value);
          if (value !== 16'hffff) fail($sformatf("TIMEOUT reads %04h after a write cut by a core reset %0d cycles after its data word",
                                                 value, delay));
        end
      end
      $display("%s under a core reset at %0d times: %0d busy, %0d answered, %0d wrong%s", names[op], last_delay + 1, busy,
               done, bad, bad == 0 ? "" : {" at", bad_delays});
      $display("FIGURE ring_core_reset_wrong_op%0d %0d", op, bad);
      bad_total += bad;
    end
    $display("FIGURE ring_core_reset_wrong %0d", bad_total);
    ring_expect(REG_REVISION, REVISION_EXPECTED, 16'hffff);
  endtask

  // Ring reset alone in mid-traffic. The ring requests under a core reset follow.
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
    ring_expect(REG_REVISION, REVISION_EXPECTED, 16'hffff);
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
    ring_expect(REG_REVISION, REVISION_EXPECTED, 16'hffff);

    // March C- writes 0 last, in its fifth element, so every word of every macro must hold zero.
    // The macro watchers are bound in by make bench alone, since sign-off's bench may not reach
    // into the design.
    if ($test$plusargs("macro_watch")) begin
      ctc_tb_score_pkg::macro_words_not_zero = 0;
      ctc_tb_score_pkg::macro_check_count = 0;
      ctc_tb_score_pkg::macro_check_round++;
      repeat (4) @(negedge clk);
      if (ctc_tb_score_pkg::macro_check_count != MACROS_PER_BANK * NUM_BANKS) begin
        fail($sformatf("%0d macro watchers answered, not %0d", ctc_tb_score_pkg::macro_check_count, MACROS_PER_BANK * NUM_BANKS));
      end
      $display("macro words not zero after March C-: %0d", ctc_tb_score_pkg::macro_words_not_zero);
      if (ctc_tb_score_pkg::macro_words_not_zero != 0) fail($sformatf("%0d macro words do not hold zero after March C-", ctc_tb_score_pkg::macro_words_not_zero));
    end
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

  // RST rule
  //
  // Each step of the RST cases is named. Its verdict is checked against the outcome written here
  // and, through the scoreboard, against the model, and the run ends with the names of the steps
  // that failed either way.
  string rst_names [$];
  bit rst_failed [string];
  int rst_errors;

  typedef struct {
    logic        dir;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [7:0]  flags;
    logic [15:0] window;
    logic [1:0]  result;
    logic [3:0]  state;
    bit          moves;
  } rst_segment_t;

  // A step and the errors that it gave
  function automatic void rst_note(string name, int errors);
    if (!rst_failed.exists(name)) begin
      rst_names.push_back(name);
      rst_failed[name] = 0;
    end
    if (errors > 0) rst_failed[name] = 1;
    rst_errors += errors;
  endfunction

  // One of two names. Between two string literals the conditional operator gives a packed
  // value as wide as the longer one, which one simulator prints with leading spaces; between
  // strings it gives the string itself.
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic string state_name(logic [3:0] state);
    case (state)
      TCP_NONE: return "none";
      TCP_SYN_SENT: return "syn_sent";
      TCP_SYN_RECV: return "syn_recv";
      TCP_ESTABLISHED: return "established";
      TCP_FIN_WAIT: return "fin_wait";
      TCP_CLOSE_WAIT: return "close_wait";
      TCP_LAST_ACK: return "last_ack";
      TCP_TIME_WAIT: return "time_wait";
      default: return "close";
    endcase
  endfunction

  // The model must hold the edges that the bench counted
  function automatic void rst_agree(ctc_tb_edges flow, string name);
    line_t line;
    int errors_before;
    errors_before = board.errors;
    line = model_line(flow.key);
    if (!line.valid) begin
      fail($sformatf("%s: the model does not hold the flow", name));
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (end_of(line.state_a, 1'(d)) !== flow.end_at(1'(d))) begin
          fail($sformatf("%s: the model holds end[%0d] %08h, the bench counted %08h", name, d,
                         end_of(line.state_a, 1'(d)), flow.end_at(1'(d))));
        end
      end
    end
    rst_note(name, board.errors - errors_before);
  endfunction

  // One lookup, on either port, with the verdict that the rule gives
  task automatic rst_case(string name, key_t key, logic dir, logic [31:0] seq, logic [31:0] ack, logic [7:0] flags,
                          logic [15:0] window, logic [1:0] result, logic [3:0] state);
    int errors_before;
    int port;
    errors_before = board.errors;
    port = rng.below(2);
    send(port, segment(key, dir, seq, ack, window, flags), result, state, name);
    rst_note(name, board.errors - errors_before);
  endtask

  // One segment of a counted flow; moves says whether its edges take the segment
  task automatic rst_step(ctc_tb_edges flow, string name, logic dir, logic [31:0] seq, logic [31:0] ack,
                          logic [7:0] flags, logic [15:0] window, logic [1:0] result, logic [3:0] state, bit moves);
    rst_case(name, flow.key, dir, seq, ack, flags, window, result, state);
    if (moves) flow.take(dir, seq, ack, flags);
    rst_agree(flow, name);
  endtask

  task automatic rst_at(ctc_tb_edges flow, string name, logic dir, logic [31:0] seq, logic [1:0] result,
                        logic [3:0] state, bit moves);
    rst_step(flow, name, dir, seq, 32'h0, F_RST, flow.window[dir], result, state, moves);
  endtask

  // A fresh flow in a set of its own, established and out of resync both ways
  task automatic rst_open(int bank, output ctc_tb_edges flow);
    key_t key;
    logic [31:0] client;
    logic [31:0] server;
    int port;
    key = keys.pick(bank, free_set(bank), 0);
    void'(add_flow(key, 0, 2'd0, 0));
    client = rng.next();
    server = rng.next();
    port = rng.below(2);
    open_flow(port, key, client, server);
    flow = new(key, client, server);
  endtask

  // From established to the given state, every step accepted
  task automatic rst_path(ctc_tb_edges flow, string prefix, logic [3:0] target);
    logic [31:0] client;
    case (target)
      TCP_FIN_WAIT, TCP_LAST_ACK, TCP_TIME_WAIT: begin
        rst_step(flow, {prefix, ": FIN from dir0"}, 1'b0, flow.end_at(0), flow.end_at(1), F_FIN | F_ACK,
                 flow.window[0], RES_ACCEPT, TCP_FIN_WAIT, 1);
        if (target != TCP_FIN_WAIT) begin
          rst_step(flow, {prefix, ": FIN from dir1"}, 1'b1, flow.end_at(1), flow.end_at(0) + 1, F_FIN | F_ACK,
                   flow.window[1], RES_ACCEPT, TCP_LAST_ACK, 1);
        end
        if (target == TCP_TIME_WAIT) begin
          rst_step(flow, {prefix, ": last ACK"}, 1'b0, flow.end_at(0), flow.end_at(1) + 1, F_ACK, flow.window[0],
                   RES_ACCEPT, TCP_TIME_WAIT, 1);
        end
      end
      TCP_CLOSE_WAIT: begin
        rst_step(flow, {prefix, ": FIN from dir1"}, 1'b1, flow.end_at(1), flow.end_at(0), F_FIN | F_ACK,
                 flow.window[1], RES_ACCEPT, TCP_CLOSE_WAIT, 1);
      end
      TCP_CLOSE, TCP_SYN_SENT, TCP_SYN_RECV: begin
        rst_at(flow, {prefix, ": RST at end from dir1"}, 1'b1, flow.end_at(1), RES_ACCEPT, TCP_CLOSE, 1);
        client = flow.end_at(0) + 32'd5000;
        if (target != TCP_CLOSE) begin
          rst_step(flow, {prefix, ": SYN"}, 1'b0, client, 32'h0, F_SYN, flow.window[0], RES_ACCEPT, TCP_SYN_SENT, 1);
        end
        if (target == TCP_SYN_RECV) begin
          rst_step(flow, {prefix, ": SYN-ACK"}, 1'b1, flow.end_at(1) + 32'd7000, client + 1, F_SYN | F_ACK,
                   flow.window[1], RES_ACCEPT, TCP_SYN_RECV, 1);
        end
      end
      default: ;
    endcase
  endtask

  // A FIN with ACK from dir at its end, where it leaves the state as it is. It is invalid in SYN
  // sent, SYN received, time wait and close, although an ACK alone is valid in SYN received and
  // time wait, and it is accepted in last ACK and in the state that the sender's own FIN gave.
  task automatic fin_probe(ctc_tb_edges flow, string prefix, logic dir, logic [3:0] target);
    string name;
    name = $sformatf("%s: FIN-ACK from dir%0d", prefix, dir);
    case (target)
      TCP_SYN_SENT, TCP_SYN_RECV, TCP_TIME_WAIT, TCP_CLOSE: begin
        rst_step(flow, name, dir, flow.end_at(dir), flow.end_at(!dir), F_FIN | F_ACK, flow.window[dir], RES_INVALID,
                 target, 0);
      end
      TCP_LAST_ACK: begin
        rst_step(flow, name, dir, flow.end_at(dir), flow.end_at(!dir), F_FIN | F_ACK, flow.window[dir], RES_ACCEPT,
                 target, 1);
      end
      TCP_FIN_WAIT, TCP_CLOSE_WAIT: begin
        if (dir == (target == TCP_CLOSE_WAIT)) begin
          rst_step(flow, name, dir, flow.end_at(dir), flow.end_at(!dir), F_FIN | F_ACK, flow.window[dir], RES_ACCEPT,
                   target, 1);
        end
      end
      default: ;
    endcase
  endtask

  // One state and sender: a FIN with ACK where it keeps the state, an RST above the window, one
  // that misses end[s] by one (below end[s], or above end[s] + 1 with an ACK and a wider window),
  // each direction's window bottom and the number below it, and last the RST at end[s] or
  // end[s] + 1 that closes. The window probes are RSTs too, and they show that the missed RST
  // moved no edge and no window.
  task automatic rst_visit(int bank, logic [3:0] target, logic dir, bit plus_one);
    ctc_tb_edges flow;
    string prefix;
    prefix = $sformatf("%s dir%0d %s", state_name(target), dir, choose(plus_one, "end+1", "end"));
    rst_open(bank, flow);
    rst_path(flow, prefix, target);
    fin_probe(flow, prefix, dir, target);
    rst_at(flow, {prefix, ": RST above the window"}, dir, flow.end_at(dir) + 32'h6000_0000, RES_INVALID, target, 0);
    if (plus_one) begin
      rst_step(flow, {prefix, ": RST-ACK at end+2"}, dir, flow.end_at(dir) + 2, flow.end_at(!dir) + 3, F_RST | F_ACK,
               16'hffff, RES_ACCEPT, target, 0);
    end else begin
      rst_at(flow, {prefix, ": RST at end-1"}, dir, flow.end_at(dir) - 1, RES_ACCEPT, target, 0);
    end
    for (int e = 0; e < 2; e++) begin
      rst_at(flow, $sformatf("%s: RST below the window of dir%0d", prefix, e), 1'(e), flow.bottom(1'(e)) - 1,
             RES_INVALID, target, 0);
      rst_at(flow, $sformatf("%s: RST at the bottom of the window of dir%0d", prefix, e), 1'(e), flow.bottom(1'(e)),
             RES_ACCEPT, target, 0);
    end
    rst_at(flow, {prefix, choose(plus_one, ": RST at end+1", ": RST at end")}, dir, flow.end_at(dir) + 32'(plus_one),
           RES_ACCEPT, TCP_CLOSE, 1);
  endtask

  // The server's SYN-ACK, its RST at that number plus one, then the client's new SYN
  task automatic rst_after_syn_ack(int bank);
    ctc_tb_edges flow;
    logic [31:0] server;
    rst_open(bank, flow);
    rst_path(flow, "SYN-ACK then RST", TCP_SYN_RECV);
    server = flow.end_at(1);
    rst_at(flow, "SYN-ACK then RST: RST at the SYN-ACK's number + 1", 1'b1, server + 1, RES_ACCEPT, TCP_CLOSE, 1);
    rst_step(flow, "SYN-ACK then RST: new SYN from the client", 1'b0, flow.end_at(0) + 32'd9000, 32'h0, F_SYN,
             flow.window[0], RES_ACCEPT, TCP_SYN_SENT, 1);
  endtask

  // Data from dir, then an RST past it that the peer has not acknowledged. The context stays
  // established, a new SYN is invalid meanwhile, and later segments are judged as before. With
  // challenge set the peer answers with its challenge ACK of that number, and the RST that
  // follows at it closes.
  task automatic rst_behind_data(int bank, logic dir, bit challenge);
    ctc_tb_edges flow;
    string prefix;
    logic [31:0] data_end;
    prefix = $sformatf("%s dir%0d", choose(challenge, "challenge ACK", "RST behind unacknowledged data"), dir);
    rst_open(bank, flow);
    rst_step(flow, {prefix, ": data"}, dir, flow.end_at(dir), flow.end_at(!dir), F_ACK | F_PSH, flow.window[dir],
             RES_ACCEPT, TCP_ESTABLISHED, 1);
    data_end = flow.end_at(dir) + 32'd1460;
    rst_at(flow, {prefix, ": RST after the data"}, dir, data_end, RES_ACCEPT, TCP_ESTABLISHED, 0);
    if (challenge) begin
      rst_step(flow, {prefix, ": challenge ACK"}, !dir, flow.end_at(!dir), data_end, F_ACK, flow.window[!dir],
               RES_ACCEPT, TCP_ESTABLISHED, 1);
      rst_at(flow, {prefix, ": RST that answers it"}, dir, data_end, RES_ACCEPT, TCP_CLOSE, 1);
      return;
    end
    rst_step(flow, {prefix, ": new SYN"}, 1'b0, flow.end_at(0) + 32'd100000, 32'h0, F_SYN, flow.window[0],
             RES_INVALID, TCP_ESTABLISHED, 0);
    rst_step(flow, {prefix, ": more data"}, dir, data_end, flow.end_at(!dir), F_ACK | F_PSH, flow.window[dir],
             RES_ACCEPT, TCP_ESTABLISHED, 1);
    rst_step(flow, {prefix, ": ACK of the data"}, !dir, flow.end_at(!dir), data_end + 32'd1460, F_ACK,
             flow.window[!dir], RES_ACCEPT, TCP_ESTABLISHED, 1);
    rst_step(flow, {prefix, ": data above the window"}, dir, flow.end_at(dir) + 32'h6000_0000, flow.end_at(!dir),
             F_ACK, flow.window[dir], RES_INVALID, TCP_ESTABLISHED, 0);
    rst_at(flow, {prefix, ": RST at end"}, dir, flow.end_at(dir), RES_ACCEPT, TCP_CLOSE, 1);
  endtask

  // A fill sets both resync bits. An RST from a direction still in resync closes wherever it
  // lands. Once dir has left resync its RST must match end[s], even while the peer is still in
  // resync and every number counts as in window. A context that the engine sends in state none
  // closes on any RST.
  task automatic rst_resync(int bank, logic dir);
    key_t key;
    logic [31:0] client;
    logic [31:0] server;
    logic [31:0] own;
    string prefix;
    ctx_t ctx;
    int port;
    for (int variant = 0; variant < 3; variant++) begin
      prefix = (variant == 0) ? $sformatf("resync dir%0d out, dir%0d in", dir, !dir) :
               (variant == 1) ? $sformatf("resync RST from dir%0d in resync", !dir) :
               $sformatf("resync state none, RST from dir%0d", dir);
      key = keys.pick(bank, free_set(bank), 0);
      void'(add_flow(key, 0, 2'd0, 0));
      client = rng.next();
      server = rng.next();
      if (variant == 2) begin
        ctx = new_flow_ctx(make_segment(key, 1'b0, client, 32'h0, 16'd1000, F_ACK), 2'd0);
        ctx[CTX_B_LSB + B_STATE_LSB +: 4] = TCP_NONE;
        engine.stored[key] = ctx;
      end
      port = rng.below(2);
      send(port, segment(key, 1'b0, client, 32'h0, 16'd1000, F_ACK), RES_MISS, TCP_NONE, "new flow misses");
      wait_fills(2000);
      if (variant == 2) begin
        rst_case({prefix, ": RST anywhere"}, key, dir, rng.next(), 32'h0, F_RST, 16'd1000, RES_ACCEPT, TCP_CLOSE);
        continue;
      end

      // dir leaves resync with an ACK, and its end is that segment's number
      own = dir ? server : client;
      rst_case({prefix, ": ACK from dir"}, key, dir, own, dir ? client : server, F_ACK, 16'd1000, RES_ACCEPT,
               TCP_ESTABLISHED);
      if (variant == 1) begin
        rst_case({prefix, ": RST anywhere from the peer"}, key, !dir, rng.next(), 32'h0, F_RST, 16'd1000, RES_ACCEPT,
                 TCP_CLOSE);
      end else begin
        rst_case({prefix, ": RST far above end"}, key, dir, own + 32'h6000_0000, 32'h0, F_RST, 16'd1000, RES_ACCEPT,
                 TCP_ESTABLISHED);
        rst_case({prefix, ": RST at end+1"}, key, dir, own + 1, 32'h0, F_RST, 16'd1000, RES_ACCEPT, TCP_CLOSE);
      end
    end
  endtask

  // Both directions of one flow in one cycle: port 0 goes first, and the second lookup takes the
  // line that the first wrote, forwarded inside the bank
  task automatic rst_pair(ctc_tb_edges flow, string name, rst_segment_t first, rst_segment_t second);
    ctc_tb_request request [2];
    rst_segment_t expected [2];
    int errors_before;
    expected[0] = first;
    expected[1] = second;
    errors_before = board.errors;
    for (int i = 0; i < 2; i++) begin
      request[i] = segment(flow.key, expected[i].dir, expected[i].seq, expected[i].ack, expected[i].window, expected[i].flags);
    end
    present_pair(request[0], request[1]);
    for (int i = 0; i < 2; i++) wait_seen(request[i], 400);
    if (request[0].accepted != request[1].accepted) fail($sformatf("%s: the pair was not taken in one cycle", name));
    for (int i = 0; i < 2; i++) begin
      if (request[i].seen && (request[i].result !== expected[i].result || request[i].state !== expected[i].state)) begin
        fail($sformatf("%s: verdict on port %0d result %0d state %0d, expected result %0d state %0d", name, i,
                       request[i].result, request[i].state, expected[i].result, expected[i].state));
      end
      if (expected[i].moves) flow.take(expected[i].dir, expected[i].seq, expected[i].ack, expected[i].flags);
    end
    rst_note(name, board.errors - errors_before);
    rst_agree(flow, name);
  endtask

  function automatic rst_segment_t rst_segment(logic dir, logic [31:0] seq, logic [31:0] ack, logic [7:0] flags,
                                               logic [15:0] window, logic [1:0] result, logic [3:0] state, bit moves);
    rst_segment_t segment;
    segment.dir = dir;
    segment.seq = seq;
    segment.ack = ack;
    segment.flags = flags;
    segment.window = window;
    segment.result = result;
    segment.state = state;
    segment.moves = moves;
    return segment;
  endfunction

  // Pairs on established flows, each with dir's RST on port 1 or 0:
  //   the peer's challenge ACK, then dir's RST at the number it acknowledged: closes;
  //   the peer's RST-ACK that does not match, with a wider window and an ACK that would move
  //   end[dir], then dir's RST at that ACK: both held;
  //   dir's RST at end, then the peer's ACK: closed, then invalid;
  //   dir's RST that does not match, then the peer's RST at end+1: held, then closed.
  task automatic rst_pairs(int bank, logic dir);
    ctc_tb_edges flow;
    string prefix;
    logic [31:0] data_end;
    logic peer;
    peer = !dir;
    for (int variant = 0; variant < 4; variant++) begin
      prefix = $sformatf("pair dir%0d %s", dir, choose(variant == 0, "challenge ACK then RST",
                         choose(variant == 1, "held RST-ACK then RST", choose(variant == 2, "RST then ACK", "held RST then RST"))));
      rst_open(bank, flow);
      case (variant)
        0: begin
          rst_step(flow, {prefix, ": data"}, dir, flow.end_at(dir), flow.end_at(peer), F_ACK | F_PSH, flow.window[dir],
                   RES_ACCEPT, TCP_ESTABLISHED, 1);
          data_end = flow.end_at(dir) + 32'd1460;
          rst_pair(flow, prefix,
                   rst_segment(peer, flow.end_at(peer), data_end, F_ACK, flow.window[peer], RES_ACCEPT, TCP_ESTABLISHED, 1),
                   rst_segment(dir, data_end, 32'h0, F_RST, flow.window[dir], RES_ACCEPT, TCP_CLOSE, 1));
        end
        1: begin
          rst_pair(flow, prefix,
                   rst_segment(peer, flow.end_at(peer) + 2, flow.end_at(dir) + 5, F_RST | F_ACK, 16'hffff, RES_ACCEPT,
                               TCP_ESTABLISHED, 0),
                   rst_segment(dir, flow.end_at(dir) + 5, 32'h0, F_RST, flow.window[dir], RES_ACCEPT, TCP_ESTABLISHED, 0));
          rst_at(flow, {prefix, ": RST at end"}, dir, flow.end_at(dir), RES_ACCEPT, TCP_CLOSE, 1);
        end
        2: begin
          rst_pair(flow, prefix,
                   rst_segment(dir, flow.end_at(dir), 32'h0, F_RST, flow.window[dir], RES_ACCEPT, TCP_CLOSE, 1),
                   rst_segment(peer, flow.end_at(peer), flow.end_at(dir), F_ACK, flow.window[peer], RES_INVALID, TCP_CLOSE, 0));
        end
        default: begin
          rst_pair(flow, prefix,
                   rst_segment(dir, flow.end_at(dir) + 2, 32'h0, F_RST, flow.window[dir], RES_ACCEPT, TCP_ESTABLISHED, 0),
                   rst_segment(peer, flow.end_at(peer) + 1, 32'h0, F_RST, flow.window[peer], RES_ACCEPT, TCP_CLOSE, 1));
        end
      endcase
    end
  endtask

  // EPOCH, with the scoreboard told of the read
  task automatic read_epoch(output int epoch);
    logic [15:0] value;
    logic [1:0] status;
    longint start;
    longint finish;
    ring_access(RING_READ, REG_EPOCH, 16'h0, value, status, start, finish);
    if (status != RING_OK) fail($sformatf("ring read of EPOCH answered status %0d", status));
    board.epochs.add_read(start, finish, int'(value[3:0]));
    epoch = int'(value[3:0]);
  endtask

  // Waits until the scoreboard has checked a lookup's verdict, which under load can come after
  // the verdict itself
  task automatic wait_scored(int port, ctc_tb_request request, int limit);
    longint deadline;
    int bank;
    bit waiting;
    bank = bank_of_raw(request.raw);
    deadline = cycle + longint'(limit);
    waiting = 1;
    while (waiting && cycle < deadline) begin
      waiting = 0;
      foreach (board.banks[bank].pending[i]) begin
        if (board.banks[bank].pending[i].port == port && board.banks[bank].pending[i].tag == request.tag) waiting = 1;
      end
      if (waiting) @(negedge clk);
    end
    if (waiting) fail($sformatf("lookup with seq %08h not checked by the scoreboard within %0d cycles", request.seq, limit));
  endtask

  // RSTs on two lines of one set whose expiries are queued. Only they can expire (class 3 with a
  // timeout of 0), and both ports hammer a third flow of the bank, so the queued EXPIREs wait
  // behind the lookups as in the marked-set case. The RST at end closes its line and the one
  // that does not match is held. Both are hits, clear the mark and leave no expiry record, and
  // the lines answer again afterwards.
  task automatic rst_in_flight(int bank);
    ctc_tb_edges lines [WAYS];
    ctc_tb_flow hot;
    ctc_tb_flow hot_list [$];
    ctc_tb_request request [WAYS];
    key_t key;
    logic [31:0] client;
    logic [31:0] server;
    int origin;
    int offset;
    int set;
    int taken;
    int errors_before;
    int port;
    int opened;
    int epoch;
    longint deadline;
    string name [WAYS];

    ring_write(REG_CONTROL, 16'h0000);
    ring_write(REG_TIMEOUT, 16'h0fff);
    ring_write(REG_SCAN_INTERVAL, 16'h0010);
    read_steps(origin);
    offset = 12;
    while (set_load[bank * SETS + (origin + offset) % SETS] != 0) offset++;
    set = (origin + offset) % SETS;
    read_epoch(opened);
    for (int w = 0; w < WAYS; w++) begin
      key = keys.pick(bank, set, w);
      void'(add_flow(key, w, 2'd3, 0));
      client = rng.next();
      server = rng.next();
      port = rng.below(2);
      open_flow(port, key, client, server);
      lines[w] = new(key, client, server);
    end
    read_epoch(epoch);
    if (epoch != opened) fail("expiry in flight: the epoch moved while the lines were opened");
    hot = add_flow(keys.pick(bank, free_set(bank), 0), 0, 2'd0, 0);
    hot_list.push_back(hot);
    install(hot_list, -1);

    streaming[0] = 1;
    fork
      hammer_both(hot);
    join_none
    step_epoch();
    ring_write(REG_CONTROL, 16'h0001);
    deadline = cycle + 8000;
    taken = 0;
    while (taken <= offset + 1 && cycle < deadline) steps_since(origin, taken);
    if (taken <= offset + 1) fail($sformatf("scanner reached step %0d, not past the set of the RST lines", taken));

    name[0] = "expiry in flight: RST at end";
    name[1] = "expiry in flight: RST at end+2";
    request[0] = segment(lines[0].key, 1'b0, lines[0].end_at(0), 32'h0, lines[0].window[0], F_RST);
    request[1] = segment(lines[1].key, 1'b1, lines[1].end_at(1) + 2, 32'h0, lines[1].window[1], F_RST);
    read_epoch(epoch);
    for (int w = 0; w < WAYS; w++) begin
      errors_before = board.errors;
      if (epoch == opened) fail($sformatf("%s: the epoch is still %0d, so the line is not idle", name[w], epoch));
      present(w, request[w]);
      wait_seen(request[w], 2000);
      wait_scored(w, request[w], 2000);
      if (request[w].seen && (request[w].result !== RES_ACCEPT || request[w].state !== ((w == 0) ? TCP_CLOSE : TCP_ESTABLISHED))) begin
        fail($sformatf("%s: verdict result %0d state %0d, expected result 0 state %0d", name[w], request[w].result,
                       request[w].state, (w == 0) ? TCP_CLOSE : TCP_ESTABLISHED));
      end
      rst_note(name[w], board.errors - errors_before);
    end
    streaming[0] = 0;
    ring_write(REG_CONTROL, 16'h0000);
    wait_quiet(6000);
    for (int w = 0; w < WAYS; w++) begin
      errors_before = board.errors;
      if (records_of(FT_EXPIRY, lines[w].key) != 0) fail($sformatf("%s: the line expired after the RST hit it", name[w]));
      rst_note(name[w], board.errors - errors_before);
    end
    lines[0].take(1'b0, lines[0].end_at(0), 32'h0, F_RST);
    rst_agree(lines[0], name[0]);
    rst_agree(lines[1], name[1]);
    rst_at(lines[0], "expiry in flight: RST at end again", 1'b0, lines[0].end_at(0), RES_ACCEPT, TCP_CLOSE, 1);
    rst_at(lines[1], "expiry in flight: RST at end after the held one", 1'b1, lines[1].end_at(1), RES_ACCEPT, TCP_CLOSE, 1);

    // Idle again and not hit, the same lines expire on the scanner's next visit, which shows that
    // the first visit marked them
    errors_before = board.errors;
    read_steps(origin);
    step_epoch();
    ring_write(REG_CONTROL, 16'h0001);
    offset = (set - origin) & (SETS - 1);
    deadline = cycle + 16 * SETS + 4000;
    taken = 0;
    while (taken <= offset + 1 && cycle < deadline) steps_since(origin, taken);
    ring_write(REG_CONTROL, 16'h0000);
    wait_quiet(6000);
    for (int w = 0; w < WAYS; w++) begin
      ctx_t ctx;
      if (records_of(FT_EXPIRY, lines[w].key) != 1) begin
        fail($sformatf("expiry in flight: line %0d left %0d expiry records once idle again, not one", w,
                       records_of(FT_EXPIRY, lines[w].key)));
        continue;
      end

      // The record carries the line as the bench counted it: closed, with every end in place
      ctx = sent_ctx[record_index(FT_EXPIRY, lines[w].key, 0)];
      if (state_of(ctx[CTX_B_LSB +: 64]) !== TCP_CLOSE) fail($sformatf("expiry in flight: line %0d expired in state %0d, not close", w, state_of(ctx[CTX_B_LSB +: 64])));
      for (int d = 0; d < 2; d++) begin
        if (end_of(ctx[CTX_A_LSB +: 128], 1'(d)) !== lines[w].end_at(1'(d))) begin
          fail($sformatf("expiry in flight: line %0d expired with end[%0d] %08h, not %08h", w, d,
                         end_of(ctx[CTX_A_LSB +: 128], 1'(d)), lines[w].end_at(1'(d))));
        end
      end
    end
    rst_note("expiry in flight: the lines expire once idle again", board.errors - errors_before);
    ring_write(REG_TIMEOUT, 16'hffff);
  endtask

  // Every RST case, then the list of the steps that failed
  task automatic run_rst_cases();
    logic [3:0] targets [8];
    int errors_start;
    int errors_before;
    int bank;
    int failed;

    errors_start = board.errors;
    rst_errors = 0;
    errors_before = board.errors;
    ring_expect(REG_REVISION, REVISION_EXPECTED, 16'hffff);
    rst_note("REVISION", board.errors - errors_before);

    targets = '{TCP_SYN_SENT, TCP_SYN_RECV, TCP_ESTABLISHED, TCP_FIN_WAIT, TCP_CLOSE_WAIT, TCP_LAST_ACK,
                TCP_TIME_WAIT, TCP_CLOSE};
    bank = rng.below(NUM_BANKS);
    foreach (targets[t]) begin
      for (int dir = 0; dir < 2; dir++) begin
        for (int plus_one = 0; plus_one < 2; plus_one++) begin
          rst_visit(bank, targets[t], 1'(dir), 1'(plus_one));
          bank = (bank + 1) % NUM_BANKS;
        end
      end
    end
    rst_after_syn_ack(bank);
    for (int dir = 0; dir < 2; dir++) begin
      rst_behind_data((bank + 1) % NUM_BANKS, 1'(dir), 0);
      rst_behind_data((bank + 2) % NUM_BANKS, 1'(dir), 1);
      rst_resync((bank + 3) % NUM_BANKS, 1'(dir));
      rst_pairs((bank + 4) % NUM_BANKS, 1'(dir));
    end
    rst_in_flight(bank);
    drain(20000);

    failed = 0;
    foreach (rst_names[i]) begin
      if (rst_failed[rst_names[i]]) begin
        $display("RST CASE FAIL %s", rst_names[i]);
        failed++;
      end
    end
    $display("RST CASES %0d steps, %0d failed, %0d errors outside them", rst_names.size(), failed,
             board.errors - errors_start - rst_errors);
  endtask

  // The RST cases, the new-flow window and the ring requests under a core reset follow the checks
  // of the latency, workload and ring reset runs, or run alone after a power-on. The simulator
  // copies a task's body into every place that calls it, so each part has one caller.
  task automatic start_alone();
    watchdog_cycles = 80000;
    power_on(0);
    wait_core_ready();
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
      "sweep": run_sweep();
      "random": run_random();
      "backpressure": run_backpressure();
      "collide": run_collide();
      "aging": run_aging();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "mbist": run_mbist();
      "rst_exact", "newflow", "newflow_expire", "ring_core_reset": start_alone();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "latency" || test_name == "rst_exact") run_rst_cases();
    if (test_name == "workload" || test_name == "newflow") run_newflow();
    if (test_name == "newflow_expire") run_newflow_expire();
    if (test_name == "ring_reset" || test_name == "ring_core_reset") run_ring_core_reset();
    report();
  end

endmodule
