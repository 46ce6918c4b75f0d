// Issue window of one lookup port
// A lookup is written once into the lowest free entry and stays there until the credit stage
// takes it, so the hash reaches the entries through no more logic than into a FIFO. An age bit
// per pair of entries records which of the two arrived first, and the credit stage uses it to
// take the oldest entry whose bank can take it.
module ctc_issue_window #(
  parameter int WIDTH = 8,
  parameter int BANKS = 6,
  parameter int DEPTH = 3,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        push,
  input  logic [BANKS-1:0]            push_banks,
  input  logic [WIDTH-1:0]            push_data,
  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0][BANKS-1:0] entry_banks,
  output logic [DEPTH-1:0][DEPTH-1:0] entry_younger,
  input  logic [DEPTH-1:0]            take,
  output logic [WIDTH-1:0]            taken_data,
  output logic [COUNT_W-1:0]          count
);

  // Checks start at the first reset, because simulation may begin in any state
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;

  // Lowest free entry
  always_comb begin
    write_select = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        write_select = '0;
        write_select[i] = 1'b1;
      end
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [BANKS-1:0] banks;
    logic [WIDTH-1:0] data;

    ctc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[i]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      banks <= push_banks;
      data <= push_data;
    end

    assign entry_banks[i] = banks;
    assign entry_data[i] = data;
  end

  // Valid entries and their order
  // A new entry is younger than every entry valid before this edge. A bit is read only while
  // both of its entries are valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~take) | (push ? write_select : '0);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    for (genvar j = 0; j < DEPTH; j++) begin : g_pair
      if (i == j) begin : g_self
        assign entry_younger[i][j] = 1'b0;
      end else begin : g_other
        logic younger;

        always_ff @(posedge clk) begin
          if (push && write_select[i]) begin
            younger <= entry_valid[j];
          end else if (push && write_select[j]) begin
            younger <= 1'b0;
          end
        end

        assign entry_younger[i][j] = younger;
      end
    end
  end

  // The taken entry, by its one-hot select
  always_comb begin
    taken_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      taken_data = taken_data | (take[i] ? entry_data[i] : '0);
    end
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(entry_valid[i]);
    end
  end

  // Overflow and takes of empty entries
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(push && entry_valid == '1));
  a_take_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) (take & ~entry_valid) == '0);
  a_take_one : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) $onehot0(take));

endmodule
