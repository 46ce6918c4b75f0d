// Request credits of every bank, shared by both lookup ports
// Each bank's input queue holds REQ_QUEUE_DEPTH requests, and the counters here track its free
// entries. A bank is claimed by a port when any valid entry of that port's issue window wants it.
// A bank with two or more credits serves both ports, and a bank with one credit left serves the
// port whose turn it is, then passes the turn to the other port. Each port then takes its oldest
// entry whose bank serves it, and only the banks taken are charged.
module ctc_req_credit
  import ctc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 3
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic [1:0][WINDOW_DEPTH-1:0]                   entry_valid,
  input  logic [1:0][WINDOW_DEPTH-1:0][NUM_BANKS-1:0]    entry_banks,
  input  logic [1:0][WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_younger,
  output logic [1:0][WINDOW_DEPTH-1:0]                   take,
  output logic [1:0]                                     grant,
  output logic [1:0][NUM_BANKS-1:0]                      taken_banks,
  input  logic [NUM_BANKS-1:0]                           bank_credit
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
  logic [1:0][NUM_BANKS-1:0]           claim;
  logic [1:0][NUM_BANKS-1:0]           serve;
  logic [NUM_BANKS-1:0]                contest;

  // Credit returns along the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_mid <= '0;
    end else begin
      credit_mid <= bank_credit;
    end
  end

  // Claims of every valid entry
  always_comb begin
    claim = '0;
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        claim[p] = claim[p] | (entry_valid[p][e] ? entry_banks[p][e] : '0);
      end
    end
  end

  // Banks that serve each port
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic                one_left;
    logic                two_left;
    logic [CREDIT_W-1:0] none_taken;
    logic [CREDIT_W-1:0] one_taken;
    logic [CREDIT_W-1:0] two_taken;

    assign one_left = credits[b] != '0;
    assign two_left = credits[b] > CREDIT_W'(1);
    assign contest[b] = claim[0][b] && claim[1][b] && one_left && !two_left;
    assign serve[0][b] = one_left && (two_left || !claim[1][b] || !turn[b]);
    assign serve[1][b] = one_left && (two_left || !claim[0][b] || turn[b]);

    // Each outcome is formed ahead of the takes, which only choose among them
    assign none_taken = credits[b] + CREDIT_W'(credit_mid[b]);
    assign one_taken = none_taken - 1'b1;
    assign two_taken = none_taken - CREDIT_W'(2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[b] <= CREDIT_W'(REQ_QUEUE_DEPTH);
        turn[b] <= 1'b0;
      end else begin
        if (taken_banks[0][b] && taken_banks[1][b]) begin
          credits[b] <= two_taken;
        end else if (taken_banks[0][b] || taken_banks[1][b]) begin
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
    a_credit_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) CREDIT_W'(taken_banks[0][b]) + CREDIT_W'(taken_banks[1][b]) <= credits[b]);
  end

  // Oldest served entry of each port
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [WINDOW_DEPTH-1:0] ready;

    for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
      assign ready[e] = entry_valid[p][e] && (entry_banks[p][e] & serve[p]) != '0;
      assign take[p][e] = ready[e] && (entry_younger[p][e] & ready) == '0;

      // Lookups of one port to one bank leave in the order they arrived
      for (genvar o = 0; o < WINDOW_DEPTH; o++) begin : g_older
        if (o != e) begin : g_pair
          a_bank_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(take[p][e] && entry_valid[p][o] && entry_younger[p][e][o] && (entry_banks[p][o] & entry_banks[p][e]) != '0));
        end
      end
    end

    assign grant[p] = ready != '0;

    always_comb begin
      taken_banks[p] = '0;
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        taken_banks[p] = taken_banks[p] | (take[p][e] ? entry_banks[p][e] : '0);
      end
    end
  end

endmodule
