// Scoreboard: puts what the ports show back into each bank's order of operations and checks it
// against the reference model
package ctc_tb_score_pkg;
  import ctc_pkg::*;
  import ctc_ref_pkg::*;

  class ctc_tb_lookup;
    int id;
    int port;
    logic [15:0] tag;
    segment_t seg;
    int bank;
    int set;
    longint accepted;
    bit seen;
    bit awaited;
    verdict_t observed;
    verdict_t predicted;
    longint returned;
  endclass

  class ctc_tb_fill;
    key_t key;
    ctx_t ctx;
    logic absent;
    logic unsolicited;
    longint asked;
    int bank;
    int set;
    longint sent;
  endclass

  localparam int OP_LOOKUP = 0;
  localparam int OP_FILL = 1;
  localparam int OP_EXPIRY = 2;

  class ctc_tb_op;
    int kind;
    ctc_tb_lookup lookup;
    ctc_tb_fill fill;

    function new(int kind, ctc_tb_lookup lookup, ctc_tb_fill fill);
      this.kind = kind;
      this.lookup = lookup;
      this.fill = fill;
    endfunction
  endclass

  function automatic ctc_tb_op make_op(int kind, ctc_tb_lookup lookup, ctc_tb_fill fill);
    ctc_tb_op op;
    op = new(kind, lookup, fill);
    return op;
  endfunction

  // What one bank owes: lookups in the order accepted, fills in the order sent, and its records.
  // Every change goes through a method of the object: in one simulator a queue method called
  // through an array element (banks[b].pending.push_back) sometimes lost its push.
  class ctc_tb_bank_log;
    ctc_tb_lookup pending[$];
    ctc_tb_fill fills[$];
    record_t records[$];
    longint record_cycle[$];

    function void clear();
      pending.delete();
      fills.delete();
      records.delete();
      record_cycle.delete();
    endfunction

    function void add_lookup(ctc_tb_lookup lookup);
      pending.push_back(lookup);
    endfunction

    function void drop_lookup(int index);
      pending.delete(index);
    endfunction

    function void add_fill(ctc_tb_fill fill);
      fills.push_back(fill);
    endfunction

    function void drop_fill();
      void'(fills.pop_front());
    endfunction

    function void add_record(record_t record, longint cycle);
      records.push_back(record);
      record_cycle.push_back(cycle);
    endfunction

    function void drop_record();
      void'(records.pop_front());
      void'(record_cycle.pop_front());
    endfunction
  endclass

  class ctc_tb_tag_map;
    ctc_tb_lookup by_tag[int];

    function void put(int tag, ctc_tb_lookup lookup);
      by_tag[tag] = lookup;
    endfunction

    function void drop(int tag);
      by_tag.delete(tag);
    endfunction

    function void clear();
      by_tag.delete();
    endfunction
  endclass

  // One step of the order search: the sources' next entries, the record cursor, the next choice
  // to try, and the journal mark before the operation that led here
  class ctc_tb_frame;
    int fill_next;
    int other_next;
    int expiries;
    int cursor;
    int choice;
    int mark;
    bit open;
    ctc_tb_op op;
  endclass

  // Epoch bounds as a function of the cycle, from EPOCH reads and the prescaler setting
  class ctc_tb_epochs;
    longint read_start[$];
    longint read_end[$];
    int read_value[$];
    longint anchor;
    longint period;
    bit rate_changed;
    longint rate_from;
    int rate_base;

    function new();
      restart(0);
    endfunction

    // Core reset release: the counter starts from 0 at the default prescaler
    function void restart(longint cycle);
      read_start.delete();
      read_end.delete();
      read_value.delete();
      anchor = cycle;
      period = 1000000;
      rate_changed = 0;
      rate_from = cycle;
      rate_base = 0;
    endfunction

    function int last_value();
      return (read_value.size() > 0) ? read_value[$] : 0;
    endfunction

    function void add_read(longint start, longint finish, int value);
      int previous;
      previous = last_value();
      read_start.push_back(start);
      read_end.push_back(finish);
      read_value.push_back(previous + ((value - previous) & 15));
    endfunction

    // The write lands somewhere in [start, finish], so the faster rate is kept. The prescaler is
    // unsigned: 0xFFFFFFFF is its slowest setting, not minus one.
    function void set_prescale(longint start, longint finish, logic [31:0] prescale);
      rate_base = high(finish);
      if (longint'(prescale) + 1 < period) period = longint'(prescale) + 1;
      rate_changed = 1;
      rate_from = start;
    endfunction

    function int low(longint cycle);
      int value;
      value = 0;
      foreach (read_end[i]) begin
        if (read_end[i] <= cycle && read_value[i] > value) value = read_value[i];
      end
      return value;
    endfunction

    function int high(longint cycle);
      longint bound;
      longint candidate;
      if (rate_changed) begin
        bound = rate_base + (cycle - rate_from + period - 1) / period + 1;
      end else begin
        bound = (cycle - anchor + 8) / period;
      end
      foreach (read_start[i]) begin
        if (read_start[i] >= cycle) begin
          candidate = read_value[i];
        end else begin
          candidate = read_value[i] + (cycle - read_start[i] + period - 1) / period;
        end
        if (candidate < bound) bound = candidate;
      end
      if (bound < low(cycle)) bound = low(cycle);
      return int'(bound);
    endfunction
  endclass

  class ctc_tb_scoreboard;
    ctc_ref_model model;
    ctc_tb_epochs epochs;
    ctc_tb_bank_log banks[NUM_BANKS];
    ctc_tb_tag_map outstanding[2];
    longint now;
    int errors;
    int next_id;
    bit finishing;

    // Flush after a core reset
    bit awaiting_flush;
    bit flush_record_due;
    bit flush_record_sent;
    longint flush_record_cycle;
    longint release_cycle;
    longint flush_fill_cycle;
    int markers_early;

    // Counts
    int accepted_count[2];
    int verdict_count[2];
    int result_count[4];
    int record_count[4];
    int expiry_count[NUM_BANKS];
    int fills_applied;
    int fills_discarded;
    int fills_dropped;
    int reorders;
    int expiries_awaited;
    int latency_max;
    int lookups_dropped;
    int verdict_wait_limit;
    int trace_bank;
    bit gave_up;
    record_t single_records[$];

    function new();
      model = new();
      epochs = new();
      foreach (banks[b]) banks[b] = new();
      outstanding[0] = new();
      outstanding[1] = new();
      errors = 0;
      next_id = 0;
      now = 0;
      finishing = 0;
      latency_max = 0;
      lookups_dropped = 0;
      fills_applied = 0;
      fills_discarded = 0;
      fills_dropped = 0;
      reorders = 0;
      expiries_awaited = 0;
      verdict_wait_limit = 6000;
      trace_bank = -1;
      gave_up = 0;
      release_cycle = 0;
      flush_fill_cycle = 0;
      accepted_count = '{0, 0};
      verdict_count = '{0, 0};
      result_count = '{0, 0, 0, 0};
      record_count = '{0, 0, 0, 0};
      foreach (expiry_count[b]) expiry_count[b] = 0;
      markers_early = 0;
      core_reset(0);
      awaiting_flush = 1;
      flush_record_due = 0;
      flush_record_sent = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20) $display("ERROR at cycle %0d: %s", now, message);
      if (errors == 1) begin
        $display("BENCH FAIL");
        $error("%s", message);
      end
    endfunction

    // Some builds evaluate this call ahead of the branch that guards it, so a null handle is allowed
    function string describe(ctc_tb_lookup lookup);
      if (lookup == null) return "";
      return $sformatf("port %0d tag %04h bank %0d set %0d key %h dir %0d seq %08h ack %08h window %04h flags %02h",
                       lookup.port, lookup.tag, lookup.bank, lookup.set, lookup.seg.key, lookup.seg.dir,
                       lookup.seg.seq, lookup.seg.ack, lookup.seg.window, lookup.seg.flags);
    endfunction

    function string show_record(record_t record);
      return $sformatf("kind %0d key %h ctx %h", record.kind, record.key, record.ctx);
    endfunction

    // Core reset and the flush that follows it

    function void core_reset(longint cycle);
      now = cycle;
      foreach (banks[b]) begin
        lookups_dropped += banks[b].pending.size();
        banks[b].clear();
      end
      outstanding[0].clear();
      outstanding[1].clear();
      model.reset();
      awaiting_flush = 1;
      flush_record_due = 0;
    endfunction

    // With mbist_mode high the core runs March C- instead of the sweep, and sends no flush
    function void core_release(longint cycle, logic bist);
      release_cycle = cycle;
      epochs.restart(cycle);
      awaiting_flush = 1;
      flush_record_due = !bist;
      flush_record_sent = 0;
    endfunction

    // Port events

    function ctc_tb_lookup lookup_accepted(int port, logic [15:0] tag, key_t raw, logic [31:0] seq,
                                           logic [31:0] ack, logic [15:0] window, logic [7:0] flags,
                                           longint cycle);
      ctc_tb_lookup lookup;
      logic [15:0] h;
      int bank;
      now = cycle;
      if (awaiting_flush || cycle <= flush_fill_cycle) begin
        fail($sformatf("lookup accepted on port %0d before the cycle after the flush fill", port));
      end
      lookup = new();
      lookup.id = next_id++;
      lookup.port = port;
      lookup.tag = tag;
      canonical(raw, lookup.seg.key, lookup.seg.dir);
      lookup.seg.seq = seq;
      lookup.seg.ack = ack;
      lookup.seg.window = window;
      lookup.seg.flags = flags;
      h = crc16(lookup.seg.key);
      lookup.bank = bank_of(h);
      lookup.set = set_of(h);
      lookup.accepted = cycle;
      lookup.seen = 0;
      lookup.awaited = 0;
      if (outstanding[port].by_tag.exists(int'(tag))) fail($sformatf("bench reused tag %04h on port %0d", tag, port));
      outstanding[port].put(int'(tag), lookup);

      bank = lookup.bank;
      banks[bank].add_lookup(lookup);
      accepted_count[port]++;
      return lookup;
    endfunction

    function void verdict_seen(int port, logic [15:0] tag, logic [1:0] result, logic [3:0] state,
                               logic dir, longint cycle);
      ctc_tb_lookup lookup;
      int bank;
      now = cycle;
      if (!outstanding[port].by_tag.exists(int'(tag))) begin
        fail($sformatf("verdict on port %0d with tag %04h, which has no lookup outstanding", port, tag));
        return;
      end
      lookup = outstanding[port].by_tag[int'(tag)];
      outstanding[port].drop(int'(tag));
      lookup.seen = 1;
      lookup.observed.result = result;
      lookup.observed.state = state;
      lookup.observed.dir = dir;
      lookup.returned = cycle;
      verdict_count[port]++;
      result_count[result]++;
      if (cycle - lookup.accepted > latency_max) latency_max = int'(cycle - lookup.accepted);
      bank = lookup.bank;
      advance(bank);
    endfunction

    function void record_seen(logic [1:0] kind, key_t key, ctx_t ctx, longint cycle);
      record_t record;
      int bank;
      now = cycle;
      record_count[kind]++;
      if (kind == FT_FLUSH) begin
        if (!flush_record_due) fail("flush record without a core reset before it");
        if (cycle - release_cycle < 512) fail($sformatf("flush record %0d cycles after reset release, before the sweep can end", cycle - release_cycle));
        if (ctx !== '0) fail("flush record with a context that is not zero");
        flush_record_due = 0;
        flush_record_sent = 1;
        flush_record_cycle = cycle;
        return;
      end
      if (flush_record_due) fail($sformatf("record of kind %0d ahead of the flush record", kind));
      record.kind = kind;
      record.key = key;
      record.ctx = ctx;
      bank = bank_of(crc16(key));
      banks[bank].add_record(record, cycle);
      advance(bank);
    endfunction

    // A fill that answers no miss record may reach its bank before or after a lookup of its key
    // that is already queued there, and the two orders leave different states. The bench sends
    // such fills only for keys with nothing in flight, and they are applied at once.
    function void fill_sent(key_t key, ctx_t ctx, logic absent, logic flush, logic unsolicited, longint asked,
                            longint cycle);
      ctc_tb_fill fill;
      logic [15:0] h;
      int bank;
      bit quiet;
      now = cycle;
      // The wait ends at the first marker taken after the flush record has left. A marker that
      // comes earlier, in the same cycle included, answers an older flush and is discarded.
      if (awaiting_flush) begin
        if (flush && flush_record_sent && cycle > flush_record_cycle) begin
          awaiting_flush = 0;
          flush_fill_cycle = cycle;
        end else if (flush) begin
          markers_early++;
        end else begin
          fills_discarded++;
        end
        return;
      end
      if (flush) begin
        fills_discarded++;
        return;
      end
      h = crc16(key);
      if (unsolicited) begin
        bank = bank_of(h);
        quiet = model.find_pending(bank, key) < 0;
        foreach (banks[bank].pending[i]) begin
          if (banks[bank].pending[i].seg.key == key) quiet = 0;
        end
        if (quiet) begin
          fills_dropped++;
          return;
        end
      end
      fill = new();
      fill.key = key;
      fill.ctx = ctx;
      fill.absent = absent;
      fill.unsolicited = unsolicited;
      fill.asked = asked;
      fill.bank = bank_of(h);
      fill.set = set_of(h);
      fill.sent = cycle;
      bank = fill.bank;
      banks[bank].add_fill(fill);
    endfunction

    function void set_timeout(logic [15:0] value);
      model.timeout = value;
    endfunction

    // Ordering
    //
    // A bank's operations come from a few ordered sources: each port's lookups in the order
    // accepted, fills in the order sent, and expiries where the record stream puts them. Before a
    // lookup's verdict is checked, the operations that went ahead of it are found by a depth-first
    // search that merges those sources, tries the lookup itself first at every step, and prunes on
    // every verdict and record that disagrees. Searches allow one more fill each time, so fills are
    // applied as late as what was seen allows. A branch that needs a record still to come is open,
    // and the bank then waits.

    localparam int MATCH = 0;
    localparam int INCOMPLETE = 1;
    localparam int MISMATCH = 2;

    function int match_records(int bank, record_t produced[$], inout int cursor);
      foreach (produced[k]) begin
        if (cursor >= banks[bank].records.size()) return finishing ? MISMATCH : INCOMPLETE;
        if (produced[k] !== banks[bank].records[cursor]) return MISMATCH;
        cursor++;
      end
      return MATCH;
    endfunction

    function int apply_lookup(int bank, ctc_tb_lookup lookup, inout int cursor);
      record_t produced[$];
      verdict_t verdict;
      model.set_epoch(epochs.low(lookup.accepted), epochs.high(lookup.returned));
      model.lookup(bank, lookup.set, lookup.seg, verdict, produced);
      lookup.predicted = verdict;
      if (verdict !== lookup.observed) return MISMATCH;
      return match_records(bank, produced, cursor);
    endfunction

    function int apply_fill(int bank, ctc_tb_fill fill, inout int cursor);
      record_t produced[$];
      record_t record;
      int outcome;
      int way;

      // A fill that answers a miss record comes after the lookup that made that miss, that is
      // after the record has been used
      if (!fill.unsolicited) begin
        for (int i = cursor; i < banks[bank].records.size(); i++) begin
          if (banks[bank].records[i].kind == FT_MISS && banks[bank].records[i].key == fill.key &&
              banks[bank].record_cycle[i] == fill.asked) begin
            return MISMATCH;
          end
        end
      end
      model.set_epoch(epochs.low(fill.sent), epochs.high(now));
      outcome = model.fill(bank, fill.set, fill.key, fill.ctx, fill.absent, -1, produced);
      if (outcome == FILL_CHOICE) begin
        if (cursor >= banks[bank].records.size()) return finishing ? MISMATCH : INCOMPLETE;
        record = banks[bank].records[cursor];
        way = -1;
        for (int w = 0; w < WAYS; w++) begin
          if (record.kind == FT_EVICTION && model.lines[bank][fill.set][w].key == record.key) way = w;
        end
        if (way < 0) return MISMATCH;
        void'(model.fill(bank, fill.set, fill.key, fill.ctx, fill.absent, way, produced));
      end
      return match_records(bank, produced, cursor);
    endfunction

    // The expiry record at the cursor, applied as a mark and an EXPIRE of a line that can be idle
    function int apply_expiry(int bank, inout int cursor);
      record_t produced[$];
      record_t record;
      int set;
      int way;
      if (cursor >= banks[bank].records.size()) return finishing ? MISMATCH : INCOMPLETE;
      record = banks[bank].records[cursor];
      if (record.kind != FT_EXPIRY) return MISMATCH;
      set = set_of(crc16(record.key));
      way = model.find_way(bank, set, record.key);
      if (way < 0) return MISMATCH;
      if (!model.idle_possible(bank, set, way, epochs.high(banks[bank].record_cycle[cursor]))) return MISMATCH;
      model.force_expire(bank, set, way, produced);
      return match_records(bank, produced, cursor);
    endfunction

    function ctc_tb_frame child_frame(ctc_tb_frame parent, int mark, ctc_tb_op op, int cursor);
      ctc_tb_frame frame;
      frame = new();
      frame.fill_next = parent.fill_next;
      frame.other_next = parent.other_next;
      frame.expiries = parent.expiries;
      frame.cursor = cursor;
      frame.choice = 0;
      frame.mark = mark;
      frame.open = 0;
      frame.op = op;
      return frame;
    endfunction

    // Whether an expiry of the head's line, whose record would come after every record seen so far,
    // makes the head's verdict agree. The search then waits for that record and fails once the run
    // ends without it.
    function bit expiry_to_come(int bank, ctc_tb_lookup head, int cursor);
      int way;
      int mark;
      int next;
      int status;
      record_t produced[$];
      if (head == null || finishing || cursor < banks[bank].records.size()) return 0;
      way = model.find_way(bank, head.set, head.seg.key);
      if (way < 0) return 0;
      if (!model.idle_possible(bank, head.set, way, epochs.high(head.returned))) return 0;
      mark = model.checkpoint();
      model.force_expire(bank, head.set, way, produced);
      next = cursor + 1;
      status = apply_lookup(bank, head, next);
      model.rollback(mark);
      if (status == MISMATCH) return 0;
      if (!head.awaited) expiries_awaited++;
      head.awaited = 1;
      return 1;
    endfunction

    // Finds the operations that went ahead of head (or, with no head, those that explain the first
    // record), using at most fill_limit fills and expiry_limit expiry records. On MATCH the model
    // holds their effect and path lists them in order.
    function int search(int bank, ctc_tb_lookup head, int fill_limit, int expiry_limit, output ctc_tb_op path[$],
                        output int consumed);
      ctc_tb_frame stack[$];
      ctc_tb_frame frame;
      ctc_tb_frame child;
      ctc_tb_lookup others[$];
      ctc_tb_lookup other;
      int visited[longint];
      longint memo;
      int budget;
      int mark;
      int status;
      int next;
      int outcome;

      path.delete();
      consumed = 0;
      gave_up = 0;
      if (head != null) begin
        foreach (banks[bank].pending[i]) begin
          if (banks[bank].pending[i].port != head.port && others.size() < 2 * REQ_QUEUE_DEPTH) begin
            others.push_back(banks[bank].pending[i]);
          end
        end
      end

      model.begin_trial();
      frame = new();
      frame.fill_next = 0;
      frame.other_next = 0;
      frame.expiries = 0;
      frame.cursor = 0;
      frame.choice = 0;
      frame.mark = 0;
      frame.open = 0;
      frame.op = null;
      stack.push_back(frame);
      budget = 20000;
      outcome = MISMATCH;

      while (stack.size() > 0) begin
        frame = stack[$];
        if (head == null && frame.cursor > 0) begin
          outcome = MATCH;
          consumed = frame.cursor;
          break;
        end
        budget--;
        if (budget < 0) begin
          gave_up = 1;
          break;
        end
        child = null;
        case (frame.choice)

          // The head itself
          0: begin
            frame.choice = 1;
            if (head != null) begin
              mark = model.checkpoint();
              next = frame.cursor;
              status = apply_lookup(bank, head, next);
              if (status == MATCH) begin
                outcome = MATCH;
                consumed = next;
                break;
              end
              model.rollback(mark);
              if (status == INCOMPLETE) frame.open = 1;
            end
          end

          // An expiry that the record stream puts here, or one whose record is still to come
          1: begin
            frame.choice = 2;
            if (frame.cursor < banks[bank].records.size() && banks[bank].records[frame.cursor].kind == FT_EXPIRY) begin
              if (frame.expiries < expiry_limit) begin
                mark = model.checkpoint();
                next = frame.cursor;
                status = apply_expiry(bank, next);
                if (status == MATCH) begin
                  child = child_frame(frame, mark, make_op(OP_EXPIRY, null, null), next);
                  child.expiries++;
                end else begin
                  model.rollback(mark);
                end
                if (status == INCOMPLETE) frame.open = 1;
              end
            end else if (expiry_to_come(bank, head, frame.cursor)) begin
              frame.open = 1;
            end
          end

          // The next lookup of the other port
          2: begin
            frame.choice = 3;
            if (frame.other_next < others.size()) begin
              other = others[frame.other_next];
              if (!other.seen) begin
                if (!finishing) frame.open = 1;
              end else begin
                mark = model.checkpoint();
                next = frame.cursor;
                status = apply_lookup(bank, other, next);
                if (status == MATCH) begin
                  child = child_frame(frame, mark, make_op(OP_LOOKUP, other, null), next);
                  child.other_next++;
                end else begin
                  model.rollback(mark);
                end
                if (status == INCOMPLETE) frame.open = 1;
              end
            end
          end

          // The next fill
          3: begin
            frame.choice = 4;
            if (frame.fill_next < fill_limit && frame.fill_next < banks[bank].fills.size()) begin
              mark = model.checkpoint();
              next = frame.cursor;
              status = apply_fill(bank, banks[bank].fills[frame.fill_next], next);
              if (status == MATCH) begin
                child = child_frame(frame, mark, make_op(OP_FILL, null, banks[bank].fills[frame.fill_next]), next);
                child.fill_next++;
              end else begin
                model.rollback(mark);
              end
              if (status == INCOMPLETE) frame.open = 1;
            end
          end

          // Every choice tried: back up
          default: begin
            memo = ((longint'(frame.fill_next) * 256 + frame.other_next) * 65536) + frame.cursor;
            visited[memo] = frame.open ? 2 : 1;
            void'(stack.pop_back());
            if (stack.size() > 0) begin
              model.rollback(frame.mark);
              if (frame.open) stack[$].open = 1;
            end else begin
              outcome = frame.open ? INCOMPLETE : MISMATCH;
            end
          end
        endcase

        // The same operations in another order end as they did before; the fills, lookups and
        // records used fix which operations were applied
        if (child != null) begin
          memo = ((longint'(child.fill_next) * 256 + child.other_next) * 65536) + child.cursor;
          if (visited.exists(memo)) begin
            model.rollback(child.mark);
            if (visited[memo] == 2) frame.open = 1;
          end else begin
            stack.push_back(child);
          end
        end
      end

      if (outcome == MATCH) begin
        foreach (stack[i]) begin
          if (stack[i].op != null) path.push_back(stack[i].op);
        end
        if (head != null) path.push_back(make_op(OP_LOOKUP, head, null));
        model.keep_trial();
      end else begin
        model.undo_trial();
        if (gave_up) outcome = MISMATCH;
      end
      return outcome;
    endfunction

    function void remove_pending(int bank, ctc_tb_lookup lookup);
      foreach (banks[bank].pending[i]) begin
        if (banks[bank].pending[i] == lookup) begin
          banks[bank].drop_lookup(i);
          return;
        end
      end
    endfunction

    function void commit(int bank, ctc_tb_op ops[$], int consumed);
      if (bank == trace_bank || trace_bank == NUM_BANKS) begin
        foreach (ops[i]) $display("trace cycle %0d bank %0d: %s", now, bank, show_op(ops[i]));
      end
      foreach (ops[i]) begin
        case (ops[i].kind)
          OP_LOOKUP: remove_pending(bank, ops[i].lookup);
          OP_FILL: begin
            banks[bank].drop_fill();
            fills_applied++;
          end
          default: expiry_count[bank]++;
        endcase
      end
      repeat (consumed) banks[bank].drop_record();
    endfunction

    function string show_op(ctc_tb_op op);
      string text;
      if (op.kind == OP_EXPIRY) begin
        text = "expiry";
      end else if (op.lookup != null) begin
        text = $sformatf("lookup result %0d state %0d, %s", op.lookup.observed.result, op.lookup.observed.state,
                         describe(op.lookup));
      end else begin
        text = $sformatf("fill key %h absent %0d set %0d sent %0d", op.fill.key, op.fill.absent, op.fill.set,
                         op.fill.sent);
      end
      return text;
    endfunction

    // What a bank holds and waits for, at the first error
    function void dump_bank(int bank, int set);
      $display("bank %0d: %0d lookups waiting, %0d fills, %0d records, pending-miss table %0d, epoch %0d..%0d", bank,
               banks[bank].pending.size(), banks[bank].fills.size(), banks[bank].records.size(), model.pending_count(bank),
               epochs.low(now), epochs.high(now));
      foreach (banks[bank].pending[i]) begin
        if (i < 12) $display("  lookup %0d seen %0d result %0d accepted %0d returned %0d %s", i, banks[bank].pending[i].seen,
                             banks[bank].pending[i].observed.result, banks[bank].pending[i].accepted, banks[bank].pending[i].returned,
                             describe(banks[bank].pending[i]));
      end
      foreach (banks[bank].fills[i]) begin
        $display("  fill %0d key %h absent %0d set %0d sent %0d", i, banks[bank].fills[i].key, banks[bank].fills[i].absent,
                 banks[bank].fills[i].set, banks[bank].fills[i].sent);
        for (int w = 0; w < WAYS; w++) begin
          $display("    way %0d valid %0d age %0d..%0d key %h", w, model.lines[bank][banks[bank].fills[i].set][w].valid,
                   model.age_low[bank][banks[bank].fills[i].set][w], model.age_high[bank][banks[bank].fills[i].set][w],
                   model.lines[bank][banks[bank].fills[i].set][w].key);
        end
      end
      foreach (banks[bank].records[i]) begin
        if (i < 12) $display("  record %0d at %0d: %s", i, banks[bank].record_cycle[i], show_record(banks[bank].records[i]));
      end
      for (int i = 0; i < PENDING_MISSES; i++) begin
        if (model.pending_valid[bank][i]) $display("  pending key %h", model.pending_key[bank][i]);
      end
      for (int w = 0; w < WAYS; w++) begin
        $display("  set %0d way %0d valid %0d expiring %0d age %0d..%0d key %h", set, w, model.lines[bank][set][w].valid,
                 model.lines[bank][set][w].expiring, model.age_low[bank][set][w], model.age_high[bank][set][w],
                 model.lines[bank][set][w].key);
      end
    endfunction

    // One step of a bank; returns 1 when something was committed
    function bit step(int bank);
      ctc_tb_lookup head;
      ctc_tb_op path[$];
      int consumed;
      int status;
      int next;
      int expiry_records;
      record_t record;
      int set;
      bit quiet;

      // An expiry whose key no outstanding lookup or queued fill touches can be applied at once
      if (banks[bank].records.size() > 0 && banks[bank].records[0].kind == FT_EXPIRY && banks[bank].pending.size() > 0) begin
        record = banks[bank].records[0];
        set = set_of(crc16(record.key));
        quiet = 1;
        foreach (banks[bank].pending[i]) begin
          if (banks[bank].pending[i].seg.key == record.key) quiet = 0;
        end
        foreach (banks[bank].fills[i]) begin
          if (banks[bank].fills[i].set == set) quiet = 0;
        end
        if (quiet) begin
          model.begin_trial();
          next = 0;
          if (apply_expiry(bank, next) == MATCH) begin
            model.keep_trial();
            path.push_back(make_op(OP_EXPIRY, null, null));
            commit(bank, path, next);
            return 1;
          end
          model.undo_trial();
        end
      end

      head = null;
      if (banks[bank].pending.size() > 0) begin
        head = banks[bank].pending[0];
        if (!head.seen) begin
          if (finishing) begin
            fail($sformatf("no verdict for %s", describe(head)));
            banks[bank].drop_lookup(0);
            return 1;
          end
          return 0;
        end
      end else if (banks[bank].records.size() == 0) begin
        if (!finishing || banks[bank].fills.size() == 0) return 0;

        // End of run: a fill that nothing forced
        model.begin_trial();
        next = 0;
        if (apply_fill(bank, banks[bank].fills[0], next) == MATCH) begin
          model.keep_trial();
          path.push_back(make_op(OP_FILL, null, banks[bank].fills[0]));
          commit(bank, path, 0);
          return 1;
        end
        model.undo_trial();
        fail($sformatf("bank %0d fill of key %h leaves a record that never came", bank, banks[bank].fills[0].key));
        banks[bank].drop_fill();
        return 1;
      end

      // Fills and expiries as late as possible: the fewest that explain what was seen. An expiry
      // taken early can end a line that a later lookup of the same port, not yet searched, still hit.
      expiry_records = 0;
      foreach (banks[bank].records[i]) begin
        if (banks[bank].records[i].kind == FT_EXPIRY) expiry_records++;
      end
      status = MISMATCH;
      for (int fill_limit = 0; fill_limit <= banks[bank].fills.size(); fill_limit++) begin
        for (int expiry_limit = 0; expiry_limit <= expiry_records; expiry_limit++) begin
          status = search(bank, head, fill_limit, expiry_limit, path, consumed);
          if (status != MISMATCH || gave_up) break;
        end
        if (status != MISMATCH || gave_up) break;
      end
      if (status == MATCH) begin
        if (path.size() > 1) reorders++;
        commit(bank, path, consumed);
        return 1;
      end
      if (status == INCOMPLETE) return 0;
      if (gave_up) fail($sformatf("bank %0d: the search for an order of operations gave up", bank));

      // Nothing explains what the design did
      if (head != null) begin
        model.begin_trial();
        next = 0;
        void'(apply_lookup(bank, head, next));
        model.undo_trial();
        fail($sformatf("verdict result %0d state %0d dir %0d, model expects result %0d state %0d dir %0d, for %s",
                       head.observed.result, head.observed.state, head.observed.dir, head.predicted.result,
                       head.predicted.state, head.predicted.dir, describe(head)));
        if (errors == 1) dump_bank(bank, head.set);
        model.set_epoch(epochs.low(head.accepted), epochs.high(head.returned));
        model.lookup(bank, head.set, head.seg, head.predicted, single_records);
        single_records.delete();
        if (head.observed.result == RES_MISS && banks[bank].records.size() > 0 && banks[bank].records[0].kind == FT_MISS &&
            banks[bank].records[0].key == head.seg.key) begin
          banks[bank].drop_record();
        end
        banks[bank].drop_lookup(0);
        return 1;
      end
      fail($sformatf("bank %0d record that no operation explains: %s", bank, show_record(banks[bank].records[0])));
      if (errors == 1) dump_bank(bank, set_of(crc16(banks[bank].records[0].key)));
      banks[bank].drop_record();
      return 1;
    endfunction

    function void advance(int bank);
      while (step(bank)) begin
      end
    endfunction

    // Called every few hundred cycles: a verdict may not wait for ever
    function void check_progress(longint cycle);
      ctc_tb_lookup waiting[int];
      int late[$];
      now = cycle;
      for (int port = 0; port < 2; port++) begin
        waiting = outstanding[port].by_tag;
        late.delete();
        foreach (waiting[tag]) begin
          if (cycle - waiting[tag].accepted > longint'(verdict_wait_limit)) late.push_back(tag);
        end
        foreach (late[i]) begin
          fail($sformatf("no verdict after %0d cycles for %s", verdict_wait_limit, describe(waiting[late[i]])));
          outstanding[port].drop(late[i]);
        end
      end
    endfunction

    // End of a run: the design is idle and every record is in
    function void finish(longint cycle);
      now = cycle;
      finishing = 1;
      foreach (banks[b]) advance(b);
      foreach (banks[b]) begin
        if (banks[b].pending.size() + banks[b].records.size() + banks[b].fills.size() > 0) begin
          fail($sformatf("bank %0d left open at the end: %0d lookups, %0d records, %0d fills", b,
                         banks[b].pending.size(), banks[b].records.size(), banks[b].fills.size()));
        end
      end
      outstanding[0].clear();
      outstanding[1].clear();
      finishing = 0;
    endfunction

    function int outstanding_count();
      return outstanding[0].by_tag.size() + outstanding[1].by_tag.size();
    endfunction

    function int unexplained();
      int count;
      count = 0;
      foreach (banks[b]) count += banks[b].pending.size() + banks[b].records.size();
      return count;
    endfunction
  endclass

  // March C- end check: each macro watcher adds the words whose last write was not zero
  int macro_check_round = 0;
  int macro_check_count = 0;
  int macro_words_not_zero = 0;

endpackage
