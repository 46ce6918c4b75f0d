// Request broadcast along the spine
// Every granted request passes the same two registers on its way to every bank: the launch
// register at the west end and the spine midpoint, which drives the banks' own edge registers.
// Equal stages keep each bank's requests in the order they were granted. The banks' edge
// registers load only on their own valid, so the midpoint needs no copy beside each bank.
module ctc_req_xbar
  import ctc_pkg::*;
#(
  localparam int REQUEST_W = TAG_W + FLAGS_W + WIN_W + 2 * SEQ_W + KEY_W + 1 + SET_W
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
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

    // Every bank taps the midpoint
    assign bank_valid[p] = mid_valid[p];
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign bank_request[p][b] = mid_request[p];
    end
  end

endmodule
