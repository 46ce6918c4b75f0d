// Register ring node on the ring clock
// Packets of two words pass through a two-word output buffer unchanged, except a read or write
// whose node number is this node's. Such a request is taken off the ring, handed to the core's
// registers through a request and acknowledge handshake, and replaced by its response. The node
// accepts no ring word while it serves. A request answers busy without the handshake while the
// core is in reset, and also when the core enters reset before it has answered.
module ctc_ring
  import ctc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        sync_rst_n,
  input  logic        test_enable,
  input  logic [3:0]  node_id,

  // Ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,

  // Core crossing
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [15:0] request_data,
  input  logic        ack,
  input  logic [1:0]  response_status,
  input  logic [15:0] response_data,
  input  logic        core_up
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT_ACK,
    EMIT_HEADER,
    EMIT_DATA
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ack_seen;
  logic        core_seen;
  logic        in_ready;
  logic        in_fire;
  logic        phase_data;
  logic        take;
  logic        for_me;
  logic        forward;
  logic [3:0]  header_node;
  logic [1:0]  answer_status;
  logic [15:0] answer_data;
  logic        push;
  logic [15:0] push_data;
  logic        pop;
  logic [1:0]  out_count;
  logic [2:0]  level_next;

  // Crossings
  ctc_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (sync_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  ctc_sync u_core_sync (
    .clk   (ring_clk),
    .rst_n (sync_rst_n),
    .d     (core_up),
    .q     (core_seen)
  );

  // Incoming words
  assign ring_in_ready = in_ready && ring_rst_n;
  assign in_fire = ring_in_valid && ring_in_ready;
  assign for_me = (ring_in_data[15:14] == RING_READ || ring_in_data[15:14] == RING_WRITE) && ring_in_data[13:10] == node_id;
  assign forward = in_fire && !(phase_data ? take : for_me);

  // Outgoing words
  assign push = forward || (state == EMIT_HEADER && out_count != 2'd2) || (state == EMIT_DATA && out_count != 2'd2);

  always_comb begin
    if (state == EMIT_HEADER) begin
      push_data = {RING_RESPONSE, header_node, answer_status, request_addr};
    end else if (state == EMIT_DATA) begin
      push_data = answer_data;
    end else begin
      push_data = ring_in_data;
    end
  end

  ctc_fifo #(
    .WIDTH (16),
    .DEPTH (2)
  ) u_out (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .test_enable (test_enable),
    .push        (push),
    .push_data   (push_data),
    .pop         (pop),
    .head        (ring_out_data),
    .count       (out_count)
  );

  assign ring_out_valid = out_count != '0 && ring_rst_n;
  assign pop = ring_out_valid && ring_out_ready;

  // Serving a request
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (in_fire && phase_data && take) begin
          state_next = START;
        end
      end
      START: begin
        if (!core_seen) begin
          state_next = EMIT_HEADER;
        end else if (!ack_seen) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (ack_seen || !core_seen) begin
          state_next = EMIT_HEADER;
        end
      end
      EMIT_HEADER: begin
        if (out_count != 2'd2) begin
          state_next = EMIT_DATA;
        end
      end
      EMIT_DATA: begin
        if (out_count != 2'd2) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign level_next = 3'(out_count) + 3'(push) - 3'(pop);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      in_ready <= 1'b0;
      phase_data <= 1'b0;
      take <= 1'b0;
      request <= 1'b0;
    end else begin
      state <= state_next;
      in_ready <= state_next == IDLE && level_next < 3'd2;
      if (in_fire) begin
        phase_data <= !phase_data;
        take <= !phase_data && for_me;
      end
      if (state == START && core_seen && !ack_seen) begin
        request <= 1'b1;
      end else if (state == WAIT_ACK && (ack_seen || !core_seen)) begin
        request <= 1'b0;
      end
    end
  end

  // Request fields, held while the request is up
  always_ff @(posedge ring_clk) begin
    if (in_fire && !phase_data && for_me) begin
      header_node <= ring_in_data[13:10];
      request_write <= ring_in_data[15:14] == RING_WRITE;
      request_addr <= ring_in_data[7:0];
    end
    if (in_fire && phase_data && take) begin
      request_data <= ring_in_data;
    end
  end

  // Answer
  always_ff @(posedge ring_clk) begin
    if (state == WAIT_ACK && ack_seen) begin
      answer_status <= response_status;
      answer_data <= response_data;
    end else if ((state == START || state == WAIT_ACK) && !core_seen) begin
      answer_status <= RING_BUSY;
      answer_data <= request_write ? request_data : '0;
    end
  end

endmodule
