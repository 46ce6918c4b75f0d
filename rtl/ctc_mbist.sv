// March C- controller for every SRAM of every bank
// The test starts when the core leaves reset with mbist_mode high and runs the six March C-
// elements (w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 up), one operation a cycle,
// broadcast to all macros at once. After the last read it waits DRAIN_CYCLES for the last compares
// and fail flags to come back along the spine, then raises done.
module ctc_mbist
  import ctc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        mbist_mode,
  output logic                                        done,
  output logic [NUM_BANKS*MACROS_PER_BANK-1:0]        fail,

  // Bank side
  output logic                                        bank_valid,
  output logic                                        bank_write,
  output logic [SET_W-1:0]                            bank_addr,
  output logic                                        bank_data,
  output logic                                        bank_compare,
  input  logic [NUM_BANKS-1:0][MACROS_PER_BANK-1:0]   bank_fail
);

  localparam int DRAIN_CYCLES = 32;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                  running;
  logic [2:0]            element;
  logic [SET_W-1:0]      address;
  logic                  second;
  logic                  draining;
  logic [$clog2(DRAIN_CYCLES)-1:0] drain_count;
  logic                  has_read;
  logic                  has_write;
  logic                  read_value;
  logic                  write_value;
  logic                  down;
  logic                  issue_read;
  logic                  last_address;
  logic                  op_valid;
  logic                  op_write;
  logic [SET_W-1:0]      op_addr;
  logic                  op_data;

  // Element decode
  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign down = element == 3'd3 || element == 3'd4;
  assign issue_read = has_read && !second;
  assign last_address = down ? address == '0 : address == '1;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= mbist_mode;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
    end else if (running) begin
      if (issue_read && has_write) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
          draining <= 1'b1;
        end else begin
          element <= element + 1'b1;
          address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == '1) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    op_write <= !issue_read;
    op_addr <= address;
    op_data <= issue_read ? read_value : write_value;
  end

  // Spine midpoint
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_write <= op_write;
    bank_addr <= op_addr;
    bank_data <= op_data;
  end

  assign bank_compare = !bank_write;

  // Fail flags, macro 6b + m
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= bank_fail;
    end
  end

endmodule
