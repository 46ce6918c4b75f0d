// Read-modify-write pipeline of one bank.
// An operation reads all six macros at its set, stage C1 picks the way and orders the state for the
// request's direction, and stage C2 judges the segment and forms the new lines, the verdict and any
// outbound record. The new lines are written three cycles after the read, so the next slot's
// operation on the same set takes them from the C2 result register instead of the macros.
module ctc_bank_pipe
  import ctc_pkg::*;
#(
  localparam int PAYLOAD_W = 128 + B_RESYNC0 + 2,
  localparam int RECORD_CTX_W = 128 + B_RESYNC1 + 1 + 2
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        read_cycle,

  // Issued operation
  input  logic                        issue_lookup,
  input  logic                        issue_fill,
  input  logic                        issue_age,
  input  logic                        issue_expire,
  input  logic                        issue_forward,
  input  logic [SET_W-1:0]            issue_set,
  input  logic [KEY_W-1:0]            issue_key,
  input  logic [PAYLOAD_W-1:0]        issue_payload,
  input  logic                        issue_absent,
  input  logic                        issue_way,

  // Aging levels
  input  logic [3:0]                  epoch,
  input  logic [15:0]                 timeout,

  // Macro ports
  output logic [SET_W-1:0]            mem_addr,
  output logic [WAYS-1:0]             key_ce,
  output logic [WAYS-1:0]             key_we,
  output logic [WAYS-1:0][127:0]      key_wdata,
  input  logic [WAYS-1:0][127:0]      key_rdata,
  output logic [WAYS-1:0]             state_ce,
  output logic [WAYS-1:0]             state_we,
  output logic [127:0]                state_a_wdata,
  output logic [63:0]                 state_b_wdata,
  input  logic [WAYS-1:0][127:0]      state_a_rdata,
  input  logic [WAYS-1:0][63:0]       state_b_rdata,

  // Pending-miss table
  input  logic                        pending,
  input  logic                        pending_full,
  output logic                        pending_insert,
  output logic                        pending_clear,
  output logic [KEY_W-1:0]            pending_key,

  // Verdict
  output logic                        verdict_push,
  output logic                        verdict_port,
  output logic [TAG_W-1:0]            verdict_tag,
  output logic [1:0]                  verdict_result,
  output logic [3:0]                  verdict_state,
  output logic                        verdict_dir,

  // Outbound record
  output logic                        record_push,
  output logic                        record_release,
  output logic [1:0]                  record_type,
  output logic [KEY_W-1:0]            record_key,
  output logic [RECORD_CTX_W-1:0]     record_ctx,

  // Expire requests
  output logic [WAYS-1:0]             expire_push,
  output logic [SET_W-1:0]            expire_set,
  output logic                        age_finish
);

  // A lookup's payload is its request in the miss-record layout, with the tag and port above. A fill's
  // payload is state A, state B up to the originator bit, and the timeout class.
  localparam int REQUEST_TAG_LSB = MISS_DIR + 1;
  localparam int REQUEST_PORT = REQUEST_TAG_LSB + TAG_W;
  localparam int FILL_B_LSB = 128;
  localparam int FILL_TCLASS_LSB = FILL_B_LSB + B_RESYNC0;

  // State B bits above the resync bits are zero in every line we write, so they are not kept.
  localparam int B_USED_W = B_RESYNC1 + 1;
  localparam int SCALED_W = WIN_W + SCALE_DEFAULT;

  // Scaled window, with an unknown scale counted as the default
  function automatic logic [SCALED_W-1:0] scaled(input logic [WIN_W-1:0] window,
                                              input logic [3:0] scale);
    logic [3:0] shift;
    shift = (scale == 4'(SCALE_UNKNOWN)) ? 4'(SCALE_DEFAULT) : scale;
    return SCALED_W'(window) << shift;
  endfunction

  // C2 result register, forwarded into C1
  logic [SET_W-1:0]       result_set;
  logic [WAYS-1:0][127:0] result_key_line;
  logic [127:0]           result_state_a;
  logic [B_USED_W-1:0]    result_state_b;
  logic                   result_way;
  logic [WAYS-1:0]        result_key_write;
  logic                   result_state_write;

  // Stage C1: current lines
  logic [WAYS-1:0][127:0]        key_line;
  logic [WAYS-1:0][127:0]        state_a_current;
  logic [WAYS-1:0][B_USED_W-1:0] state_b_current;
  logic [WAYS-1:0]               line_valid;
  logic [WAYS-1:0]               key_hit;
  logic [WAYS-1:0][3:0]          age_gap;

  // The key is compared with the macro's line and the forwarded line side by side, which keeps the
  // forwarding mux off the compare, the longest path from the macros.
  for (genvar w = 0; w < WAYS; w++) begin : g_current
    logic forward_state;
    logic read_hit;
    logic forward_hit;

    assign forward_state = issue_forward & (result_way == 1'(w));
    assign key_line[w] = issue_forward ? result_key_line[w] : key_rdata[w];
    assign state_a_current[w] = forward_state ? result_state_a : state_a_rdata[w];
    assign state_b_current[w] = forward_state ? result_state_b : state_b_rdata[w][B_USED_W-1:0];

    assign line_valid[w] = key_line[w][LINE_VALID];
    assign read_hit = key_rdata[w][LINE_VALID] & (key_rdata[w][KEY_W-1:0] == issue_key);
    assign forward_hit = result_key_line[w][LINE_VALID] & (result_key_line[w][KEY_W-1:0] == issue_key);
    assign key_hit[w] = issue_forward ? forward_hit : read_hit;
    assign age_gap[w] = epoch - key_line[w][LINE_AGE_LSB +: 4];
  end

  // Stage C1: way choice
  logic lookup_way;
  logic fill_way;
  logic way;

  assign lookup_way = key_hit[1] & !key_hit[0];
  assign fill_way = key_hit[0]        ? 1'b0
                  : key_hit[1]        ? 1'b1
                  : !line_valid[0]    ? 1'b0
                  : !line_valid[1]    ? 1'b1
                  : age_gap[1] > age_gap[0];
  assign way = issue_fill   ? fill_way
             : issue_expire ? issue_way
             : lookup_way;

  // Stage C1: each way's state ordered for the sender and scaled
  // Both ways are ordered and scaled while the keys are compared, so the way choice, the latest
  // signal of the stage, only drives the last mux before the C1 register.
  logic direction;

  assign direction = issue_lookup & issue_payload[MISS_DIR];

  logic [WAYS-1:0][SEQ_W-1:0]    way_end_s;
  logic [WAYS-1:0][SEQ_W-1:0]    way_maxend_s;
  logic [WAYS-1:0][SEQ_W-1:0]    way_end_r;
  logic [WAYS-1:0][SEQ_W-1:0]    way_maxend_r;
  logic [WAYS-1:0][WIN_W-1:0]    way_maxwin_s;
  logic [WAYS-1:0][WIN_W-1:0]    way_maxwin_r;
  logic [WAYS-1:0][3:0]          way_scale_s;
  logic [WAYS-1:0][3:0]          way_scale_r;
  logic [WAYS-1:0][3:0]          way_state;
  logic [WAYS-1:0]               way_originator;
  logic [WAYS-1:0]               way_resync_s;
  logic [WAYS-1:0]               way_resync_r;
  logic [WAYS-1:0][SCALED_W-1:0] way_ws;
  logic [WAYS-1:0][SCALED_W-1:0] way_mwr;
  logic [WAYS-1:0][SCALED_W-1:0] way_mws;

  for (genvar w = 0; w < WAYS; w++) begin : g_order
    logic [127:0]        a;
    logic [B_USED_W-1:0] b;

    assign a = state_a_current[w];
    assign b = state_b_current[w];
    assign way_end_s[w] = direction ? a[A_END1_LSB +: SEQ_W] : a[A_END0_LSB +: SEQ_W];
    assign way_maxend_s[w] = direction ? a[A_MAXEND1_LSB +: SEQ_W] : a[A_MAXEND0_LSB +: SEQ_W];
    assign way_end_r[w] = direction ? a[A_END0_LSB +: SEQ_W] : a[A_END1_LSB +: SEQ_W];
    assign way_maxend_r[w] = direction ? a[A_MAXEND0_LSB +: SEQ_W] : a[A_MAXEND1_LSB +: SEQ_W];
    assign way_maxwin_s[w] = direction ? b[B_MAXWIN1_LSB +: WIN_W] : b[B_MAXWIN0_LSB +: WIN_W];
    assign way_maxwin_r[w] = direction ? b[B_MAXWIN0_LSB +: WIN_W] : b[B_MAXWIN1_LSB +: WIN_W];
    assign way_scale_s[w] = direction ? b[B_SCALE1_LSB +: 4] : b[B_SCALE0_LSB +: 4];
    assign way_scale_r[w] = direction ? b[B_SCALE0_LSB +: 4] : b[B_SCALE1_LSB +: 4];
    assign way_state[w] = b[B_STATE_LSB +: 4];
    assign way_originator[w] = b[B_ORIG_DIR];
    assign way_resync_s[w] = direction ? b[B_RESYNC1] : b[B_RESYNC0];
    assign way_resync_r[w] = direction ? b[B_RESYNC0] : b[B_RESYNC1];
    assign way_ws[w] = scaled(issue_payload[MISS_WIN_LSB +: WIN_W], way_scale_s[w]);
    assign way_mwr[w] = scaled(way_maxwin_r[w], way_scale_r[w]);
    assign way_mws[w] = scaled(way_maxwin_s[w], way_scale_s[w]);
  end

  // C1 register
  logic                   c1_lookup;
  logic                   c1_fill;
  logic                   c1_age;
  logic                   c1_expire;
  logic [SET_W-1:0]       c1_set;
  logic [KEY_W-1:0]       c1_key;
  logic [PAYLOAD_W-1:0]   c1_payload;
  logic                   c1_absent;
  logic                   c1_hit;
  logic                   c1_way;
  logic                   c1_direction;
  logic [WAYS-1:0][127:0] c1_key_line;
  logic [SEQ_W-1:0]       c1_end_s;
  logic [SEQ_W-1:0]       c1_maxend_s;
  logic [SEQ_W-1:0]       c1_end_r;
  logic [SEQ_W-1:0]       c1_maxend_r;
  logic [WIN_W-1:0]       c1_maxwin_s;
  logic [WIN_W-1:0]       c1_maxwin_r;
  logic [3:0]             c1_scale_s;
  logic [3:0]             c1_scale_r;
  logic [3:0]             c1_state;
  logic                   c1_originator;
  logic                   c1_resync_s;
  logic                   c1_resync_r;
  logic [SCALED_W-1:0]    c1_ws;
  logic [SCALED_W-1:0]    c1_mwr;
  logic [SCALED_W-1:0]    c1_mws;

  // The operation bits are high for the C2 cycle alone, so that every push below acts once.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c1_lookup <= 1'b0;
      c1_fill <= 1'b0;
      c1_age <= 1'b0;
      c1_expire <= 1'b0;
    end else begin
      c1_lookup <= !read_cycle & issue_lookup;
      c1_fill <= !read_cycle & issue_fill;
      c1_age <= !read_cycle & issue_age;
      c1_expire <= !read_cycle & issue_expire;
    end
  end

  // Data registers hold through empty slots, so an idle bank does not toggle them.
  logic issue_any;

  assign issue_any = issue_lookup | issue_fill | issue_age | issue_expire;

  always_ff @(posedge clk) begin
    if (!read_cycle & issue_any) begin
      c1_set <= issue_set;
      c1_key <= issue_key;
      c1_payload <= issue_payload;
      c1_absent <= issue_absent;
      c1_hit <= |key_hit;
      c1_way <= way;
      c1_direction <= direction;
      c1_key_line <= key_line;
      c1_end_s <= way_end_s[way];
      c1_maxend_s <= way_maxend_s[way];
      c1_end_r <= way_end_r[way];
      c1_maxend_r <= way_maxend_r[way];
      c1_maxwin_s <= way_maxwin_s[way];
      c1_maxwin_r <= way_maxwin_r[way];
      c1_scale_s <= way_scale_s[way];
      c1_scale_r <= way_scale_r[way];
      c1_state <= way_state[way];
      c1_originator <= way_originator[way];
      c1_resync_s <= way_resync_s[way];
      c1_resync_r <= way_resync_r[way];
      c1_ws <= way_ws[way];
      c1_mwr <= way_mwr[way];
      c1_mws <= way_mws[way];
    end
  end

  // Stage C2: TCP tracker
  logic [SEQ_W-1:0] seq;
  logic [SEQ_W-1:0] ack;
  logic [WIN_W-1:0] window;

  assign seq = c1_payload[MISS_SEQ_LSB +: SEQ_W];
  assign ack = c1_payload[MISS_ACK_LSB +: SEQ_W];
  assign window = c1_payload[MISS_WIN_LSB +: WIN_W];

  logic             accept;
  logic             hold;
  logic [3:0]       state_next;
  logic             take_seq;
  logic             take_window;
  logic             take_ack;
  logic             take_ack_end;
  logic [SEQ_W-1:0] ack_end;

  ctc_tcp_track u_track (
    .flags           (c1_payload[MISS_FLAGS_LSB +: FLAGS_W]),
    .seq             (seq),
    .ack             (ack),
    .window          (window),
    .end_s           (c1_end_s),
    .maxend_s        (c1_maxend_s),
    .end_r           (c1_end_r),
    .maxend_r        (c1_maxend_r),
    .maxwin_s        (c1_maxwin_s),
    .state           (c1_state),
    .from_originator (c1_direction == c1_originator),
    .resync_s        (c1_resync_s),
    .resync_r        (c1_resync_r),
    .ws              (SEQ_W'(c1_ws)),
    .mwr             (SEQ_W'(c1_mwr)),
    .mws             (SEQ_W'(c1_mws)),
    .accept          (accept),
    .hold            (hold),
    .state_next      (state_next),
    .take_seq        (take_seq),
    .take_window     (take_window),
    .take_ack        (take_ack),
    .take_ack_end    (take_ack_end),
    .ack_end         (ack_end)
  );

  // Stage C2: what the operation does
  logic         lookup_hit;
  logic         commit;
  logic         update;
  logic         miss_record;
  logic         fill_install;
  logic [127:0] selected_line;
  logic         selected_valid;
  logic         evict;
  logic         expire_hit;

  assign lookup_hit = c1_lookup & c1_hit;

  // A held RST is accepted, but it writes no state line and its verdict carries the old state.
  assign commit = accept & !hold;
  assign update = lookup_hit & commit;

  assign miss_record = c1_lookup & !c1_hit & !pending & !pending_full;
  assign fill_install = c1_fill & pending & !c1_absent;
  assign selected_line = c1_way ? c1_key_line[1] : c1_key_line[0];
  assign selected_valid = selected_line[LINE_VALID];
  assign evict = fill_install & selected_valid;
  assign expire_hit = c1_expire & selected_valid & selected_line[LINE_EXPIRING];

  // Stage C2: key lines
  logic [WAYS-1:0][127:0] key_line_next;
  logic [WAYS-1:0]        key_write;
  logic [WAYS-1:0]        age_mark;

  for (genvar w = 0; w < WAYS; w++) begin : g_key_line
    logic [127:0] line;
    logic         here;
    logic         fill_here;
    logic         touch_here;
    logic         expire_here;
    logic         valid;
    logic         expiring;
    logic [1:0]   tclass;
    logic [3:0]   age;
    logic [3:0]   limit;

    assign line = c1_key_line[w];
    assign here = c1_way == 1'(w);
    assign fill_here = fill_install & here;
    assign touch_here = lookup_hit & here;
    assign expire_here = expire_hit & here;
    assign valid = line[LINE_VALID];
    assign expiring = line[LINE_EXPIRING];
    assign tclass = line[LINE_TCLASS_LSB +: 2];
    assign age = line[LINE_AGE_LSB +: 4];
    assign limit = timeout[4 * tclass +: 4];
    assign age_mark[w] = c1_age & valid & !expiring & (4'(epoch - age) > limit);

    assign key_line_next[w][KEY_W-1:0] = fill_here ? c1_key : line[KEY_W-1:0];
    assign key_line_next[w][LINE_VALID] = fill_here | touch_here | (valid & !expire_here);
    assign key_line_next[w][LINE_EXPIRING] = age_mark[w]
                                           | (expiring & !(fill_here | touch_here | expire_here));
    assign key_line_next[w][LINE_TCLASS_LSB +: 2] = fill_here ? c1_payload[FILL_TCLASS_LSB +: 2] : tclass;
    assign key_line_next[w][LINE_AGE_LSB +: 4] = (fill_here | touch_here) ? epoch : age;
    assign key_write[w] = fill_here | touch_here | expire_here | age_mark[w];
  end

  // Stage C2: state lines
  // The lines before the segment are put back in memory order first. The late selects from the
  // tracker then pick, per field, between that and the request value with one mux.
  logic [SEQ_W-1:0]    end0_old;
  logic [SEQ_W-1:0]    maxend0_old;
  logic [SEQ_W-1:0]    end1_old;
  logic [SEQ_W-1:0]    maxend1_old;
  logic [WIN_W-1:0]    maxwin0_old;
  logic [3:0]          scale0;
  logic [WIN_W-1:0]    maxwin1_old;
  logic [3:0]          scale1;
  logic                resync0_old;
  logic                resync1_old;
  logic [127:0]        state_a_old;
  logic [B_USED_W-1:0] state_b_old;

  assign end0_old = c1_direction ? c1_end_r : c1_end_s;
  assign maxend0_old = c1_direction ? c1_maxend_r : c1_maxend_s;
  assign end1_old = c1_direction ? c1_end_s : c1_end_r;
  assign maxend1_old = c1_direction ? c1_maxend_s : c1_maxend_r;
  assign maxwin0_old = c1_direction ? c1_maxwin_r : c1_maxwin_s;
  assign scale0 = c1_direction ? c1_scale_r : c1_scale_s;
  assign maxwin1_old = c1_direction ? c1_maxwin_s : c1_maxwin_r;
  assign scale1 = c1_direction ? c1_scale_s : c1_scale_r;
  assign resync0_old = c1_direction ? c1_resync_r : c1_resync_s;
  assign resync1_old = c1_direction ? c1_resync_s : c1_resync_r;

  always_comb begin
    state_a_old[A_END0_LSB +: SEQ_W] = end0_old;
    state_a_old[A_MAXEND0_LSB +: SEQ_W] = maxend0_old;
    state_a_old[A_END1_LSB +: SEQ_W] = end1_old;
    state_a_old[A_MAXEND1_LSB +: SEQ_W] = maxend1_old;
    state_b_old[B_MAXWIN0_LSB +: WIN_W] = maxwin0_old;
    state_b_old[B_SCALE0_LSB +: 4] = scale0;
    state_b_old[B_MAXWIN1_LSB +: WIN_W] = maxwin1_old;
    state_b_old[B_SCALE1_LSB +: 4] = scale1;
    state_b_old[B_STATE_LSB +: 4] = c1_state;
    state_b_old[B_ORIG_DIR] = c1_originator;
    state_b_old[B_RESYNC0] = resync0_old;
    state_b_old[B_RESYNC1] = resync1_old;
  end

  // A fill always arrives with both resync bits set, whatever the engine sent.
  logic [127:0]        state_a_fill;
  logic [B_USED_W-1:0] state_b_fill;
  logic [127:0]        state_a_base;
  logic [B_USED_W-1:0] state_b_base;

  assign state_a_fill = c1_payload[127:0];
  assign state_b_fill = {1'b1, 1'b1, c1_payload[FILL_B_LSB +: B_RESYNC0]};
  assign state_a_base = fill_install ? state_a_fill : state_a_old;
  assign state_b_base = fill_install ? state_b_fill : state_b_old;

  logic take_seq_here;
  logic take_window_here;
  logic take_ack_here;
  logic take_ack_end_here;
  logic take_end0;
  logic take_end1;
  logic take_maxend0;
  logic take_maxend1;
  logic take_maxwin0;
  logic take_maxwin1;

  assign take_seq_here = update & take_seq;
  assign take_window_here = update & take_window;
  assign take_ack_here = update & take_ack;
  assign take_ack_end_here = update & take_ack_end;
  assign take_end0 = c1_direction ? take_ack_here : take_seq_here;
  assign take_end1 = c1_direction ? take_seq_here : take_ack_here;
  assign take_maxend0 = c1_direction & take_ack_end_here;
  assign take_maxend1 = !c1_direction & take_ack_end_here;
  assign take_maxwin0 = !c1_direction & take_window_here;
  assign take_maxwin1 = c1_direction & take_window_here;

  logic [127:0]        state_a_next;
  logic [B_USED_W-1:0] state_b_next;
  logic                state_write;

  logic [SEQ_W-1:0] end0_new;
  logic [SEQ_W-1:0] end1_new;

  // A direction leaves resync only with an ACK, since only then has it reported the peer's edge.
  logic resync_done;

  assign resync_done = update & c1_payload[MISS_FLAGS_LSB + FLAG_ACK];

  assign end0_new = c1_direction ? ack : seq;
  assign end1_new = c1_direction ? seq : ack;

  always_comb begin
    state_a_next = state_a_base;
    state_a_next[A_END0_LSB +: SEQ_W] = take_end0 ? end0_new : state_a_base[A_END0_LSB +: SEQ_W];
    state_a_next[A_MAXEND0_LSB +: SEQ_W] = take_maxend0 ? ack_end : state_a_base[A_MAXEND0_LSB +: SEQ_W];
    state_a_next[A_END1_LSB +: SEQ_W] = take_end1 ? end1_new : state_a_base[A_END1_LSB +: SEQ_W];
    state_a_next[A_MAXEND1_LSB +: SEQ_W] = take_maxend1 ? ack_end : state_a_base[A_MAXEND1_LSB +: SEQ_W];
    state_b_next = state_b_base;
    state_b_next[B_MAXWIN0_LSB +: WIN_W] = take_maxwin0 ? window : state_b_base[B_MAXWIN0_LSB +: WIN_W];
    state_b_next[B_MAXWIN1_LSB +: WIN_W] = take_maxwin1 ? window : state_b_base[B_MAXWIN1_LSB +: WIN_W];
    state_b_next[B_STATE_LSB +: 4] = update ? state_next : state_b_base[B_STATE_LSB +: 4];
    state_b_next[B_RESYNC0] = state_b_base[B_RESYNC0] & !(resync_done & !c1_direction);
    state_b_next[B_RESYNC1] = state_b_base[B_RESYNC1] & !(resync_done & c1_direction);
  end

  assign state_write = update | fill_install;

  // C2 result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_key_write <= '0;
      result_state_write <= 1'b0;
    end else begin
      result_key_write <= key_write;
      result_state_write <= state_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle & (c1_lookup | c1_fill | c1_age | c1_expire)) begin
      result_set <= c1_set;
      result_key_line <= key_line_next;
      result_state_a <= state_a_next;
      result_state_b <= state_b_next;
      result_way <= c1_way;
    end
  end

  // Macro ports: reads close the read cycle, writes close the other
  logic mem_read;

  assign mem_addr = read_cycle ? issue_set : result_set;
  assign mem_read = read_cycle & issue_any;

  for (genvar w = 0; w < WAYS; w++) begin : g_port
    logic state_here;

    assign state_here = result_state_write & (result_way == 1'(w));
    assign key_ce[w] = mem_read | result_key_write[w];
    assign key_we[w] = result_key_write[w];
    assign state_ce[w] = mem_read | state_here;
    assign state_we[w] = state_here;
  end

  assign key_wdata = result_key_line;
  assign state_a_wdata = result_state_a;
  assign state_b_wdata = {(64 - B_USED_W)'(0), result_state_b};

  // Pending-miss table
  assign pending_insert = miss_record;
  assign pending_clear = c1_fill & pending;
  assign pending_key = c1_key;

  // Verdict
  assign verdict_push = c1_lookup;
  assign verdict_port = c1_payload[REQUEST_PORT];
  assign verdict_tag = c1_payload[REQUEST_TAG_LSB +: TAG_W];
  assign verdict_dir = c1_direction;
  assign verdict_result = c1_hit ? (accept ? RES_ACCEPT : RES_INVALID)
                                 : (miss_record ? RES_MISS : RES_MISS_HELD);
  assign verdict_state = c1_hit ? (commit ? state_next : c1_state) : TCP_NONE;

  // Outbound record
  logic [RECORD_CTX_W-1:0] miss_ctx;
  logic [RECORD_CTX_W-1:0] line_ctx;

  assign miss_ctx = RECORD_CTX_W'(c1_payload[MISS_DIR:0]);
  assign line_ctx = {selected_line[LINE_TCLASS_LSB +: 2], state_b_old, state_a_old};

  assign record_push = miss_record | evict | expire_hit;
  assign record_release = (c1_lookup | c1_fill | c1_expire) & !record_push;
  assign record_type = c1_lookup ? FT_MISS : (c1_fill ? FT_EVICTION : FT_EXPIRY);
  assign record_key = c1_lookup ? c1_key : selected_line[KEY_W-1:0];
  assign record_ctx = c1_lookup ? miss_ctx : line_ctx;

  // Expire requests
  assign expire_push = age_mark;
  assign expire_set = c1_set;
  assign age_finish = c1_age;

endmodule
