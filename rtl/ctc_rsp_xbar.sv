// Verdict return from the banks to the two verdict ports
// Each bank's verdict stream runs along the spine through a register beside the bank and one at
// the midpoint into a buffer of its own at the west end, one per port. A bank sends a verdict
// only with a credit for that buffer, so a stalled verdict port never has to stop the spine. One
// round-robin arbiter per port fills the output register, and each verdict taken from a buffer
// returns its credit to the bank along the spine.
module ctc_rsp_xbar
  import ctc_pkg::*;
#(
  localparam int VERDICT_W = TAG_W + 2 + 4 + 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 port_open,

  // Bank side
  input  logic [NUM_BANKS-1:0]                 bank_valid,
  input  logic [NUM_BANKS-1:0]                 bank_port,
  input  logic [NUM_BANKS-1:0][VERDICT_W-1:0]  bank_verdict,
  output logic [NUM_BANKS-1:0][1:0]            bank_credit,

  // Verdict ports
  output logic [1:0]                           verdict_valid,
  input  logic [1:0]                           verdict_ready,
  output logic [1:0][VERDICT_W-1:0]            verdict
);

  localparam int COUNT_W = $clog2(VERDICT_CREDITS + 1);

  logic [NUM_BANKS-1:0]                 near_valid;
  logic [NUM_BANKS-1:0]                 near_port;
  logic [NUM_BANKS-1:0][VERDICT_W-1:0]  near_verdict;
  logic [NUM_BANKS-1:0]                 mid_valid;
  logic [NUM_BANKS-1:0]                 mid_port;
  logic [NUM_BANKS-1:0][VERDICT_W-1:0]  mid_verdict;
  logic [1:0][NUM_BANKS-1:0]            pop;
  logic [NUM_BANKS-1:0][1:0]            credit_west;

  // Transport along the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= '0;
      mid_valid <= '0;
    end else begin
      near_valid <= bank_valid;
      mid_valid <= near_valid;
    end
  end

  always_ff @(posedge clk) begin
    near_port <= bank_port;
    near_verdict <= bank_verdict;
    mid_port <= near_port;
    mid_verdict <= near_verdict;
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [NUM_BANKS-1:0]                 nonempty;
    logic [NUM_BANKS-1:0][VERDICT_W-1:0]  heads;
    logic [NUM_BANKS-1:0]                 after_last;
    logic [NUM_BANKS-1:0]                 masked;
    logic [NUM_BANKS-1:0]                 choice;
    logic [NUM_BANKS-1:0]                 pick;
    logic [VERDICT_W-1:0]                 picked;
    logic                                 transfer;
    logic                                 take;
    logic                                 out_valid;
    logic [VERDICT_W-1:0]                 out_verdict;
    logic                                 spare_valid;
    logic [VERDICT_W-1:0]                 spare_verdict;

    // West-end buffer per bank
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      logic [COUNT_W-1:0] count;

      ctc_fifo #(
        .WIDTH (VERDICT_W),
        .DEPTH (VERDICT_CREDITS)
      ) u_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (mid_valid[b] && mid_port[b] == 1'(p)),
        .push_data   (mid_verdict[b]),
        .pop         (pop[p][b]),
        .head        (heads[b]),
        .count       (count)
      );

      assign nonempty[b] = count != '0;
    end

    // Round robin, starting after the bank served last
    assign masked = nonempty & after_last;
    assign choice = (masked != '0) ? masked : nonempty;
    assign pick = choice & ~(choice - 1'b1);

    always_comb begin
      picked = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        picked = picked | ({VERDICT_W{pick[b]}} & heads[b]);
      end
    end

    // Output register with a spare behind it, so that verdict_ready steers only these two
    // registers and never the buffers or the arbiter
    assign transfer = verdict_valid[p] && verdict_ready[p];
    assign take = !spare_valid && nonempty != '0;
    assign pop[p] = take ? pick : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        spare_valid <= 1'b0;
        after_last <= '1;
      end else begin
        if (take) begin
          after_last <= ~(pick | (pick - 1'b1));
        end
        if (out_valid && !transfer) begin
          spare_valid <= spare_valid || take;
        end else begin
          out_valid <= spare_valid || take;
          spare_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (out_valid && !transfer) begin
        if (take) begin
          spare_verdict <= picked;
        end
      end else if (spare_valid) begin
        out_verdict <= spare_verdict;
      end else if (take) begin
        out_verdict <= picked;
      end
    end

    assign verdict_valid[p] = out_valid && port_open;
    assign verdict[p] = out_verdict;
  end

  // Credits back along the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_west <= '0;
      bank_credit <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_west[b] <= {pop[1][b], pop[0][b]};
      end
      bank_credit <= credit_west;
    end
  end

endmodule
