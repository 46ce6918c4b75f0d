// Reference model of the connection cache, written from its interface specification
package ctc_ref_pkg;
  import ctc_pkg::*;

  typedef logic [KEY_W-1:0] key_t;
  typedef logic [CTX_W-1:0] ctx_t;

  // REVISION as this release reads it: base layers 15:8, metal layers 7:0
  localparam logic [15:0] REVISION_EXPECTED = 16'h0300;

  // A lookup as a bank sees it: canonical key, direction and the TCP fields
  typedef struct packed {
    logic [KEY_W-1:0]   key;
    logic               dir;
    logic [SEQ_W-1:0]   seq;
    logic [SEQ_W-1:0]   ack;
    logic [WIN_W-1:0]   window;
    logic [FLAGS_W-1:0] flags;
  } segment_t;

  typedef struct packed {
    logic [1:0] result;
    logic [3:0] state;
    logic       dir;
  } verdict_t;

  typedef struct packed {
    logic [1:0]       kind;
    logic [KEY_W-1:0] key;
    logic [CTX_W-1:0] ctx;
  } record_t;

  typedef struct packed {
    logic             valid;
    logic             expiring;
    logic [1:0]       tclass;
    logic [KEY_W-1:0] key;
    logic [127:0]     state_a;
    logic [63:0]      state_b;
  } line_t;

  typedef struct packed {
    logic         accept;
    logic [3:0]   state;
    logic [127:0] state_a;
    logic [63:0]  state_b;
  } judgement_t;

  // Saved copy of one set and the pending-miss table, for undoing trial operations
  typedef struct packed {
    logic [31:0]                                 bank;
    logic [31:0]                                 set;
    line_t                                       line0;
    line_t                                       line1;
    logic [3:0][31:0]                            ages;
    logic [PENDING_MISSES-1:0][KEY_W-1:0]        pending_key;
    logic [PENDING_MISSES-1:0]                   pending_valid;
  } undo_t;

  typedef enum int {
    SEG_RST,
    SEG_SYN_ACK,
    SEG_SYN,
    SEG_FIN,
    SEG_ACK,
    SEG_NONE
  } segment_class_e;

  // Fill outcomes
  localparam int FILL_DROPPED = 0;
  localparam int FILL_CLEARED = 1;
  localparam int FILL_INSTALLED = 2;
  localparam int FILL_CHOICE = 3;

  // Key, direction and hash

  function automatic void canonical(input key_t raw, output key_t key, output logic dir);
    logic [47:0] end_a;
    logic [47:0] end_b;
    end_a = {raw[KEY_ADDR_A_LSB +: 32], raw[KEY_PORT_A_LSB +: 16]};
    end_b = {raw[KEY_ADDR_B_LSB +: 32], raw[KEY_PORT_B_LSB +: 16]};
    key = raw;
    dir = 1'b0;
    if (end_a > end_b) begin
      key[KEY_ADDR_A_LSB +: 32] = raw[KEY_ADDR_B_LSB +: 32];
      key[KEY_ADDR_B_LSB +: 32] = raw[KEY_ADDR_A_LSB +: 32];
      key[KEY_PORT_A_LSB +: 16] = raw[KEY_PORT_B_LSB +: 16];
      key[KEY_PORT_B_LSB +: 16] = raw[KEY_PORT_A_LSB +: 16];
      dir = 1'b1;
    end
  endfunction

  // The key as the parser gives it from one side
  function automatic key_t swap_ends(key_t key);
    key_t raw;
    raw = key;
    raw[KEY_ADDR_A_LSB +: 32] = key[KEY_ADDR_B_LSB +: 32];
    raw[KEY_ADDR_B_LSB +: 32] = key[KEY_ADDR_A_LSB +: 32];
    raw[KEY_PORT_A_LSB +: 16] = key[KEY_PORT_B_LSB +: 16];
    raw[KEY_PORT_B_LSB +: 16] = key[KEY_PORT_A_LSB +: 16];
    return raw;
  endfunction

  function automatic logic [15:0] crc16_step(logic [15:0] h, logic data);
    logic feedback;
    feedback = h[15] ^ data;
    h = {h[14:0], 1'b0};
    return feedback ? (h ^ 16'h1021) : h;
  endfunction

  function automatic logic [15:0] crc16(key_t key);
    logic [15:0] h;
    h = 16'hffff;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      h = crc16_step(h, key[i]);
    end
    return h;
  endfunction

  function automatic int bank_of(logic [15:0] h);
    logic [31:0] product;
    product = {16'h0, h} * NUM_BANKS;
    return int'(product >> 16);
  endfunction

  function automatic int set_of(logic [15:0] h);
    return int'(h[7:0]);
  endfunction

  // Field access

  function automatic logic [31:0] end_of(logic [127:0] a, logic d);
    return d ? a[A_END1_LSB +: 32] : a[A_END0_LSB +: 32];
  endfunction

  function automatic logic [31:0] maxend_of(logic [127:0] a, logic d);
    return d ? a[A_MAXEND1_LSB +: 32] : a[A_MAXEND0_LSB +: 32];
  endfunction

  function automatic logic [15:0] maxwin_of(logic [63:0] b, logic d);
    return d ? b[B_MAXWIN1_LSB +: 16] : b[B_MAXWIN0_LSB +: 16];
  endfunction

  function automatic logic [3:0] scale_of(logic [63:0] b, logic d);
    return d ? b[B_SCALE1_LSB +: 4] : b[B_SCALE0_LSB +: 4];
  endfunction

  function automatic logic [3:0] state_of(logic [63:0] b);
    return b[B_STATE_LSB +: 4];
  endfunction

  function automatic ctx_t line_ctx(line_t line);
    ctx_t ctx;
    ctx = '0;
    ctx[CTX_A_LSB +: 128] = line.state_a;
    ctx[CTX_B_LSB +: 64] = line.state_b;
    ctx[CTX_TCLASS_LSB +: 2] = line.tclass;
    return ctx;
  endfunction

  function automatic ctx_t miss_ctx(segment_t seg);
    ctx_t ctx;
    ctx = '0;
    ctx[MISS_SEQ_LSB +: 32] = seg.seq;
    ctx[MISS_ACK_LSB +: 32] = seg.ack;
    ctx[MISS_WIN_LSB +: 16] = seg.window;
    ctx[MISS_FLAGS_LSB +: 8] = seg.flags;
    ctx[MISS_DIR] = seg.dir;
    return ctx;
  endfunction

  // TCP tracker

  // a <= b modulo 2^32
  function automatic logic seq_le(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return !difference[31];
  endfunction

  function automatic logic [31:0] later(logic [31:0] a, logic [31:0] b);
    return seq_le(a, b) ? b : a;
  endfunction

  function automatic logic [31:0] scaled(logic [15:0] window, logic [3:0] scale);
    logic [31:0] wide;
    int shift;
    shift = (int'(scale) == SCALE_UNKNOWN) ? SCALE_DEFAULT : int'(scale);
    wide = {16'h0, window};
    return wide << shift;
  endfunction

  function automatic segment_class_e classify(logic [7:0] flags);
    if (flags[FLAG_RST]) return SEG_RST;
    if (flags[FLAG_SYN] && flags[FLAG_ACK]) return SEG_SYN_ACK;
    if (flags[FLAG_SYN]) return SEG_SYN;
    if (flags[FLAG_FIN]) return SEG_FIN;
    if (flags[FLAG_ACK]) return SEG_ACK;
    return SEG_NONE;
  endfunction

  // Returns 1 when the change is allowed, with the state after it
  function automatic logic next_state(segment_class_e kind, logic [3:0] state, logic from_originator,
                                      output logic [3:0] next);
    next = state;
    case (kind)
      SEG_RST: begin
        if (state <= TCP_CLOSE) begin
          next = TCP_CLOSE;
          return 1'b1;
        end
      end
      SEG_SYN: begin
        if (from_originator && (state == TCP_NONE || state == TCP_SYN_SENT ||
                                state == TCP_TIME_WAIT || state == TCP_CLOSE)) begin
          next = TCP_SYN_SENT;
          return 1'b1;
        end
      end
      SEG_SYN_ACK: begin
        if (!from_originator && (state == TCP_SYN_SENT || state == TCP_SYN_RECV)) begin
          next = TCP_SYN_RECV;
          return 1'b1;
        end
      end
      SEG_FIN: begin
        case (state)
          TCP_ESTABLISHED: begin
            next = from_originator ? TCP_FIN_WAIT : TCP_CLOSE_WAIT;
            return 1'b1;
          end
          TCP_FIN_WAIT: begin
            next = from_originator ? TCP_FIN_WAIT : TCP_LAST_ACK;
            return 1'b1;
          end
          TCP_CLOSE_WAIT: begin
            next = from_originator ? TCP_LAST_ACK : TCP_CLOSE_WAIT;
            return 1'b1;
          end
          TCP_LAST_ACK: begin
            next = TCP_LAST_ACK;
            return 1'b1;
          end
          default: ;
        endcase
      end
      SEG_ACK: begin
        case (state)
          TCP_SYN_RECV: begin
            next = from_originator ? TCP_ESTABLISHED : TCP_SYN_RECV;
            return 1'b1;
          end
          TCP_ESTABLISHED, TCP_FIN_WAIT, TCP_CLOSE_WAIT: begin
            return 1'b1;
          end
          TCP_LAST_ACK, TCP_TIME_WAIT: begin
            next = TCP_TIME_WAIT;
            return 1'b1;
          end
          default: ;
        endcase
      end
      default: ;
    endcase
    next = state;
    return 1'b0;
  endfunction

  function automatic judgement_t judge(logic [127:0] state_a, logic [63:0] state_b, segment_t seg);
    judgement_t result;
    logic sender;
    logic receiver;
    logic has_ack;
    logic resync_any;
    logic resync_sender;
    logic in_window;
    logic change_ok;
    logic rst_exact;
    logic [3:0] state;
    logic [3:0] next;
    logic [31:0] end_s;
    logic [31:0] end_r;
    logic [31:0] maxend_s;
    logic [31:0] maxend_r;
    logic [31:0] window_s;
    logic [31:0] maxwin_r_scaled;
    logic [31:0] maxwin_s_scaled;
    logic [31:0] new_end_s;
    logic [31:0] new_end_r;
    logic [31:0] new_maxend_r;
    logic [15:0] new_maxwin_s;
    logic [31:0] ack_edge;

    sender = seg.dir;
    receiver = !seg.dir;
    has_ack = seg.flags[FLAG_ACK];
    resync_any = state_b[B_RESYNC0] | state_b[B_RESYNC1];
    resync_sender = sender ? state_b[B_RESYNC1] : state_b[B_RESYNC0];
    state = state_of(state_b);

    end_s = end_of(state_a, sender);
    end_r = end_of(state_a, receiver);
    maxend_s = maxend_of(state_a, sender);
    maxend_r = maxend_of(state_a, receiver);
    window_s = scaled(seg.window, scale_of(state_b, sender));
    maxwin_r_scaled = scaled(maxwin_of(state_b, receiver), scale_of(state_b, receiver));
    maxwin_s_scaled = scaled(maxwin_of(state_b, sender), scale_of(state_b, sender));

    // Window checks
    in_window = seq_le(seg.seq, maxend_s) && seq_le(end_s - maxwin_r_scaled, seg.seq);
    if (has_ack) begin
      in_window = in_window && seq_le(seg.ack, maxend_r) && seq_le(end_r - maxwin_s_scaled, seg.ack);
    end
    in_window = in_window || resync_any;

    // State change
    change_ok = next_state(classify(seg.flags), state, sender == state_b[B_ORIG_DIR], next);

    result.accept = change_ok && in_window;
    result.state_a = state_a;
    result.state_b = state_b;
    result.state = state;
    if (!result.accept) begin
      return result;
    end

    // Once its sender has left resync, an RST closes only at end[s] or end[s] + 1. Any other
    // in-window RST is accepted, so that the receiver can send its challenge ACK, and leaves the
    // line as it was ("Improving TCP's Robustness to Blind In-Window Attacks" (RFC 5961),
    // section 3.2).
    rst_exact = seg.seq == end_s || seg.seq == end_s + 32'd1;
    if (classify(seg.flags) == SEG_RST && !resync_sender && !rst_exact) begin
      return result;
    end

    // Updates
    new_end_s = resync_sender ? seg.seq : later(end_s, seg.seq);
    new_maxwin_s = resync_sender ? seg.window :
                   ((seg.window > maxwin_of(state_b, sender)) ? seg.window : maxwin_of(state_b, sender));
    new_end_r = end_r;
    new_maxend_r = maxend_r;
    if (has_ack) begin
      ack_edge = seg.ack + window_s;
      new_end_r = later(end_r, seg.ack);
      new_maxend_r = resync_sender ? ack_edge : later(maxend_r, ack_edge);
    end

    if (sender) begin
      result.state_a[A_END1_LSB +: 32] = new_end_s;
      result.state_a[A_END0_LSB +: 32] = new_end_r;
      result.state_a[A_MAXEND0_LSB +: 32] = new_maxend_r;
      result.state_b[B_MAXWIN1_LSB +: 16] = new_maxwin_s;
      if (has_ack) begin
        result.state_b[B_RESYNC1] = 1'b0;
      end
    end else begin
      result.state_a[A_END0_LSB +: 32] = new_end_s;
      result.state_a[A_END1_LSB +: 32] = new_end_r;
      result.state_a[A_MAXEND1_LSB +: 32] = new_maxend_r;
      result.state_b[B_MAXWIN0_LSB +: 16] = new_maxwin_s;
      if (has_ack) begin
        result.state_b[B_RESYNC0] = 1'b0;
      end
    end
    result.state_b[B_STATE_LSB +: 4] = next;
    result.state = next;
    return result;
  endfunction

  // Cache state of every bank
  //
  // Ages are kept as absolute epoch numbers with a low and a high bound, because a bench sees the
  // epoch only through ring reads. Where the bounds leave an outcome open, the operation reports the
  // choices and the caller picks the one that the design showed.
  class ctc_ref_model;
    line_t lines[NUM_BANKS][SETS][WAYS];
    int age_low[NUM_BANKS][SETS][WAYS];
    int age_high[NUM_BANKS][SETS][WAYS];
    key_t pending_key[NUM_BANKS][PENDING_MISSES];
    logic pending_valid[NUM_BANKS][PENDING_MISSES];
    int expire_queue[$];
    logic [15:0] timeout;
    int epoch_low;
    int epoch_high;
    undo_t journal[$];
    bit journaling;

    function new();
      reset();
    endfunction

    // Core reset
    function void reset();
      foreach (lines[b, s, w]) begin
        lines[b][s][w] = '0;
        age_low[b][s][w] = 0;
        age_high[b][s][w] = 0;
      end
      foreach (pending_valid[b, i]) begin
        pending_valid[b][i] = 1'b0;
        pending_key[b][i] = '0;
      end
      expire_queue.delete();
      timeout = 16'hffff;
      epoch_low = 0;
      epoch_high = 0;
      journal.delete();
      journaling = 0;
    endfunction

    function void set_epoch(int low, int high);
      epoch_low = low;
      epoch_high = (high < low) ? low : high;
    endfunction

    // Trial operations

    function void begin_trial();
      journal.delete();
      journaling = 1;
    endfunction

    function void keep_trial();
      journal.delete();
      journaling = 0;
    endfunction

    // Nested trials: a mark, and undo back to it
    function int checkpoint();
      journaling = 1;
      return journal.size();
    endfunction

    function void rollback(int mark);
      undo_t entry;
      while (journal.size() > mark) begin
        entry = journal.pop_back();
        lines[entry.bank][entry.set][0] = entry.line0;
        lines[entry.bank][entry.set][1] = entry.line1;
        age_low[entry.bank][entry.set][0] = entry.ages[0];
        age_high[entry.bank][entry.set][0] = entry.ages[1];
        age_low[entry.bank][entry.set][1] = entry.ages[2];
        age_high[entry.bank][entry.set][1] = entry.ages[3];
        for (int i = 0; i < PENDING_MISSES; i++) begin
          pending_key[entry.bank][i] = entry.pending_key[i];
          pending_valid[entry.bank][i] = entry.pending_valid[i];
        end
      end
    endfunction

    function void undo_trial();
      rollback(0);
      journaling = 0;
    endfunction

    local function void save(int bank, int set);
      undo_t entry;
      if (!journaling) return;
      entry.bank = bank;
      entry.set = set;
      entry.line0 = lines[bank][set][0];
      entry.line1 = lines[bank][set][1];
      entry.ages[0] = age_low[bank][set][0];
      entry.ages[1] = age_high[bank][set][0];
      entry.ages[2] = age_low[bank][set][1];
      entry.ages[3] = age_high[bank][set][1];
      for (int i = 0; i < PENDING_MISSES; i++) begin
        entry.pending_key[i] = pending_key[bank][i];
        entry.pending_valid[i] = pending_valid[bank][i];
      end
      journal.push_back(entry);
    endfunction

    // Lines and the pending-miss table

    function int find_way(int bank, int set, key_t key);
      for (int w = 0; w < WAYS; w++) begin
        if (lines[bank][set][w].valid && lines[bank][set][w].key == key) return w;
      end
      return -1;
    endfunction

    function int find_pending(int bank, key_t key);
      for (int i = 0; i < PENDING_MISSES; i++) begin
        if (pending_valid[bank][i] && pending_key[bank][i] == key) return i;
      end
      return -1;
    endfunction

    function int pending_count(int bank);
      int count;
      count = 0;
      for (int i = 0; i < PENDING_MISSES; i++) begin
        if (pending_valid[bank][i]) count++;
      end
      return count;
    endfunction

    function int valid_count(int bank);
      int count;
      count = 0;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (lines[bank][s][w].valid) count++;
        end
      end
      return count;
    endfunction

    local function void touch_age(int bank, int set, int way);
      age_low[bank][set][way] = epoch_low;
      age_high[bank][set][way] = epoch_high;
    endfunction

    // (epoch - age) mod 16 for one choice of each
    function int idle_epochs(int epoch, int age);
      return (epoch - age) & 15;
    endfunction

    // LOOKUP
    function void lookup(int bank, int set, segment_t seg, output verdict_t verdict, ref record_t records[$]);
      int way;
      int slot;
      judgement_t judgement;
      record_t record;

      save(bank, set);
      verdict.dir = seg.dir;
      way = find_way(bank, set, seg.key);
      if (way >= 0) begin
        judgement = judge(lines[bank][set][way].state_a, lines[bank][set][way].state_b, seg);
        verdict.result = judgement.accept ? RES_ACCEPT : RES_INVALID;
        verdict.state = judgement.state;
        lines[bank][set][way].state_a = judgement.state_a;
        lines[bank][set][way].state_b = judgement.state_b;
        lines[bank][set][way].expiring = 1'b0;
        touch_age(bank, set, way);
        return;
      end

      verdict.state = TCP_NONE;
      verdict.result = RES_MISS_HELD;
      if (find_pending(bank, seg.key) >= 0) return;
      slot = -1;
      for (int i = PENDING_MISSES - 1; i >= 0; i--) begin
        if (!pending_valid[bank][i]) slot = i;
      end
      if (slot < 0) return;
      pending_valid[bank][slot] = 1'b1;
      pending_key[bank][slot] = seg.key;
      verdict.result = RES_MISS;
      record.kind = FT_MISS;
      record.key = seg.key;
      record.ctx = miss_ctx(seg);
      records.push_back(record);
    endfunction

    // Ways that a present fill of this key may take: one bit per way
    function logic [1:0] fill_choices(int bank, int set, key_t key);
      logic [1:0] choices;
      int way;
      int idle0;
      int idle1;
      way = find_way(bank, set, key);
      if (way >= 0) return 2'b01 << way;
      for (int w = 0; w < WAYS; w++) begin
        if (!lines[bank][set][w].valid) return 2'b01 << w;
      end

      // Older age first, way 0 on a tie; every pair of bounds is tried
      choices = 2'b00;
      for (int epoch = epoch_low; epoch <= epoch_high; epoch++) begin
        for (int a0 = age_low[bank][set][0]; a0 <= age_high[bank][set][0]; a0++) begin
          for (int a1 = age_low[bank][set][1]; a1 <= age_high[bank][set][1]; a1++) begin
            idle0 = idle_epochs(epoch, a0);
            idle1 = idle_epochs(epoch, a1);
            choices |= (idle1 > idle0) ? 2'b10 : 2'b01;
          end
        end
      end
      return choices;
    endfunction

    // FILL; way is the caller's pick where fill_choices leaves two, else -1
    function int fill(int bank, int set, key_t key, ctx_t ctx, logic absent, int way_pick, ref record_t records[$]);
      int slot;
      int way;
      logic [1:0] choices;
      record_t record;

      slot = find_pending(bank, key);
      if (slot < 0) return FILL_DROPPED;
      if (absent) begin
        save(bank, set);
        pending_valid[bank][slot] = 1'b0;
        return FILL_CLEARED;
      end

      choices = fill_choices(bank, set, key);
      if (choices == 2'b11) begin
        if (way_pick < 0) return FILL_CHOICE;
        way = way_pick;
      end else begin
        way = choices[1] ? 1 : 0;
      end

      save(bank, set);
      pending_valid[bank][slot] = 1'b0;
      if (lines[bank][set][way].valid) begin
        record.kind = FT_EVICTION;
        record.key = lines[bank][set][way].key;
        record.ctx = line_ctx(lines[bank][set][way]);
        records.push_back(record);
      end
      lines[bank][set][way].valid = 1'b1;
      lines[bank][set][way].expiring = 1'b0;
      lines[bank][set][way].key = key;
      lines[bank][set][way].tclass = ctx[CTX_TCLASS_LSB +: 2];
      lines[bank][set][way].state_a = ctx[CTX_A_LSB +: 128];
      lines[bank][set][way].state_b = ctx[CTX_B_LSB +: 64];
      lines[bank][set][way].state_b[B_RESYNC0] = 1'b1;
      lines[bank][set][way].state_b[B_RESYNC1] = 1'b1;
      touch_age(bank, set, way);
      return FILL_INSTALLED;
    endfunction

    function logic [3:0] timeout_of(int tclass);
      return timeout[4 * tclass +: 4];
    endfunction

    // AGE at one known epoch
    function void age(int bank, int set, int epoch);
      line_t line;
      for (int w = 0; w < WAYS; w++) begin
        line = lines[bank][set][w];
        if (line.valid && !line.expiring &&
            idle_epochs(epoch, age_low[bank][set][w]) > int'(timeout_of(int'(line.tclass)))) begin
          save(bank, set);
          lines[bank][set][w].expiring = 1'b1;
          expire_queue.push_back((bank * SETS + set) * WAYS + w);
        end
      end
    endfunction

    // EXPIRE of one queued (set, way); the queue holds (bank * SETS + set) * WAYS + way
    function void expire(int bank, int set, int way, ref record_t records[$]);
      record_t record;
      if (!lines[bank][set][way].valid || !lines[bank][set][way].expiring) return;
      save(bank, set);
      record.kind = FT_EXPIRY;
      record.key = lines[bank][set][way].key;
      record.ctx = line_ctx(lines[bank][set][way]);
      records.push_back(record);
      lines[bank][set][way].valid = 1'b0;
      lines[bank][set][way].expiring = 1'b0;
    endfunction

    // Whether an AGE at some epoch up to epoch_last can have found this line idle
    function bit idle_possible(int bank, int set, int way, int epoch_last);
      int limit;
      limit = int'(timeout_of(int'(lines[bank][set][way].tclass)));
      for (int a = age_low[bank][set][way]; a <= age_high[bank][set][way]; a++) begin
        for (int epoch = a; epoch <= epoch_last && epoch < a + 16; epoch++) begin
          if (idle_epochs(epoch, a) > limit) return 1;
        end
      end
      return 0;
    endfunction

    // Whether the line is idle for every epoch in [low, high] and every age it may hold
    function bit idle_certain(int bank, int set, int way, int low, int high);
      int limit;
      limit = int'(timeout_of(int'(lines[bank][set][way].tclass)));
      for (int a = age_low[bank][set][way]; a <= age_high[bank][set][way]; a++) begin
        for (int epoch = low; epoch <= high; epoch++) begin
          if (idle_epochs(epoch, a) <= limit) return 0;
        end
      end
      return 1;
    endfunction

    // The scanner's marking is not visible, so an expiry record is applied as a mark and an EXPIRE
    function void force_expire(int bank, int set, int way, ref record_t records[$]);
      save(bank, set);
      lines[bank][set][way].expiring = 1'b1;
      expire(bank, set, way, records);
    endfunction
  endclass

  // Key search

  // A key that differs from base only in its zone and lands in the given bank and set, or base
  // itself when none does. The hash is affine in the key bits, so zones are tried through a basis.
  function automatic key_t key_in_set(key_t base, int bank, int set, int skip);
    logic [15:0] h0;
    logic [15:0] h;
    logic [15:0] basis[16];
    key_t probe;
    int found;
    base[KEY_ZONE_LSB +: 16] = 16'h0;
    h0 = crc16(base);
    for (int i = 0; i < 16; i++) begin
      probe = base;
      probe[KEY_ZONE_LSB + i] = 1'b1;
      basis[i] = crc16(probe) ^ h0;
    end
    found = 0;
    for (int zone = 0; zone < 65536; zone++) begin
      h = h0;
      for (int i = 0; i < 16; i++) begin
        if (zone[i]) h = h ^ basis[i];
      end
      if (bank_of(h) == bank && set_of(h) == set) begin
        if (found == skip) begin
          probe = base;
          probe[KEY_ZONE_LSB +: 16] = zone[15:0];
          return probe;
        end
        found++;
      end
    end
    return base;
  endfunction

  // Self-test

  function automatic segment_t make_segment(key_t key, logic dir, logic [31:0] seq, logic [31:0] ack,
                                            logic [15:0] window, logic [7:0] flags);
    segment_t seg;
    seg.key = key;
    seg.dir = dir;
    seg.seq = seq;
    seg.ack = ack;
    seg.window = window;
    seg.flags = flags;
    return seg;
  endfunction

  localparam logic [7:0] F_FIN = 8'h01;
  localparam logic [7:0] F_SYN = 8'h02;
  localparam logic [7:0] F_RST = 8'h04;
  localparam logic [7:0] F_PSH = 8'h08;
  localparam logic [7:0] F_ACK = 8'h10;

  // A context as the flow-table engine builds it for a new flow from a miss record
  function automatic ctx_t new_flow_ctx(segment_t seg, logic [1:0] tclass);
    ctx_t ctx;
    logic [3:0] state;
    logic originator;
    ctx = '0;
    originator = seg.dir;
    state = TCP_ESTABLISHED;
    if (seg.flags[FLAG_RST]) begin
      state = TCP_CLOSE;
    end else if (seg.flags[FLAG_SYN] && seg.flags[FLAG_ACK]) begin
      state = TCP_SYN_RECV;
      originator = !seg.dir;
    end else if (seg.flags[FLAG_SYN]) begin
      state = TCP_SYN_SENT;
    end
    if (seg.dir) begin
      ctx[CTX_A_LSB + A_END1_LSB +: 32] = seg.seq;
      ctx[CTX_B_LSB + B_MAXWIN1_LSB +: 16] = seg.window;
    end else begin
      ctx[CTX_A_LSB + A_END0_LSB +: 32] = seg.seq;
      ctx[CTX_B_LSB + B_MAXWIN0_LSB +: 16] = seg.window;
    end
    ctx[CTX_B_LSB + B_SCALE0_LSB +: 4] = 4'(SCALE_UNKNOWN);
    ctx[CTX_B_LSB + B_SCALE1_LSB +: 4] = 4'(SCALE_UNKNOWN);
    ctx[CTX_B_LSB + B_STATE_LSB +: 4] = state;
    ctx[CTX_B_LSB + B_ORIG_DIR] = originator;
    ctx[CTX_TCLASS_LSB +: 2] = tclass;
    return ctx;
  endfunction

  class ctc_ref_self_test;
    ctc_ref_model model;
    int failures;
    int checks;
    record_t records[$];

    function new();
      model = new();
      failures = 0;
      checks = 0;
    endfunction

    function void expect_true(bit condition, string what);
      checks++;
      if (!condition) begin
        failures++;
        $display("ERROR model self-test: %s", what);
      end
    endfunction

    function verdict_t send(segment_t seg, logic [1:0] result, logic [3:0] state, string what);
      verdict_t verdict;
      logic [15:0] h;
      h = crc16(seg.key);
      model.lookup(bank_of(h), set_of(h), seg, verdict, records);
      expect_true(verdict.result == result && verdict.state == state && verdict.dir == seg.dir,
                  $sformatf("%s: got result %0d state %0d, expected %0d %0d", what, verdict.result,
                            verdict.state, result, state));
      return verdict;
    endfunction

    function int fill(key_t key, ctx_t ctx, logic absent);
      logic [15:0] h;
      h = crc16(key);
      return model.fill(bank_of(h), set_of(h), key, ctx, absent, -1, records);
    endfunction

    function line_t line_of(key_t key);
      logic [15:0] h;
      int way;
      h = crc16(key);
      way = model.find_way(bank_of(h), set_of(h), key);
      if (way < 0) return '0;
      return model.lines[bank_of(h)][set_of(h)][way];
    endfunction

    function void expect_record(logic [1:0] kind, key_t key, string what);
      record_t record;
      if (records.size() == 0) begin
        expect_true(0, $sformatf("%s: no record", what));
        return;
      end
      record = records.pop_front();
      expect_true(record.kind == kind && record.key == key, $sformatf("%s: record kind %0d", what, record.kind));
    endfunction

    function int run();
      key_t raw;
      key_t key;
      key_t other;
      logic dir;
      verdict_t verdict;
      line_t old_line;
      line_t new_line;
      segment_t seg;
      logic [31:0] client;
      logic [31:0] server;
      int bank;
      int set;
      logic [15:0] h;
      logic [71:0] check_string;

      check_string = "123456789";

      // Canonical key and hash
      raw = {32'h0a000002, 32'h0a000001, 16'd443, 16'd51000, 8'd6, 16'd7};
      canonical(raw, key, dir);
      expect_true(dir == 1'b1 && key == swap_ends(raw), "endpoints are swapped for the larger first endpoint");
      canonical(key, other, dir);
      expect_true(dir == 1'b0 && other == key, "a canonical key keeps its order");
      other = {32'h0a000003, 32'h0a000003, 16'd80, 16'd80, 8'd6, 16'd1};
      canonical(other, raw, dir);
      expect_true(dir == 1'b0, "equal endpoints give direction 0");
      // The usual check string of this CRC, "123456789", gives 0x29b1
      h = 16'hffff;
      for (int i = 71; i >= 0; i--) begin
        h = crc16_step(h, check_string[i]);
      end
      expect_true(h == 16'h29b1, "CRC-16 check value");
      h = crc16(key);

      // Handshake through a miss and a fill
      client = 32'd1000;
      server = 32'd5000;
      seg = make_segment(key, 1'b0, client, 32'd0, 16'd64240, F_SYN);
      void'(send(seg, RES_MISS, TCP_NONE, "SYN misses"));
      expect_record(FT_MISS, key, "SYN miss record");
      verdict = send(seg, RES_MISS_HELD, TCP_NONE, "second SYN while pending");
      expect_true(records.size() == 0, "no second miss record");
      expect_true(fill(key, new_flow_ctx(seg, 2'd1), 1'b0) == FILL_INSTALLED, "fill installs");
      new_line = line_of(key);
      expect_true(new_line.state_b[B_RESYNC0] && new_line.state_b[B_RESYNC1] && new_line.tclass == 2'd1, "fill sets both resync bits");
      expect_true(fill(key, new_flow_ctx(seg, 2'd1), 1'b0) == FILL_DROPPED, "duplicate fill is dropped");
      void'(send(make_segment(key, 1'b1, server, client + 1, 16'd65535, F_SYN | F_ACK), RES_ACCEPT, TCP_SYN_RECV, "SYN-ACK"));
      void'(send(make_segment(key, 1'b0, client + 1, server + 1, 16'd502, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "handshake ACK"));
      client = client + 1;
      server = server + 1;

      // Bulk data both ways
      for (int i = 0; i < 24; i++) begin
        void'(send(make_segment(key, 1'b0, client, server, 16'd502, F_ACK | F_PSH), RES_ACCEPT, TCP_ESTABLISHED, $sformatf("client data %0d", i)));
        client = client + 1460;
        void'(send(make_segment(key, 1'b1, server, client, 16'd65535, F_ACK | F_PSH), RES_ACCEPT, TCP_ESTABLISHED, $sformatf("server data %0d", i)));
        server = server + 1460;
        void'(send(make_segment(key, 1'b1, server, client, 16'd65535, F_ACK | F_PSH), RES_ACCEPT, TCP_ESTABLISHED, $sformatf("server data %0d bis", i)));
        server = server + 1460;
        void'(send(make_segment(key, 1'b0, client, server, 16'd502, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, $sformatf("client ack %0d", i)));
      end

      // Out-of-window segments change nothing
      old_line = line_of(key);
      void'(send(make_segment(key, 1'b0, client + 32'h6000_0000, server, 16'd502, F_ACK), RES_INVALID, TCP_ESTABLISHED, "sequence beyond the window"));
      void'(send(make_segment(key, 1'b0, client - 32'h7000_0000, server, 16'd502, F_ACK), RES_INVALID, TCP_ESTABLISHED, "sequence far behind"));
      void'(send(make_segment(key, 1'b1, server, client + 32'h5000_0000, 16'd65535, F_ACK), RES_INVALID, TCP_ESTABLISHED, "ack of unsent data"));
      void'(send(make_segment(key, 1'b1, server, 32'h0, 16'd65535, F_SYN), RES_INVALID, TCP_ESTABLISHED, "SYN from the reply side"));
      new_line = line_of(key);
      expect_true(old_line == new_line, "an invalid segment leaves the line");

      // Aging: class 1 times out after 2 epochs
      bank = bank_of(h);
      set = set_of(h);
      model.timeout = 16'hff25;
      model.age(bank, set, 2);
      expect_true(model.expire_queue.size() == 0, "not idle at 2 epochs");
      model.age(bank, set, 3);
      expect_true(model.expire_queue.size() == 1 && model.expire_queue[0] / WAYS == bank * SETS + set, "idle at 3 epochs");
      old_line = line_of(key);
      model.expire(bank, set, model.expire_queue[0] % WAYS, records);
      void'(model.expire_queue.pop_front());
      expect_record(FT_EXPIRY, key, "expiry record");
      expect_true(line_of(key).valid == 1'b0, "expired line is gone");

      // Resync: the expired context comes back, and the first segment each way seeds it
      model.set_epoch(3, 3);
      client = client + 32'h4000_0000;
      server = server + 32'h4000_0000;
      seg = make_segment(key, 1'b0, client, server, 16'd502, F_ACK);
      void'(send(seg, RES_MISS, TCP_NONE, "miss after expiry"));
      expect_record(FT_MISS, key, "miss record after expiry");
      expect_true(fill(key, line_ctx(old_line), 1'b0) == FILL_INSTALLED, "refill");
      void'(send(make_segment(key, 1'b0, client, server, 16'd502, F_ACK | F_PSH), RES_ACCEPT, TCP_ESTABLISHED, "resync from the originator"));
      client = client + 1460;
      void'(send(make_segment(key, 1'b1, server, client, 16'd65535, F_ACK | F_PSH), RES_ACCEPT, TCP_ESTABLISHED, "resync from the reply side"));
      server = server + 1460;
      new_line = line_of(key);
      expect_true(!new_line.state_b[B_RESYNC0] && !new_line.state_b[B_RESYNC1], "both resync bits cleared");
      void'(send(make_segment(key, 1'b0, client, server, 16'd502, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "checks apply again"));
      void'(send(make_segment(key, 1'b0, client + 32'h6000_0000, server, 16'd502, F_ACK), RES_INVALID, TCP_ESTABLISHED, "out of window after resync"));


      // Close
      void'(send(make_segment(key, 1'b0, client, server, 16'd502, F_FIN | F_ACK), RES_ACCEPT, TCP_FIN_WAIT, "client FIN"));
      client = client + 1;
      void'(send(make_segment(key, 1'b1, server, client, 16'd65535, F_ACK), RES_ACCEPT, TCP_FIN_WAIT, "server ACK of FIN"));
      void'(send(make_segment(key, 1'b1, server, client, 16'd65535, F_FIN | F_ACK), RES_ACCEPT, TCP_LAST_ACK, "server FIN"));
      server = server + 1;
      void'(send(make_segment(key, 1'b0, client, server, 16'd502, F_ACK), RES_ACCEPT, TCP_TIME_WAIT, "last ACK"));
      void'(send(make_segment(key, 1'b1, server, client, 16'd65535, F_ACK), RES_ACCEPT, TCP_TIME_WAIT, "late ACK in time wait"));
      void'(send(make_segment(key, 1'b0, client + 100000, 32'd0, 16'd64240, F_SYN), RES_ACCEPT, TCP_SYN_SENT, "new SYN from time wait"));
      void'(send(make_segment(key, 1'b1, server, client, 16'd0, F_RST), RES_ACCEPT, TCP_CLOSE, "RST"));

      // Exact RST: SYN at client, SYN-ACK at server; only end[s] or end[s] + 1 closes
      client = client + 200000;
      server = server + 5000;
      void'(send(make_segment(key, 1'b0, client, 32'd0, 16'd64240, F_SYN), RES_ACCEPT, TCP_SYN_SENT, "SYN after the RST"));
      void'(send(make_segment(key, 1'b1, server, client + 1, 16'd65535, F_SYN | F_ACK), RES_ACCEPT, TCP_SYN_RECV, "SYN-ACK"));
      old_line = line_of(key);
      void'(send(make_segment(key, 1'b1, server - 1, 32'd0, 16'd0, F_RST), RES_ACCEPT, TCP_SYN_RECV, "RST below end is held"));
      void'(send(make_segment(key, 1'b1, server + 2, client + 1, 16'd65535, F_RST | F_ACK), RES_ACCEPT, TCP_SYN_RECV, "RST above end + 1 is held"));
      void'(send(make_segment(key, 1'b0, client + 1460, 32'd0, 16'd0, F_RST), RES_ACCEPT, TCP_SYN_RECV, "RST behind unacknowledged data is held"));
      new_line = line_of(key);
      expect_true(old_line == new_line, "a held RST leaves the line");
      void'(send(make_segment(key, 1'b1, server + 32'h6000_0000, 32'd0, 16'd0, F_RST), RES_INVALID, TCP_SYN_RECV, "RST above the window"));
      void'(send(make_segment(key, 1'b0, client + 1, server + 2, 16'd502, F_ACK), RES_ACCEPT, TCP_ESTABLISHED, "challenge ACK"));
      void'(send(make_segment(key, 1'b1, server + 1, 32'd0, 16'd0, F_RST), RES_ACCEPT, TCP_ESTABLISHED, "RST at the old end + 1 is held"));
      void'(send(make_segment(key, 1'b1, server + 2, 32'd0, 16'd0, F_RST), RES_ACCEPT, TCP_CLOSE, "RST at the acknowledged number"));

      // Pending-miss table of 8, absent fills and eviction by age
      for (int i = 0; i < PENDING_MISSES + 2; i++) begin
        other = key_in_set(key, (bank + 1) % NUM_BANKS, i, 0);
        void'(send(make_segment(other, 1'b0, 32'd1, 32'd1, 16'd1, F_ACK), (i < PENDING_MISSES) ? RES_MISS : RES_MISS_HELD, TCP_NONE, $sformatf("miss %0d into a filling table", i)));
      end
      expect_true(records.size() == PENDING_MISSES, "one record for each entry");
      records.delete();
      other = key_in_set(key, (bank + 1) % NUM_BANKS, 0, 0);
      expect_true(fill(other, '0, 1'b1) == FILL_CLEARED, "absent fill clears its entry");
      other = key_in_set(key, (bank + 1) % NUM_BANKS, PENDING_MISSES, 0);
      void'(send(make_segment(other, 1'b0, 32'd1, 32'd1, 16'd1, F_ACK), RES_MISS, TCP_NONE, "miss takes the freed entry"));
      records.delete();

      model.reset();
      model.set_epoch(5, 5);
      for (int i = 0; i < 3; i++) begin
        other = key_in_set(key, bank, set, i + 1);
        seg = make_segment(other, 1'b0, 32'd7, 32'd9, 16'd100, F_ACK);
        void'(send(seg, RES_MISS, TCP_NONE, $sformatf("miss of flow %0d in one set", i)));
        model.set_epoch(5 + i, 5 + i);
        void'(fill(other, new_flow_ctx(seg, 2'd0), 1'b0));
      end
      expect_record(FT_MISS, key_in_set(key, bank, set, 1), "first miss");
      expect_record(FT_MISS, key_in_set(key, bank, set, 2), "second miss");
      expect_record(FT_MISS, key_in_set(key, bank, set, 3), "third miss");
      expect_record(FT_EVICTION, key_in_set(key, bank, set, 1), "the older line is evicted");
      model.reset();

      $display("model self-test: %0d checks, %0d failures", checks, failures);
      return failures;
    endfunction
  endclass

endpackage
