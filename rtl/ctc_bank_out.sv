// Queues behind the bank pipeline: verdicts, outbound records, expire requests and pending misses.
// The scheduler reserves room in these queues when an operation issues and stage C2 fills or releases
// it, so no result ever meets a full queue. Verdicts and records leave on credits from the top.
// The pending-miss table is searched in the C1 cycle and changed at the end of C2, one operation at a
// time, so every lookup and fill sees the table as the slots before it left it.
module ctc_bank_out
  import ctc_pkg::*;
#(
  localparam int RECORD_CTX_W = 128 + B_RESYNC1 + 1 + 2
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_enable,

  // Issue
  input  logic                     lookup_take,
  input  logic                     fill_take,
  input  logic                     age_take,
  input  logic                     expire_take,
  input  logic [KEY_W-1:0]         issue_key,
  output logic                     record_room,
  output logic                     verdict_room,
  output logic                     expire_room,

  // Expire queue head
  output logic                     expire_valid,
  output logic [SET_W-1:0]         expire_set,
  output logic                     expire_way,

  // Stage C2
  output logic                     pending,
  output logic                     pending_full,
  input  logic                     pending_insert,
  input  logic                     pending_clear,
  input  logic [KEY_W-1:0]         pending_key,
  input  logic                     verdict_push,
  input  logic                     verdict_port,
  input  logic [TAG_W-1:0]         verdict_tag,
  input  logic [1:0]               verdict_result,
  input  logic [3:0]               verdict_state,
  input  logic                     verdict_dir,
  input  logic                     record_push,
  input  logic                     record_release,
  input  logic [1:0]               record_type,
  input  logic [KEY_W-1:0]         record_key,
  input  logic [RECORD_CTX_W-1:0]  record_ctx,
  input  logic [WAYS-1:0]          expire_push,
  input  logic [SET_W-1:0]         expire_push_set,
  input  logic                     age_finish,

  // Verdicts to the top
  output logic                     vd_valid,
  output logic                     vd_port,
  output logic [TAG_W-1:0]         vd_tag,
  output logic [1:0]               vd_result,
  output logic [3:0]               vd_state,
  output logic                     vd_dir,
  input  logic [1:0]               vd_credit,

  // Records to the top
  output logic                     ob_valid,
  output logic [1:0]               ob_type,
  output logic [KEY_W-1:0]         ob_key,
  output logic [CTX_W-1:0]         ob_ctx,
  input  logic                     ob_credit
);

  // Checks start at the first reset, because simulation may begin in any state
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // Two lookups can be in the pipeline when the FIFO drains, so four entries keep the slots full.
  localparam int VERDICT_DEPTH = 4;
  localparam int VERDICT_W = 1 + TAG_W + 2 + 4 + 1;
  localparam int VERDICT_PTR_W = $clog2(VERDICT_DEPTH);
  localparam int VERDICT_CREDIT_W = $clog2(VERDICT_CREDITS + 1);
  localparam int RECORD_W = 2 + KEY_W + RECORD_CTX_W;
  localparam int CTX_ZERO_W = CTX_TCLASS_LSB - (RECORD_CTX_W - 2);
  localparam int RECORD_PTR_W = $clog2(OUTBOUND_DEPTH);
  localparam int RECORD_CREDIT_W = $clog2(OUTBOUND_CREDITS + 1);
  localparam int EXPIRE_W = SET_W + 1;
  localparam int EXPIRE_PTR_W = $clog2(EXPIRE_DEPTH);

  // Credit inputs
  logic [1:0] vd_credit_in;
  logic       ob_credit_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vd_credit_in <= '0;
      ob_credit_in <= 1'b0;
    end else begin
      vd_credit_in <= vd_credit;
      ob_credit_in <= ob_credit;
    end
  end

  // Verdict FIFO
  logic [VERDICT_DEPTH-1:0][VERDICT_W-1:0] verdict_entry;
  logic [VERDICT_PTR_W-1:0]                verdict_head;
  logic [VERDICT_PTR_W-1:0]                verdict_tail;
  logic [VERDICT_PTR_W:0]                  verdict_count;
  logic [VERDICT_PTR_W:0]                  verdict_used;
  logic [1:0][VERDICT_CREDIT_W-1:0]        verdict_credits;
  logic [VERDICT_W-1:0]                    verdict_oldest;
  logic                                    verdict_oldest_port;
  logic                                    verdict_send;

  for (genvar i = 0; i < VERDICT_DEPTH; i++) begin : g_verdict_entry
    logic                 entry_clk;
    logic [VERDICT_W-1:0] entry;

    ctc_clock_gate u_gate (
      .clk         (clk),
      .enable      (verdict_push & (verdict_tail == VERDICT_PTR_W'(i))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {verdict_port, verdict_tag, verdict_result, verdict_state, verdict_dir};
    end

    assign verdict_entry[i] = entry;
  end

  assign verdict_oldest = verdict_entry[verdict_head];
  assign verdict_oldest_port = verdict_oldest[VERDICT_W-1];
  assign verdict_send = (verdict_count != '0) & (verdict_credits[verdict_oldest_port] != '0);
  assign verdict_room = verdict_used < (VERDICT_PTR_W + 1)'(VERDICT_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_head <= '0;
      verdict_tail <= '0;
      verdict_count <= '0;
      verdict_used <= '0;
      vd_valid <= 1'b0;
    end else begin
      verdict_head <= verdict_head + VERDICT_PTR_W'(verdict_send);
      verdict_tail <= verdict_tail + VERDICT_PTR_W'(verdict_push);
      verdict_count <= verdict_count + (VERDICT_PTR_W + 1)'(verdict_push)
                     - (VERDICT_PTR_W + 1)'(verdict_send);
      verdict_used <= verdict_used + (VERDICT_PTR_W + 1)'(lookup_take)
                    - (VERDICT_PTR_W + 1)'(verdict_send);
      vd_valid <= verdict_send;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_verdict_credit
    logic spend;

    assign spend = verdict_send & (verdict_oldest_port == 1'(p));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        verdict_credits[p] <= VERDICT_CREDIT_W'(VERDICT_CREDITS);
      end else begin
        verdict_credits[p] <= verdict_credits[p] + VERDICT_CREDIT_W'(vd_credit_in[p])
                            - VERDICT_CREDIT_W'(spend);
      end
    end
  end

  logic verdict_out_clk;

  ctc_clock_gate u_verdict_out_gate (
    .clk         (clk),
    .enable      (verdict_send),
    .test_enable (test_enable),
    .gclk        (verdict_out_clk)
  );

  always_ff @(posedge verdict_out_clk) begin
    {vd_port, vd_tag, vd_result, vd_state, vd_dir} <= verdict_oldest;
  end

  verdict_without_credit : assert property (
    @(posedge clk) disable iff (!reset_n || !checking)
    verdict_send |-> verdict_credits[verdict_oldest_port] != '0
  );

  verdict_fifo_overflow : assert property (
    @(posedge clk) disable iff (!reset_n || !checking)
    verdict_push |-> verdict_count < (VERDICT_PTR_W + 1)'(VERDICT_DEPTH)
  );

  // Outbound queue
  logic [OUTBOUND_DEPTH-1:0][RECORD_W-1:0] record_entry;
  logic [RECORD_PTR_W-1:0]                 record_head;
  logic [RECORD_PTR_W-1:0]                 record_tail;
  logic [RECORD_PTR_W:0]                   record_count;
  logic [RECORD_PTR_W:0]                   record_used;
  logic [RECORD_CREDIT_W-1:0]              record_credits;
  logic                                    record_send;
  logic                                    record_reserve;

  for (genvar i = 0; i < OUTBOUND_DEPTH; i++) begin : g_record_entry
    logic                entry_clk;
    logic [RECORD_W-1:0] entry;

    ctc_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_push & (record_tail == RECORD_PTR_W'(i))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {record_type, record_key, record_ctx};
    end

    assign record_entry[i] = entry;
  end

  assign record_reserve = lookup_take | fill_take | expire_take;
  assign record_send = (record_count != '0) & (record_credits != '0);
  assign record_room = record_used < (RECORD_PTR_W + 1)'(OUTBOUND_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      record_used <= '0;
      record_credits <= RECORD_CREDIT_W'(OUTBOUND_CREDITS);
      ob_valid <= 1'b0;
    end else begin
      record_head <= record_head + RECORD_PTR_W'(record_send);
      record_tail <= record_tail + RECORD_PTR_W'(record_push);
      record_count <= record_count + (RECORD_PTR_W + 1)'(record_push) - (RECORD_PTR_W + 1)'(record_send);
      record_used <= record_used + (RECORD_PTR_W + 1)'(record_reserve)
                   - (RECORD_PTR_W + 1)'(record_release) - (RECORD_PTR_W + 1)'(record_send);
      record_credits <= record_credits + RECORD_CREDIT_W'(ob_credit_in) - RECORD_CREDIT_W'(record_send);
      ob_valid <= record_send;
    end
  end

  logic record_out_clk;

  ctc_clock_gate u_record_out_gate (
    .clk         (clk),
    .enable      (record_send),
    .test_enable (test_enable),
    .gclk        (record_out_clk)
  );

  logic [RECORD_CTX_W-1:0] ob_ctx_kept;

  always_ff @(posedge record_out_clk) begin
    {ob_type, ob_key, ob_ctx_kept} <= record_entry[record_head];
  end

  // State B bits 63:47 of a context are zero by the line layout
  assign ob_ctx = {ob_ctx_kept[RECORD_CTX_W-1 -: 2], CTX_ZERO_W'(0), ob_ctx_kept[RECORD_CTX_W-3:0]};

  outbound_queue_overflow : assert property (
    @(posedge clk) disable iff (!reset_n || !checking)
    record_push |-> record_count < (RECORD_PTR_W + 1)'(OUTBOUND_DEPTH)
  );

  // Expire queue
  logic [EXPIRE_DEPTH-1:0][EXPIRE_W-1:0] expire_entry;
  logic [EXPIRE_PTR_W-1:0]               expire_head;
  logic [EXPIRE_PTR_W-1:0]               expire_tail;
  logic [EXPIRE_PTR_W-1:0]               expire_second;
  logic [EXPIRE_PTR_W:0]                 expire_count;
  logic                                  age_in_flight;
  logic [EXPIRE_PTR_W:0]                 expire_claimed;

  assign expire_second = expire_tail + EXPIRE_PTR_W'(expire_push[0]);

  for (genvar i = 0; i < EXPIRE_DEPTH; i++) begin : g_expire_entry
    logic                load0;
    logic                load1;
    logic                entry_clk;
    logic [EXPIRE_W-1:0] entry;

    assign load0 = expire_push[0] & (expire_tail == EXPIRE_PTR_W'(i));
    assign load1 = expire_push[1] & (expire_second == EXPIRE_PTR_W'(i));

    ctc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load0 | load1),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {expire_push_set, !load0};
    end

    assign expire_entry[i] = entry;
  end

  // An AGE in flight holds two entries until C2 says how many it used.
  assign expire_claimed = expire_count + (age_in_flight ? (EXPIRE_PTR_W + 1)'(2) : '0);
  assign expire_room = expire_claimed <= (EXPIRE_PTR_W + 1)'(EXPIRE_DEPTH - 2);
  assign expire_valid = expire_count != '0;
  assign {expire_set, expire_way} = expire_entry[expire_head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expire_head <= '0;
      expire_tail <= '0;
      expire_count <= '0;
      age_in_flight <= 1'b0;
    end else begin
      expire_head <= expire_head + EXPIRE_PTR_W'(expire_take);
      expire_tail <= expire_tail + EXPIRE_PTR_W'(expire_push[0]) + EXPIRE_PTR_W'(expire_push[1]);
      expire_count <= expire_count + (EXPIRE_PTR_W + 1)'(expire_push[0]) + (EXPIRE_PTR_W + 1)'(expire_push[1])
                    - (EXPIRE_PTR_W + 1)'(expire_take);
      age_in_flight <= age_take | (age_in_flight & !age_finish);
    end
  end

  // Pending-miss table
  logic [PENDING_MISSES-1:0][KEY_W-1:0] pending_entry;
  logic [PENDING_MISSES-1:0]            pending_valid;
  logic [PENDING_MISSES-1:0]            pending_match;
  logic [PENDING_MISSES-1:0]            pending_found;
  logic [PENDING_MISSES-1:0]            pending_free;

  // Inserts take the lowest free entry
  always_comb begin
    logic lower_full;
    lower_full = 1'b1;
    for (int i = 0; i < PENDING_MISSES; i++) begin
      pending_free[i] = lower_full & !pending_valid[i];
      lower_full = lower_full & pending_valid[i];
    end
  end

  for (genvar i = 0; i < PENDING_MISSES; i++) begin : g_pending_entry
    logic             load;
    logic             entry_clk;
    logic [KEY_W-1:0] entry;

    assign pending_match[i] = pending_valid[i] & (pending_entry[i] == issue_key);
    assign load = pending_insert & pending_free[i];

    ctc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= pending_key;
    end

    assign pending_entry[i] = entry;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_valid[i] <= 1'b0;
      end else if (load) begin
        pending_valid[i] <= 1'b1;
      end else if (pending_clear & pending_found[i]) begin
        pending_valid[i] <= 1'b0;
      end
    end
  end

  // The search result taken at the end of the C1 cycle is what stage C2 uses.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_found <= '0;
      pending <= 1'b0;
    end else begin
      pending_found <= pending_match;
      pending <= |pending_match;
    end
  end

  assign pending_full = &pending_valid;

endmodule
