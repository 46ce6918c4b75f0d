// Request credits of every bank, shared by both lookup ports
// Each bank's input queue holds REQ_QUEUE_DEPTH requests, and the counters here track its free
// entries. Both queue heads are judged in one cycle: a bank with two or more credits takes both
// ports, and a bank with one credit left gives it to the port whose turn it is, then passes the
// turn to the other port.
module ctc_req_credit
  import ctc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                head_valid,
  input  logic [1:0][NUM_BANKS-1:0] head_banks,
  output logic [1:0]                grant,
  input  logic [NUM_BANKS-1:0]      bank_credit
);

  // Checks start at the first reset, because simulation may begin in any state
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  localparam int CREDIT_W = $clog2(REQ_QUEUE_DEPTH + 1);

  logic [NUM_BANKS-1:0]                credit_mid;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0]  credits;
  logic [NUM_BANKS-1:0]                turn;
  logic [NUM_BANKS-1:0]                grant0;
  logic [NUM_BANKS-1:0]                grant1;
  logic [NUM_BANKS-1:0]                contest;

  // Credit returns along the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_mid <= '0;
    end else begin
      credit_mid <= bank_credit;
    end
  end

  // Claims and grants per bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic                claim0;
    logic                claim1;
    logic                one_left;
    logic                two_left;
    logic [CREDIT_W-1:0] none_taken;
    logic [CREDIT_W-1:0] one_taken;
    logic [CREDIT_W-1:0] two_taken;

    assign claim0 = head_valid[0] && head_banks[0][b];
    assign claim1 = head_valid[1] && head_banks[1][b];
    assign one_left = credits[b] != '0;
    assign two_left = credits[b] > CREDIT_W'(1);
    assign contest[b] = claim0 && claim1 && one_left && !two_left;
    assign grant0[b] = claim0 && one_left && (two_left || !claim1 || !turn[b]);
    assign grant1[b] = claim1 && one_left && (two_left || !claim0 || turn[b]);

    // Each outcome is formed ahead of the grants, which only choose among them
    assign none_taken = credits[b] + CREDIT_W'(credit_mid[b]);
    assign one_taken = none_taken - 1'b1;
    assign two_taken = none_taken - CREDIT_W'(2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[b] <= CREDIT_W'(REQ_QUEUE_DEPTH);
        turn[b] <= 1'b0;
      end else begin
        if (grant0[b] && grant1[b]) begin
          credits[b] <= two_taken;
        end else if (grant0[b] || grant1[b]) begin
          credits[b] <= one_taken;
        end else begin
          credits[b] <= none_taken;
        end
        if (contest[b]) begin
          turn[b] <= !turn[b];
        end
      end
    end

    a_credit_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(credit_mid[b] && credits[b] == CREDIT_W'(REQ_QUEUE_DEPTH)));
    a_credit_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) CREDIT_W'(grant0[b]) + CREDIT_W'(grant1[b]) <= credits[b]);
  end

  assign grant[0] = |grant0;
  assign grant[1] = |grant1;

endmodule
