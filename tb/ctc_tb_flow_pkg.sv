// Traffic sources of the bench: random numbers, flows, ready patterns and the flow-table engine
package ctc_tb_flow_pkg;
  import ctc_pkg::*;
  import ctc_ref_pkg::*;

  // unsolicited: sent without a miss record asking for it; asked: cycle that record was seen
  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [CTX_W-1:0] ctx;
    logic             absent;
    logic             flush;
    logic             unsolicited;
    logic [63:0]      asked;
  } fill_t;

  // xorshift64*, so that every simulator draws the same traffic from one seed
  class ctc_tb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
      if (state == 64'h0) state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // One call a statement: simulators order calls inside one expression differently
    function key_t key();
      key_t value;
      value[119:96] = 24'(next());
      value[95:64] = next();
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction
  endclass

  // Lookup as the bench presents it
  class ctc_tb_request;
    key_t raw;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic [7:0] flags;
    logic [15:0] tag;
    longint accepted;
    bit taken;
    bit seen;
    logic [1:0] result;
    logic [3:0] state;
    int flow;
  endclass

  // Containers for the bench's per-port and per-bank lists. Changes go through methods because a
  // queue method called through an array element lost its push in one simulator.
  class ctc_tb_request_queue;
    ctc_tb_request items[$];

    function void add(ctc_tb_request request);
      items.push_back(request);
    endfunction

    function ctc_tb_request take();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class ctc_tb_request_map;
    ctc_tb_request items[int];

    function void put(int tag, ctc_tb_request request);
      items[tag] = request;
    endfunction

    function void drop(int tag);
      items.delete(tag);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // One TCP connection of the bench's traffic
  class ctc_tb_flow;
    int id;
    key_t key;
    int bank;
    int set;
    int port;
    logic [1:0] tclass;
    logic [31:0] next_seq[2];
    int phase;
    int rounds;
    logic next_dir;
    bit lifecycle;
    bit retired;

    function new(int id, key_t key, int port, logic [1:0] tclass, ctc_tb_random rng);
      logic [15:0] h;
      this.id = id;
      this.key = key;
      this.port = port;
      this.tclass = tclass;
      h = crc16(key);
      bank = bank_of(h);
      set = set_of(h);
      next_seq[0] = rng.next();
      next_seq[1] = rng.next();
      phase = 3;
      rounds = 0;
      next_dir = 1'b0;
      lifecycle = 1'b0;
      retired = 1'b0;
    endfunction

    function key_t raw_key(logic dir);
      return dir ? swap_ends(key) : key;
    endfunction

    function ctc_tb_request make(logic dir, logic [7:0] flags, logic [15:0] window, int length);
      ctc_tb_request request;
      request = new();
      request.raw = raw_key(dir);
      request.seq = next_seq[dir];
      request.ack = flags[FLAG_ACK] ? next_seq[!dir] : 32'h0;
      request.window = window;
      request.flags = flags;
      request.flow = id;
      next_seq[dir] = next_seq[dir] + length;
      return request;
    endfunction

    // Data in alternating directions
    function ctc_tb_request data(ctc_tb_random rng, bit random_window);
      logic dir;
      logic [15:0] window;
      dir = next_dir;
      next_dir = !next_dir;
      window = random_window ? 16'(rng.next()) : (dir ? 16'd65535 : 16'd502);
      return make(dir, rng.chance(50) ? (F_ACK | F_PSH) : F_ACK, window, rng.below(1461));
    endfunction

    // Handshake, data both ways and close, then again; now and then a segment out of window or a reset
    function ctc_tb_request step(ctc_tb_random rng);
      ctc_tb_request request;
      if (!lifecycle) return data(rng, 1'b1);
      if (rng.chance(3)) begin
        request = make(1'(rng.below(2)), F_ACK, 16'd1000, 0);
        request.seq = request.seq + 32'h6000_0000;
        return request;
      end
      if (rng.chance(1)) begin
        phase = 0;
        return make(1'(rng.below(2)), F_RST, 16'd0, 0);
      end
      case (phase)
        0: begin
          next_seq[0] = rng.next();
          next_seq[1] = rng.next();
          phase = 1;
          return make(1'b0, F_SYN, 16'd64240, 1);
        end
        1: begin
          phase = 2;
          return make(1'b1, F_SYN | F_ACK, 16'd65535, 1);
        end
        2: begin
          phase = 3;
          rounds = rng.range(2, 12);
          return make(1'b0, F_ACK, 16'd502, 0);
        end
        3: begin
          if (rounds > 0) begin
            rounds--;
            return data(rng, 1'b0);
          end
          phase = 4;
          return make(1'b0, F_FIN | F_ACK, 16'd502, 1);
        end
        4: begin
          phase = 5;
          return make(1'b1, F_ACK, 16'd65535, 0);
        end
        5: begin
          phase = 6;
          return make(1'b1, F_FIN | F_ACK, 16'd65535, 1);
        end
        default: begin
          phase = 0;
          return make(1'b0, F_ACK, 16'd502, 0);
        end
      endcase
    endfunction
  endclass

  // One flow's edges as the bench expects them, counted from the segments that it sent. end[d] is
  // the later of d's highest sequence number and the peer's highest acknowledgement, and each
  // direction keeps one window, so the bottom of d's window is end[d] less the peer's window
  // at the unknown scale.
  class ctc_tb_edges;
    key_t key;
    logic [31:0] seq_high[2];
    logic [31:0] ack_high[2];
    logic [15:0] window[2];

    function new(key_t key, logic [31:0] client, logic [31:0] server);
      this.key = key;
      seq_high[0] = client;
      seq_high[1] = server;
      ack_high[0] = server;
      ack_high[1] = client;
      window[0] = 16'd1000;
      window[1] = 16'd2000;
    endfunction

    function logic [31:0] end_at(logic dir);
      return later(seq_high[dir], ack_high[!dir]);
    endfunction

    function logic [31:0] bottom(logic dir);
      return end_at(dir) - scaled(window[!dir], 4'(SCALE_UNKNOWN));
    endfunction

    function void take(logic dir, logic [31:0] seq, logic [31:0] ack, logic [7:0] flags);
      seq_high[dir] = later(seq_high[dir], seq);
      if (flags[FLAG_ACK]) ack_high[dir] = later(ack_high[dir], ack);
    endfunction
  endclass

  class ctc_tb_flow_list;
    ctc_tb_flow items[$];

    function void add(ctc_tb_flow flow);
      items.push_back(flow);
    endfunction

    function void copy(ctc_tb_flow_list other);
      items = other.items;
    endfunction

    function int size();
      return items.size();
    endfunction

    function ctc_tb_flow any(ctc_tb_random rng);
      return items[rng.below(items.size())];
    endfunction
  endclass

  // Ready of a sink: held high, toggled at random, with stretches held low
  class ctc_tb_ready;
    int percent;
    int stretch_percent;
    int stretch_min;
    int stretch_max;
    int low_left;
    bit forced_low;

    function new();
      always_high();
    endfunction

    function void always_high();
      percent = 100;
      stretch_percent = 0;
      stretch_min = 0;
      stretch_max = 0;
      low_left = 0;
      forced_low = 0;
    endfunction

    function void random(int percent, int stretch_percent, int stretch_min, int stretch_max);
      this.percent = percent;
      this.stretch_percent = stretch_percent;
      this.stretch_min = stretch_min;
      this.stretch_max = stretch_max;
      low_left = 0;
    endfunction

    // Stretch odds are per thousand cycles
    function logic next(ctc_tb_random rng);
      if (forced_low) return 1'b0;
      if (low_left > 0) begin
        low_left--;
        return 1'b0;
      end
      if (stretch_percent > 0 && rng.below(1000) < stretch_percent) begin
        low_left = rng.range(stretch_min, stretch_max);
        return 1'b0;
      end
      return rng.chance(percent);
    endfunction
  endclass

  // Flow-table engine: one fill for every miss record, with delays and reordering
  class ctc_tb_engine;
    typedef struct packed {
      logic [KEY_W-1:0] key;
      logic [CTX_W-1:0] request;
      logic [63:0]      due;
      logic [63:0]      asked;
    } owed_t;

    ctc_tb_random rng;
    owed_t owed[$];
    fill_t extra[$];
    ctx_t stored[key_t];
    logic [1:0] tclass_of[key_t];
    bit held[key_t];
    int delay_min;
    int delay_max;
    int absent_percent;
    bit reorder;
    bit hold_all;
    int markers_owed;
    int marker_budget;
    int misses_seen;
    int fills_made;
    int flushes_seen;

    function new(ctc_tb_random rng);
      this.rng = rng;
      delay_min = 2;
      delay_max = 12;
      absent_percent = 0;
      reorder = 0;
      hold_all = 0;
      markers_owed = 0;
      marker_budget = -1;
      misses_seen = 0;
      fills_made = 0;
      flushes_seen = 0;
    endfunction

    function void take(record_t record, longint cycle);
      owed_t entry;
      case (record.kind)
        FT_MISS: begin
          entry.key = record.key;
          entry.request = record.ctx;
          entry.due = 64'(cycle + rng.range(delay_min, delay_max));
          entry.asked = 64'(cycle);
          owed.push_back(entry);
          misses_seen++;
        end
        FT_EXPIRY, FT_EVICTION: begin
          stored[record.key] = record.ctx;
        end
        default: begin
          markers_owed++;
          flushes_seen++;
        end
      endcase
    endfunction

    function ctx_t context_for(key_t key, ctx_t request);
      segment_t seg;
      if (stored.exists(key)) return stored[key];
      seg.key = key;
      seg.seq = request[MISS_SEQ_LSB +: 32];
      seg.ack = request[MISS_ACK_LSB +: 32];
      seg.window = request[MISS_WIN_LSB +: 16];
      seg.flags = request[MISS_FLAGS_LSB +: 8];
      seg.dir = request[MISS_DIR];
      return new_flow_ctx(seg, tclass_of.exists(key) ? tclass_of[key] : 2'd0);
    endfunction

    // The next fill to present, if any
    function bit next_fill(longint cycle, output fill_t fill);
      int ready[$];
      int pick;
      owed_t entry;
      fill = '0;
      if (extra.size() > 0) begin
        fill = extra.pop_front();
        return 1;
      end
      if (!hold_all) begin
        foreach (owed[i]) begin
          if (owed[i].due <= 64'(cycle) && !held.exists(owed[i].key)) ready.push_back(i);
          if (!reorder && ready.size() > 0) break;
        end
      end
      if (ready.size() > 0) begin
        pick = reorder ? ready[rng.below(ready.size())] : ready[0];
        entry = owed[pick];
        owed.delete(pick);
        fill.key = entry.key;
        fill.asked = entry.asked;
        fill.absent = rng.chance(absent_percent);
        fill.ctx = fill.absent ? '0 : context_for(entry.key, entry.request);
        fills_made++;
        return 1;
      end
      // One marker for each flush record taken, each after every fill owed before it. A budget of
      // zero holds markers back, and a negative one never runs out.
      if (markers_owed > 0 && marker_budget != 0 && owed.size() == 0) begin
        markers_owed--;
        if (marker_budget > 0) marker_budget--;
        fill.key = rng.key();
        fill.ctx[119:0] = rng.key();
        fill.ctx[CTX_W-1:120] = 74'(rng.key());
        fill.flush = 1'b1;
        return 1;
      end
      return 0;
    endfunction

    // A fill that no miss asked for, such as a stale copy read before a write-back
    function void inject(key_t key, ctx_t ctx, logic absent, logic flush);
      fill_t fill;
      fill.key = key;
      fill.ctx = ctx;
      fill.absent = absent;
      fill.flush = flush;
      fill.unsolicited = 1'b1;
      extra.push_back(fill);
    endfunction

    function bit owes(key_t key);
      foreach (owed[i]) begin
        if (owed[i].key == key) return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
