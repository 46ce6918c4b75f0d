// Lookup front end of one port
// A lookup is taken into the port register, canonicalized and hashed in the next cycle, and
// written into a short issue window, from which the credit stage takes the oldest lookup whose
// bank can take it. The hash of both endpoint orders is formed beside the compare, so that the
// compare and the CRC tree run in parallel. Ready is a register that looks ahead at the window's
// level.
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

  // Window to the credit stage
  output logic [QUEUE_DEPTH-1:0]                  entry_valid,
  output logic [QUEUE_DEPTH-1:0][NUM_BANKS-1:0]   entry_banks,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_younger,
  input  logic [QUEUE_DEPTH-1:0]                  take,
  output logic [REQUEST_W-1:0]                    taken_request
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

  // The window holds the bank as one bit per bank, which keeps the decode off the credit stage
  assign bank_select = dir ? swapped_banks : straight_banks;
  assign set = dir ? swapped_set : straight_set;

  // Issue window
  ctc_issue_window #(
    .WIDTH (REQUEST_W),
    .BANKS (NUM_BANKS),
    .DEPTH (QUEUE_DEPTH)
  ) u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .push          (port_valid),
    .push_banks    (bank_select),
    .push_data     ({port_tag, port_flags, port_window, port_ack, port_seq, canonical_key, dir, set}),
    .entry_valid   (entry_valid),
    .entry_banks   (entry_banks),
    .entry_younger (entry_younger),
    .take          (take),
    .taken_data    (taken_request),
    .count         (queue_count)
  );

  // Ready from the level after this edge, counting the port register and one more lookup
  assign level_next = (COUNT_W + 1)'(queue_count) + (COUNT_W + 1)'(port_valid) - (COUNT_W + 1)'(|take) + (COUNT_W + 1)'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 1'b0;
    end else begin
      space <= level_next < (COUNT_W + 1)'(QUEUE_DEPTH);
    end
  end

endmodule
