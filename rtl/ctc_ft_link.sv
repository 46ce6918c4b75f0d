// Flow-table links: outbound records from the banks and fills into them
// Each bank's records wait in a two-entry buffer beside the bank, which its OUTBOUND_CREDITS
// reserve. A scheduler at the east end grants one waiting record a cycle, and the granted record
// joins a merge chain along the spine into the east-end buffer, which feeds the ft_out register
// through a spare register. Grants to the eastern banks are delayed by the chain stages they skip,
// so every grant reaches the east-end buffer exactly SEGMENTS + 3 cycles later, no two records meet
// in the chain, and each bank's records leave in order. Fills are hashed at the east end and
// broadcast to their bank with fill credits. After the banks' sweep a flush record goes out, and
// fills are dropped until the engine's flush marker has come back.
module ctc_ft_link
  import ctc_pkg::*;
#(
  localparam int RECORD_W = 2 + KEY_W + CTX_W
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                port_open,
  input  logic                                mbist_mode,

  // Bank side
  input  logic [NUM_BANKS-1:0]                ob_valid,
  input  logic [NUM_BANKS-1:0][RECORD_W-1:0]  ob_record,
  output logic [NUM_BANKS-1:0]                ob_credit,
  output logic [NUM_BANKS-1:0]                fill_valid,
  output logic [SET_W-1:0]                    fill_set,
  output logic [KEY_W-1:0]                    fill_key,
  output logic [CTX_W-1:0]                    fill_ctx,
  output logic                                fill_absent,
  input  logic [NUM_BANKS-1:0]                fill_credit,
  input  logic [NUM_BANKS-1:0]                init_done,

  // Flow-table requests
  output logic                                ft_out_valid,
  input  logic                                ft_out_ready,
  output logic [1:0]                          ft_out_type,
  output logic [KEY_W-1:0]                    ft_out_key,
  output logic [CTX_W-1:0]                    ft_out_ctx,

  // Flow-table fills
  input  logic                                ft_in_valid,
  output logic                                ft_in_ready,
  input  logic [KEY_W-1:0]                    ft_in_key,
  input  logic [CTX_W-1:0]                    ft_in_ctx,
  input  logic                                ft_in_absent,
  input  logic                                ft_in_flush,

  // Start-up state
  output logic                                swept,
  output logic                                run
);

  // Checks start at the first reset, because simulation may begin in any state
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Banks 0 to NORTH-1 face the spine from the north, west to east, and the rest from the south.
  // The merge chain has one register for every two columns.
  localparam int NORTH = (NUM_BANKS + 1) / 2;
  localparam int SEGMENTS = (NORTH + 1) / 2;
  // The east end holds EAST_DEPTH records, one of them in the spare register. A grant's slot is
  // held from the grant to the pop out of the buffer, SEGMENTS + 5 cycles, so eight slots let the
  // scheduler grant a record every cycle at every allowed bank count.
  localparam int EAST_DEPTH = 8;
  localparam int EAST_COUNT_W = $clog2(EAST_DEPTH + 1);
  localparam int BUFFER_COUNT_W = $clog2(EAST_DEPTH);
  localparam int WAITING_W = $clog2(OUTBOUND_CREDITS + 1);
  localparam int FILL_CREDIT_W = $clog2(FILL_QUEUE_DEPTH + 1);

  function automatic int segment(int bank);
    return ((bank < NORTH) ? bank : bank - NORTH) / 2;
  endfunction

  logic                                  flush_loaded;
  logic                                  flush_sent;
  logic [NUM_BANKS-1:0]                  init_mid;
  logic                                  out_transfer;
  logic                                  fill_transfer;
  logic                                  sweep_done;

  // Start-up
  assign sweep_done = &init_mid && !mbist_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_mid <= '0;
      swept <= 1'b0;
      flush_sent <= 1'b0;
      run <= 1'b0;
    end else begin
      init_mid <= init_done;
      if (sweep_done) begin
        swept <= 1'b1;
      end
      if (flush_loaded && out_transfer) begin
        flush_sent <= 1'b1;
      end
      if (fill_transfer && ft_in_flush && flush_sent) begin
        run <= 1'b1;
      end
    end
  end

  // Fills

  logic                                  fill_space;
  logic                                  fill_keep;
  logic                                  fill_clk;
  logic                                  fill_held;
  logic [KEY_W-1:0]                      held_key;
  logic [CTX_W-1:0]                      held_ctx;
  logic                                  held_absent;
  logic [NUM_BANKS-1:0]                  held_banks;
  logic [NUM_BANKS-1:0]                  credit_left;
  logic [SET_W-1:0]                      held_set;
  logic                                  fill_grant;
  logic [NUM_BANKS-1:0]                  fill_credit_mid;
  logic [NUM_BANKS-1:0][FILL_CREDIT_W-1:0] fill_credits;
  logic                                  fill_held_next;

  assign ft_in_ready = fill_space && port_open;
  assign fill_transfer = ft_in_valid && ft_in_ready;
  assign fill_keep = fill_transfer && run && !ft_in_flush;

  // Held fill
  ctc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_keep),
    .test_enable (test_enable),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    held_key <= ft_in_key;
    held_ctx <= ft_in_ctx;
    held_absent <= ft_in_absent;
  end

  ctc_hash u_hash (
    .key   (held_key),
    .banks (held_banks),
    .set   (held_set)
  );

  assign fill_grant = fill_held && (held_banks & credit_left) != '0;
  assign fill_held_next = (fill_held && !fill_grant) || fill_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
      fill_space <= 1'b0;
      fill_credit_mid <= '0;
      fill_valid <= '0;
    end else begin
      fill_held <= fill_held_next;
      fill_space <= !fill_held_next && (swept || sweep_done);
      fill_credit_mid <= fill_credit;
      for (int b = 0; b < NUM_BANKS; b++) begin
        fill_valid[b] <= fill_grant && held_banks[b];
      end
    end
  end

  // Fill credits
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fill_credit
    logic                     taken;
    logic [FILL_CREDIT_W-1:0] kept;
    logic [FILL_CREDIT_W-1:0] spent;

    assign taken = fill_grant && held_banks[b];
    assign credit_left[b] = fill_credits[b] != '0;
    assign kept = fill_credits[b] + FILL_CREDIT_W'(fill_credit_mid[b]);
    assign spent = kept - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_credits[b] <= FILL_CREDIT_W'(FILL_QUEUE_DEPTH);
      end else begin
        fill_credits[b] <= taken ? spent : kept;
      end
    end

    a_fill_credit_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(fill_credit_mid[b] && fill_credits[b] == FILL_CREDIT_W'(FILL_QUEUE_DEPTH)));
    a_fill_credit_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(taken && fill_credits[b] == '0));
  end

  // Broadcast from the spine midpoint
  always_ff @(posedge clk) begin
    fill_set <= held_set;
    fill_key <= held_key;
    fill_ctx <= held_ctx;
    fill_absent <= held_absent;
  end

  // Outbound records

  logic [NUM_BANKS-1:0]                  notice_mid;
  logic [NUM_BANKS-1:0]                  grant_local;
  logic [NUM_BANKS-1:0][RECORD_W-1:0]    local_head;
  logic [NUM_BANKS-1:0][WAITING_W-1:0]   waiting;
  logic [NUM_BANKS-1:0]                  has_waiting;
  logic [NUM_BANKS-1:0]                  after_last;
  logic [NUM_BANKS-1:0]                  masked;
  logic [NUM_BANKS-1:0]                  choice;
  logic [NUM_BANKS-1:0]                  pick;
  logic                                  issue;
  logic [NUM_BANKS-1:0]                  grant_east;
  logic [NUM_BANKS-1:0]                  grant_mid;
  logic [EAST_COUNT_W-1:0]               in_flight;
  logic [EAST_COUNT_W-1:0]               east_held;
  logic [BUFFER_COUNT_W-1:0]             east_count;
  logic [RECORD_W-1:0]                   east_head;
  logic                                  east_pop;
  logic                                  spare_valid;
  logic [SEGMENTS-1:0]                   chain_valid;
  logic [SEGMENTS-1:0][RECORD_W-1:0]     chain_record;
  logic                                  arrival;

  // Buffers beside the banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_local
    logic [WAITING_W-1:0] count;

    ctc_fifo #(
      .WIDTH (RECORD_W),
      .DEPTH (OUTBOUND_CREDITS)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .push        (ob_valid[b]),
      .push_data   (ob_record[b]),
      .pop         (grant_local[b]),
      .head        (local_head[b]),
      .count       (count)
    );

    a_granted_record_waits : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(grant_local[b] && count == '0));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_mid <= '0;
      ob_credit <= '0;
    end else begin
      notice_mid <= ob_valid;
      ob_credit <= grant_local;
    end
  end

  // Scheduler at the east end
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_waiting
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[b] <= '0;
      end else begin
        waiting[b] <= waiting[b] + WAITING_W'(notice_mid[b]) - WAITING_W'(issue && pick[b]);
      end
    end

    assign has_waiting[b] = waiting[b] != '0;

    a_waiting_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(notice_mid[b] && waiting[b] == WAITING_W'(OUTBOUND_CREDITS)));
  end

  assign masked = has_waiting & after_last;
  assign choice = (masked != '0) ? masked : has_waiting;
  assign pick = choice & ~(choice - 1'b1);
  assign east_held = EAST_COUNT_W'(east_count) + EAST_COUNT_W'(spare_valid);
  assign issue = flush_loaded && has_waiting != '0 && (east_held + in_flight) < EAST_COUNT_W'(EAST_DEPTH);
  assign arrival = chain_valid[SEGMENTS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_east <= '0;
      grant_mid <= '0;
      after_last <= '1;
      in_flight <= '0;
    end else begin
      grant_east <= issue ? pick : '0;
      grant_mid <= grant_east;
      if (issue) begin
        after_last <= ~(pick | (pick - 1'b1));
      end
      in_flight <= in_flight + EAST_COUNT_W'(issue) - EAST_COUNT_W'(arrival);
    end
  end

  a_in_flight_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) (east_held + in_flight) <= EAST_COUNT_W'(EAST_DEPTH));

  // Grant delay: one stage more for every chain register that a bank's record skips
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_grant_delay
    localparam int STAGES = segment(b) + 1;

    logic [STAGES-1:0] delay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay <= '0;
      end else begin
        delay[0] <= grant_mid[b];
        for (int i = 1; i < STAGES; i++) begin
          delay[i] <= delay[i-1];
        end
      end
    end

    assign grant_local[b] = delay[STAGES-1];
  end

  // Merge chain, west to east
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_chain
    logic                inject_valid;
    logic [RECORD_W-1:0] inject_record;
    logic                upstream_valid;
    logic [RECORD_W-1:0] upstream_record;

    always_comb begin
      inject_valid = 1'b0;
      inject_record = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (segment(b) == s) begin
          inject_valid = inject_valid | grant_local[b];
          inject_record = inject_record | ({RECORD_W{grant_local[b]}} & local_head[b]);
        end
      end
    end

    if (s == 0) begin : g_first
      assign upstream_valid = 1'b0;
      assign upstream_record = '0;
    end else begin : g_next
      assign upstream_valid = chain_valid[s-1];
      assign upstream_record = {RECORD_W{chain_valid[s-1]}} & chain_record[s-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_valid[s] <= 1'b0;
      end else begin
        chain_valid[s] <= upstream_valid | inject_valid;
      end
    end

    always_ff @(posedge clk) begin
      chain_record[s] <= upstream_record | inject_record;
    end

    a_no_collision : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(upstream_valid && inject_valid));
  end

  // East-end buffer
  ctc_fifo #(
    .WIDTH (RECORD_W),
    .DEPTH (EAST_DEPTH - 1)
  ) u_east (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (arrival),
    .push_data   (chain_record[SEGMENTS-1]),
    .pop         (east_pop),
    .head        (east_head),
    .count       (east_count)
  );

  // Output register and its spare; the flush record goes first
  // The buffer pops whenever the spare is empty, into the spare while ft_out is stalled, so that
  // ft_out_ready steers only these two registers and never the buffer's pointers and level, which
  // it cannot reach within its port budget. Records leave ft_out on the same cycles as they would
  // without the spare. The spare loads on every pop, to keep ft_out_ready off its clock gate.
  logic                out_valid;
  logic                out_free;
  logic                flush_load;
  logic                out_load;
  logic                out_clk;
  logic                spare_clk;
  logic [1:0]          out_type;
  logic [RECORD_W-3:0] out_record;
  logic [RECORD_W-1:0] spare_record;

  assign out_transfer = ft_out_valid && ft_out_ready;
  assign out_free = !out_valid || out_transfer;
  assign flush_load = out_free && swept && !flush_loaded;
  assign east_pop = flush_loaded && !spare_valid && east_count != '0;
  assign out_load = flush_load || (out_free && (spare_valid || east_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      flush_loaded <= 1'b0;
    end else begin
      out_valid <= out_load || !out_free;
      spare_valid <= !out_free && (spare_valid || east_pop);
      if (flush_load) begin
        flush_loaded <= 1'b1;
      end
    end
  end

  // The record type is reset, so that ft_out_type is never unknown after reset, and the gate opens
  // during reset to let that happen.
  ctc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  ctc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (east_pop),
    .test_enable (test_enable),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_record <= east_head;
  end

  // The selects are registers alone: before the flush record has loaded, nothing else can load.
  always_ff @(posedge out_clk) begin
    if (!flush_loaded) begin
      out_record <= '0;
    end else if (spare_valid) begin
      out_record <= spare_record[RECORD_W-3:0];
    end else begin
      out_record <= east_head[RECORD_W-3:0];
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_type <= FT_MISS;
    end else if (!flush_loaded) begin
      out_type <= FT_FLUSH;
    end else if (spare_valid) begin
      out_type <= spare_record[RECORD_W-1 -: 2];
    end else begin
      out_type <= east_head[RECORD_W-1 -: 2];
    end
  end

  assign ft_out_valid = out_valid && port_open;
  assign ft_out_type = out_type;
  assign ft_out_key = out_record[CTX_W +: KEY_W];
  assign ft_out_ctx = out_record[CTX_W-1:0];

endmodule
