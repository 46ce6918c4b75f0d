// Verdict return from the banks to the two verdict ports
// Each bank's verdict stream leaves the bank's output register, passes one register at the spine
// midpoint and enters a buffer of its own at the west end, one per port. A bank sends a verdict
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
  localparam int CODE_W = VERDICT_W - TAG_W;

  logic [NUM_BANKS-1:0]                 mid_valid;
  logic [NUM_BANKS-1:0]                 mid_port;
  logic [NUM_BANKS-1:0][VERDICT_W-1:0]  mid_verdict;
  logic [1:0][NUM_BANKS-1:0]            pop;
  logic [NUM_BANKS-1:0][1:0]            credit_west;

  // Spine midpoint
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= '0;
    end else begin
      mid_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_port <= bank_port;
    mid_verdict <= bank_verdict;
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
    logic                                 out_free;
    logic                                 out_load;
    logic                                 out_clk;
    logic                                 spare_clk;
    logic                                 out_valid;
    logic [VERDICT_W-1:0]                 next_verdict;
    logic [TAG_W-1:0]                     out_tag;
    logic [CODE_W-1:0]                    out_code;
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
    // registers and never the buffers or the arbiter. It reaches no data select either: the
    // output register loads from the spare or the arbiter by the spare's valid, and the spare
    // loads on every pop.
    assign transfer = verdict_valid[p] && verdict_ready[p];
    assign out_free = !out_valid || transfer;
    assign take = !spare_valid && nonempty != '0;
    assign out_load = out_free && (spare_valid || take);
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
        out_valid <= out_load || !out_free;
        spare_valid <= !out_free && (spare_valid || take);
      end
    end

    // The result, state and direction are reset, so that no verdict port output is unknown after
    // reset, and the gate opens during reset to let that happen.
    ctc_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load || !rst_n),
      .test_enable (test_enable),
      .gclk        (out_clk)
    );

    ctc_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (test_enable),
      .gclk        (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_verdict <= picked;
    end

    assign next_verdict = spare_valid ? spare_verdict : picked;

    always_ff @(posedge out_clk) begin
      out_tag <= next_verdict[CODE_W +: TAG_W];
    end

    always_ff @(posedge out_clk) begin
      if (!rst_n) begin
        out_code <= '0;
      end else begin
        out_code <= next_verdict[CODE_W-1:0];
      end
    end

    assign verdict_valid[p] = out_valid && port_open;
    assign verdict[p] = {out_tag, out_code};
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
