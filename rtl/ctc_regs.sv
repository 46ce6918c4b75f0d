// Ring registers on the core clock
// A request from the ring node arrives as a level with its fields held stable, is taken through a
// two-flop synchronizer, answered once, and acknowledged with a level that is held, with the
// response, until the request drops, through a core reset too. Requests are answered busy while
// the core sweeps its banks.
module ctc_regs
  import ctc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Ring crossing
  input  logic                                  request,
  input  logic                                  request_write,
  input  logic [7:0]                            request_addr,
  input  logic [15:0]                           request_data,
  output logic                                  ack,
  output logic [1:0]                            response_status,
  output logic [15:0]                           response_data,

  // Status
  input  logic                                  core_ready,
  input  logic                                  swept,
  input  logic                                  mbist_mode,
  input  logic                                  bist_done,
  input  logic [NUM_BANKS*MACROS_PER_BANK-1:0]  bist_fail,
  input  logic [3:0]                            epoch,
  input  logic [15:0]                           scan_steps,

  // Settings
  output logic                                  aging_enable,
  output logic [31:0]                           prescale,
  output logic                                  prescale_written,
  output logic [15:0]                           timeout,
  output logic [15:0]                           scan_interval
);

  logic        request_seen;
  logic        busy;
  logic [47:0] fail_words;
  logic [15:0] read_value;
  logic        readable;
  logic        writable;
  logic [15:0] revision;

  // No clear on the request's synchronizer: a core reset must not drop a request that the ring
  // still holds, or the answer would change while the ring node samples it.
  ctc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  assign busy = !swept && !mbist_mode;
  assign fail_words = 48'(bist_fail);

  // Revision bits
  // Each bit comes from a tie cell of its own, so that a metal-only change can set it.
  for (genvar i = 0; i < 16; i++) begin : g_revision
    ctc_revision_bit #(
      .VALUE (REVISION[i])
    ) u_bit (
      .value (revision[i])
    );
  end

  // Address decode
  always_comb begin
    read_value = '0;
    readable = 1'b1;
    writable = 1'b0;
    case (request_addr)
      REG_STATUS: begin
        read_value = {8'h00, 4'(NUM_BANKS), |bist_fail, bist_done, mbist_mode, core_ready};
      end
      REG_CONTROL: begin
        read_value = {15'h0000, aging_enable};
        writable = 1'b1;
      end
      REG_PRESCALE_LO: begin
        read_value = prescale[15:0];
        writable = 1'b1;
      end
      REG_PRESCALE_HI: begin
        read_value = prescale[31:16];
        writable = 1'b1;
      end
      REG_TIMEOUT: begin
        read_value = timeout;
        writable = 1'b1;
      end
      REG_SCAN_INTERVAL: begin
        read_value = scan_interval;
        writable = 1'b1;
      end
      REG_EPOCH: begin
        read_value = {12'h000, epoch};
      end
      REG_SCAN_STEPS: begin
        read_value = scan_steps;
      end
      REG_MBIST_FAIL0: begin
        read_value = fail_words[15:0];
      end
      REG_MBIST_FAIL1: begin
        read_value = fail_words[31:16];
      end
      REG_MBIST_FAIL2: begin
        read_value = fail_words[47:32];
      end
      REG_REVISION: begin
        read_value = revision;
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  // Answer once per request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_enable <= 1'b0;
      prescale <= 32'd999999;
      timeout <= 16'hFFFF;
      scan_interval <= 16'h0010;
      prescale_written <= 1'b0;

      // An answer already given stays up until the request drops
      if (!request_seen) begin
        ack <= 1'b0;
        response_status <= RING_OK;
        response_data <= '0;
      end
    end else if (request_seen && !ack) begin
      ack <= 1'b1;
      prescale_written <= request_write && !busy && (request_addr == REG_PRESCALE_LO || request_addr == REG_PRESCALE_HI);
      if (busy) begin
        response_status <= RING_BUSY;
      end else if (request_write ? !writable : !readable) begin
        response_status <= RING_ERROR;
      end else begin
        response_status <= RING_OK;
      end
      if (request_write) begin
        response_data <= request_data;
      end else if (busy || !readable) begin
        response_data <= '0;
      end else begin
        response_data <= read_value;
      end
      if (request_write && writable && !busy) begin
        case (request_addr)
          REG_CONTROL: aging_enable <= request_data[0];
          REG_PRESCALE_LO: prescale[15:0] <= request_data;
          REG_PRESCALE_HI: prescale[31:16] <= request_data;
          REG_TIMEOUT: timeout <= request_data;
          REG_SCAN_INTERVAL: scan_interval <= request_data;
          default: ;
        endcase
      end
    end else begin
      prescale_written <= 1'b0;
      if (!request_seen && ack) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
