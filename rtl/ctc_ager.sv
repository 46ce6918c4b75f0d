// Epoch prescaler and set scanner
// The epoch advances every PRESCALE + 1 cycles. The prescaler counts down, so that no wide compare
// is needed, and starts again from the new value whenever PRESCALE is written. While aging is enabled, the scanner sends one
// AGE for the current set to every bank, waits until every bank has answered with age_done and
// the scan interval has passed, and then steps to the next set.
module ctc_ager
  import ctc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  active,
  input  logic                  aging_enable,
  input  logic [31:0]           prescale,
  input  logic                  prescale_written,
  input  logic [15:0]           scan_interval,
  input  logic [15:0]           timeout,
  output logic [3:0]            epoch,
  output logic [15:0]           scan_steps,

  // Bank side
  output logic                  bank_age_valid,
  output logic [SET_W-1:0]      bank_age_set,
  input  logic [NUM_BANKS-1:0]  bank_age_done,
  output logic [3:0]            bank_epoch,
  output logic [15:0]           bank_timeout
);

  localparam logic [15:0] SHORTEST_INTERVAL = 16'd16;

  logic [15:0]          count_low;
  logic [15:0]          count_high;
  logic                 low_zero;
  logic                 count_zero;
  logic [15:0]          interval_count;
  logic [15:0]          interval_limit;
  logic [SET_W-1:0]     set;
  logic [NUM_BANKS-1:0] pending;
  logic [NUM_BANKS-1:0] done_mid;
  logic                 step;
  logic                 age_valid;
  logic [SET_W-1:0]     age_set;

  // Epoch
  // The count is kept in two halves, and low_zero and count_zero are registers that are high
  // exactly while the low half and the whole count are zero. The upper half then borrows from a
  // flop, and no 32-bit carry or compare lies on one path.
  always_ff @(posedge clk) begin
    if (!rst_n || count_zero || prescale_written) begin
      {count_high, count_low} <= prescale;
      low_zero <= prescale[15:0] == '0;
      count_zero <= prescale == '0;
    end else begin
      count_low <= count_low - 1'b1;
      if (low_zero) begin
        count_high <= count_high - 1'b1;
      end
      low_zero <= count_low == 16'd1;
      count_zero <= count_low == 16'd1 && count_high == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (count_zero) begin
      epoch <= epoch + 1'b1;
    end
  end

  // Scanner
  // The limit is a register, so that the step compare starts from flops. A new SCAN_INTERVAL takes
  // effect a cycle later.
  always_ff @(posedge clk) begin
    interval_limit <= (scan_interval < SHORTEST_INTERVAL) ? SHORTEST_INTERVAL - 1'b1 : scan_interval - 1'b1;
  end

  assign step = aging_enable && active && pending == '0 && interval_count >= interval_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= '1;
      set <= '0;
      scan_steps <= '0;
      pending <= '0;
      done_mid <= '0;
      age_valid <= 1'b0;
    end else begin
      done_mid <= bank_age_done;
      if (step) begin
        interval_count <= '0;
        set <= set + 1'b1;
        scan_steps <= scan_steps + 1'b1;
        pending <= '1;
      end else begin
        if (interval_count != '1) begin
          interval_count <= interval_count + 1'b1;
        end
        pending <= pending & ~done_mid;
      end
      age_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      age_set <= set;
    end
  end

  // Spine midpoint
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_age_valid <= 1'b0;
    end else begin
      bank_age_valid <= age_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_age_set <= age_set;
    bank_epoch <= epoch;
    bank_timeout <= timeout;
  end

endmodule
