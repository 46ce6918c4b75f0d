// Input queues of one bank.
// Each port's request is captured at the bank edge and then joins a queue that takes both
// ports in one cycle, port 0 first. While that queue is empty the scheduler may take a request straight
// from the edge registers. Fills are captured the same way and wait in a queue of two.
module ctc_bank_inq
  import ctc_pkg::*;
#(
  localparam int PAYLOAD_W = 128 + B_RESYNC0 + 2
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // Lookup requests
  input  logic                 req0_valid,
  input  logic [SET_W-1:0]     req0_set,
  input  logic                 req0_dir,
  input  logic [KEY_W-1:0]     req0_key,
  input  logic [SEQ_W-1:0]     req0_seq,
  input  logic [SEQ_W-1:0]     req0_ack,
  input  logic [WIN_W-1:0]     req0_window,
  input  logic [FLAGS_W-1:0]   req0_flags,
  input  logic [TAG_W-1:0]     req0_tag,
  input  logic                 req1_valid,
  input  logic [SET_W-1:0]     req1_set,
  input  logic                 req1_dir,
  input  logic [KEY_W-1:0]     req1_key,
  input  logic [SEQ_W-1:0]     req1_seq,
  input  logic [SEQ_W-1:0]     req1_ack,
  input  logic [WIN_W-1:0]     req1_window,
  input  logic [FLAGS_W-1:0]   req1_flags,
  input  logic [TAG_W-1:0]     req1_tag,
  output logic                 req_credit,

  // Fills
  input  logic                 fill_valid,
  input  logic [SET_W-1:0]     fill_set,
  input  logic [KEY_W-1:0]     fill_key,
  input  logic [CTX_W-1:0]     fill_ctx,
  input  logic                 fill_absent,
  output logic                 fill_credit,

  // Oldest lookup
  output logic                 lookup_valid,
  output logic [SET_W-1:0]     lookup_set,
  output logic [KEY_W-1:0]     lookup_key,
  output logic [PAYLOAD_W-1:0] lookup_request,
  input  logic                 lookup_take,
  output logic                 lookup_backlog,

  // Oldest fill
  output logic                 fill_head_valid,
  output logic [SET_W-1:0]     fill_head_set,
  output logic [KEY_W-1:0]     fill_head_key,
  output logic [PAYLOAD_W-1:0] fill_head_ctx,
  output logic                 fill_head_absent,
  input  logic                 fill_take
);

  // Checks start at the first reset, because simulation may begin in any state
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // A request is kept in the layout of a miss record's context, with its tag and port above.
  // A fill keeps state A, state B up to the originator bit, and the timeout class.
  localparam int REQUEST_TAG_LSB = MISS_DIR + 1;
  localparam int REQUEST_PORT = REQUEST_TAG_LSB + TAG_W;
  localparam int ARRIVAL_W = SET_W + KEY_W + REQUEST_PORT;
  localparam int LOOKUP_W = ARRIVAL_W + 1;
  localparam int FILL_W = SET_W + KEY_W + PAYLOAD_W + 1;
  localparam int LOOKUP_PTR_W = $clog2(REQ_QUEUE_DEPTH);
  localparam int FILL_PTR_W = $clog2(FILL_QUEUE_DEPTH);

  // Edge registers
  logic                req0_clk;
  logic                req1_clk;
  logic                fill_clk;
  logic                in0_valid;
  logic                in1_valid;
  logic                fill_in_valid;
  logic [ARRIVAL_W-1:0] in0_entry;
  logic [ARRIVAL_W-1:0] in1_entry;
  logic [FILL_W-1:0]    fill_in_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in0_valid <= 1'b0;
      in1_valid <= 1'b0;
      fill_in_valid <= 1'b0;
    end else begin
      in0_valid <= req0_valid;
      in1_valid <= req1_valid;
      fill_in_valid <= fill_valid;
    end
  end

  ctc_clock_gate u_req0_gate (
    .clk         (clk),
    .enable      (req0_valid),
    .test_enable (test_enable),
    .gclk        (req0_clk)
  );

  ctc_clock_gate u_req1_gate (
    .clk         (clk),
    .enable      (req1_valid),
    .test_enable (test_enable),
    .gclk        (req1_clk)
  );

  ctc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_enable),
    .gclk        (fill_clk)
  );

  always_ff @(posedge req0_clk) begin
    in0_entry <= {req0_set, req0_key, req0_tag, req0_dir, req0_flags, req0_window, req0_ack, req0_seq};
  end

  always_ff @(posedge req1_clk) begin
    in1_entry <= {req1_set, req1_key, req1_tag, req1_dir, req1_flags, req1_window, req1_ack, req1_seq};
  end

  always_ff @(posedge fill_clk) begin
    fill_in_entry <= {fill_set,
                      fill_key,
                      fill_ctx[CTX_TCLASS_LSB +: 2],
                      fill_ctx[CTX_B_LSB +: B_RESYNC0],
                      fill_ctx[CTX_A_LSB +: 128],
                      fill_absent};
  end

  // Lookup queue
  logic [REQ_QUEUE_DEPTH-1:0][LOOKUP_W-1:0] lookup_entry;
  logic [LOOKUP_PTR_W-1:0]                  lookup_head;
  logic [LOOKUP_PTR_W-1:0]                  lookup_tail;
  logic [LOOKUP_PTR_W-1:0]                  lookup_second;
  logic [LOOKUP_PTR_W:0]                    lookup_count;
  logic                                     lookup_empty;
  logic                                     bypass0;
  logic                                     bypass1;
  logic                                     write0;
  logic                                     write1;
  logic                                     lookup_pop;
  logic [LOOKUP_W-1:0]                      lookup_oldest;

  assign lookup_empty = lookup_count == '0;
  assign bypass0 = lookup_take & lookup_empty & in0_valid;
  assign bypass1 = lookup_take & lookup_empty & !in0_valid;
  assign write0 = in0_valid & !bypass0;
  assign write1 = in1_valid & !bypass1;
  assign lookup_pop = lookup_take & !lookup_empty;
  // The depth need not be a power of two, so pointers wrap by compare
  function automatic logic [LOOKUP_PTR_W-1:0] advance(logic [LOOKUP_PTR_W-1:0] pointer, logic [1:0] steps);
    logic [LOOKUP_PTR_W:0] sum;
    sum = (LOOKUP_PTR_W + 1)'(pointer) + (LOOKUP_PTR_W + 1)'(steps);
    return (sum >= (LOOKUP_PTR_W + 1)'(REQ_QUEUE_DEPTH)) ? LOOKUP_PTR_W'(sum - (LOOKUP_PTR_W + 1)'(REQ_QUEUE_DEPTH))
                                                        : LOOKUP_PTR_W'(sum);
  endfunction

  assign lookup_second = advance(lookup_tail, {1'b0, write0});

  for (genvar i = 0; i < REQ_QUEUE_DEPTH; i++) begin : g_lookup_entry
    logic                load0;
    logic                load1;
    logic                entry_clk;
    logic [LOOKUP_W-1:0] entry;

    assign load0 = write0 & (lookup_tail == LOOKUP_PTR_W'(i));
    assign load1 = write1 & (lookup_second == LOOKUP_PTR_W'(i));

    ctc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load0 | load1),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= load0 ? {1'b0, in0_entry} : {1'b1, in1_entry};
    end

    assign lookup_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_head <= '0;
      lookup_tail <= '0;
      lookup_count <= '0;
      req_credit <= 1'b0;
    end else begin
      lookup_head <= advance(lookup_head, {1'b0, lookup_pop});
      lookup_tail <= advance(lookup_tail, 2'(write0) + 2'(write1));
      lookup_count <= lookup_count + (LOOKUP_PTR_W + 1)'(write0) + (LOOKUP_PTR_W + 1)'(write1)
                    - (LOOKUP_PTR_W + 1)'(lookup_pop);
      req_credit <= lookup_take;
    end
  end

  assign lookup_valid = !lookup_empty | in0_valid | in1_valid;
  assign lookup_backlog = lookup_count >= (LOOKUP_PTR_W + 1)'(LOOKUP_BACKLOG);
  assign lookup_oldest = !lookup_empty ? lookup_entry[lookup_head]
                       : in0_valid     ? {1'b0, in0_entry}
                       : {1'b1, in1_entry};
  assign lookup_set = lookup_oldest[KEY_W + REQUEST_PORT +: SET_W];
  assign lookup_key = lookup_oldest[REQUEST_PORT +: KEY_W];
  assign lookup_request = PAYLOAD_W'({lookup_oldest[LOOKUP_W-1], lookup_oldest[REQUEST_PORT-1:0]});

  // A request that finds the queue full has nowhere to go: the top's credits must prevent it.
  input_queue_overflow : assert property (
    @(posedge clk) disable iff (!reset_n || !checking)
    (write0 | write1) |-> (lookup_count - (LOOKUP_PTR_W + 1)'(lookup_pop)
                           + (LOOKUP_PTR_W + 1)'(write0) + (LOOKUP_PTR_W + 1)'(write1))
                          <= (LOOKUP_PTR_W + 1)'(REQ_QUEUE_DEPTH)
  );

  // Fill queue
  logic [FILL_QUEUE_DEPTH-1:0][FILL_W-1:0] fill_entry;
  logic [FILL_PTR_W-1:0]                   fill_head;
  logic [FILL_PTR_W-1:0]                   fill_tail;
  logic [FILL_PTR_W:0]                     fill_count;
  logic [FILL_W-1:0]                       fill_oldest;

  for (genvar i = 0; i < FILL_QUEUE_DEPTH; i++) begin : g_fill_entry
    logic              entry_clk;
    logic [FILL_W-1:0] entry;

    ctc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_in_valid & (fill_tail == FILL_PTR_W'(i))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fill_in_entry;
    end

    assign fill_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_head <= '0;
      fill_tail <= '0;
      fill_count <= '0;
      fill_credit <= 1'b0;
    end else begin
      fill_head <= fill_head + FILL_PTR_W'(fill_take);
      fill_tail <= fill_tail + FILL_PTR_W'(fill_in_valid);
      fill_count <= fill_count + (FILL_PTR_W + 1)'(fill_in_valid) - (FILL_PTR_W + 1)'(fill_take);
      fill_credit <= fill_take;
    end
  end

  assign fill_oldest = fill_entry[fill_head];
  assign fill_head_valid = fill_count != '0;
  assign fill_head_set = fill_oldest[KEY_W + PAYLOAD_W + 1 +: SET_W];
  assign fill_head_key = fill_oldest[PAYLOAD_W + 1 +: KEY_W];
  assign fill_head_ctx = fill_oldest[1 +: PAYLOAD_W];
  assign fill_head_absent = fill_oldest[0];

  fill_queue_overflow : assert property (
    @(posedge clk) disable iff (!reset_n || !checking)
    fill_in_valid |-> (fill_count - (FILL_PTR_W + 1)'(fill_take)) < (FILL_PTR_W + 1)'(FILL_QUEUE_DEPTH)
  );

endmodule
