// Request broadcast along the spine
// Every granted request passes the same three registers to every bank: the launch register at
// the west end, the spine midpoint and a copy beside its bank. Equal stages keep each bank's
// requests in the order they were granted. Launch and midpoint data load every cycle, and only
// the bank copies load on their own valid, through a clock gate each.
module ctc_req_xbar
  import ctc_pkg::*;
#(
  localparam int REQUEST_W = TAG_W + FLAGS_W + WIN_W + 2 * SEQ_W + KEY_W + 1 + SET_W
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_enable,
  input  logic [1:0]                                   grant,
  input  logic [1:0][NUM_BANKS-1:0]                    head_banks,
  input  logic [1:0][REQUEST_W-1:0]                    head_request,
  output logic [1:0][NUM_BANKS-1:0]                    bank_valid,
  output logic [1:0][NUM_BANKS-1:0][REQUEST_W-1:0]     bank_request
);

  logic [1:0][NUM_BANKS-1:0]  launch_valid;
  logic [1:0][REQUEST_W-1:0]  launch_request;
  logic [1:0][NUM_BANKS-1:0]  mid_valid;
  logic [1:0][REQUEST_W-1:0]  mid_request;

  for (genvar p = 0; p < 2; p++) begin : g_port
    // Launch and midpoint
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        launch_valid[p] <= '0;
        mid_valid[p] <= '0;
      end else begin
        launch_valid[p] <= grant[p] ? head_banks[p] : '0;
        mid_valid[p] <= launch_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      launch_request[p] <= head_request[p];
      mid_request[p] <= launch_request[p];
    end

    // Copy beside each bank
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      logic                 copy_clk;
      logic [REQUEST_W-1:0] copy_request;

      ctc_clock_gate u_gate (
        .clk         (clk),
        .enable      (mid_valid[p][b]),
        .test_enable (test_enable),
        .gclk        (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy_request <= mid_request[p];
      end

      assign bank_request[p][b] = copy_request;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank_valid[p][b] <= 1'b0;
        end else begin
          bank_valid[p][b] <= mid_valid[p][b];
        end
      end
    end
  end

endmodule
