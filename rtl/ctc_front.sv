// Lookup front end of one port
// A lookup is taken into the port register, canonicalized and hashed in the next cycle, and
// written into a short skid queue whose head waits in the credit stage for a credit of its bank.
// The hash of both endpoint orders is formed beside the compare, so that the compare and the CRC
// tree run in parallel. Ready is a register that looks ahead at the queue level.
module ctc_front
  import ctc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 3,
  localparam int REQUEST_W = TAG_W + FLAGS_W + WIN_W + 2 * SEQ_W + KEY_W + 1 + SET_W
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 port_open,

  // Lookup port
  input  logic                 lookup_valid,
  output logic                 lookup_ready,
  input  logic [KEY_W-1:0]     lookup_key,
  input  logic [SEQ_W-1:0]     lookup_seq,
  input  logic [SEQ_W-1:0]     lookup_ack,
  input  logic [WIN_W-1:0]     lookup_window,
  input  logic [FLAGS_W-1:0]   lookup_flags,
  input  logic [TAG_W-1:0]     lookup_tag,

  // Queue head to the credit stage
  output logic                 head_valid,
  output logic [NUM_BANKS-1:0] head_banks,
  output logic [REQUEST_W-1:0] head_request,
  input  logic                 pop
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic                 accept;
  logic                 space;
  logic                 port_valid;
  logic [KEY_W-1:0]     port_key;
  logic [SEQ_W-1:0]     port_seq;
  logic [SEQ_W-1:0]     port_ack;
  logic [WIN_W-1:0]     port_window;
  logic [FLAGS_W-1:0]   port_flags;
  logic [TAG_W-1:0]     port_tag;
  logic [KEY_W-1:0]     swapped_key;
  logic [KEY_W-1:0]     canonical_key;
  logic                 dir;
  logic [NUM_BANKS-1:0] straight_banks;
  logic [SET_W-1:0]     straight_set;
  logic [NUM_BANKS-1:0] swapped_banks;
  logic [SET_W-1:0]     swapped_set;
  logic [SET_W-1:0]     set;
  logic [COUNT_W-1:0]   queue_count;
  logic [COUNT_W:0]     level_next;
  logic [NUM_BANKS-1:0] bank_select;
  logic [NUM_BANKS+REQUEST_W-1:0] queue_head;

  assign lookup_ready = space && port_open;
  assign accept = lookup_valid && lookup_ready;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_key <= lookup_key;
    port_seq <= lookup_seq;
    port_ack <= lookup_ack;
    port_window <= lookup_window;
    port_flags <= lookup_flags;
    port_tag <= lookup_tag;
  end

  // Canonical key and both hashes
  ctc_canon u_canon (
    .key       (port_key),
    .swapped   (swapped_key),
    .canonical (canonical_key),
    .dir       (dir)
  );

  ctc_hash u_hash_straight (
    .key   (port_key),
    .banks (straight_banks),
    .set   (straight_set)
  );

  ctc_hash u_hash_swapped (
    .key   (swapped_key),
    .banks (swapped_banks),
    .set   (swapped_set)
  );

  // The queue holds the bank as one bit per bank, which keeps the decode off the credit stage
  assign bank_select = dir ? swapped_banks : straight_banks;
  assign set = dir ? swapped_set : straight_set;

  // Skid queue
  ctc_fifo #(
    .WIDTH (NUM_BANKS + REQUEST_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (port_valid),
    .push_data   ({bank_select, port_tag, port_flags, port_window, port_ack, port_seq, canonical_key, dir, set}),
    .pop         (pop),
    .head        (queue_head),
    .count       (queue_count)
  );

  assign head_valid = queue_count != '0;
  assign head_banks = queue_head[REQUEST_W +: NUM_BANKS];
  assign head_request = queue_head[REQUEST_W-1:0];

  // Ready from the level after this edge, counting the port register and one more lookup
  assign level_next = (COUNT_W + 1)'(queue_count) + (COUNT_W + 1)'(port_valid) - (COUNT_W + 1)'(pop) + (COUNT_W + 1)'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 1'b0;
    end else begin
      space <= level_next < (COUNT_W + 1)'(QUEUE_DEPTH);
    end
  end

endmodule
