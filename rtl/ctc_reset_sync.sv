// Reset synchronizer: assertion and release both follow the clock
// The raw reset is only sampled, never used as a clear, so that every port's ready and the
// core's synchronous reset change on the same edge.
module ctc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    stable <= meta;
  end

  assign rst_n_sync = stable;

endmodule
