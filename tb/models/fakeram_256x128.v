// Simulation model of the kit's fakeram_256x128, with plain writes
module fakeram_256x128 (
  output reg  [128-1:0] rd_out,
  input       [7:0]    addr_in,
  input                we_in,
  input       [128-1:0] wd_in,
  input                clk,
  input                ce_in
);

  reg [128-1:0] mem [0:255];

  // Fault injection for memory BIST runs
  // +sram_fault=TEXT sticks bit 0 of word 8'h37 at 1 in every instance whose path contains TEXT.
  reg faulty;
  string fault_text;
  string path;
  integer i;

  // A netlist's flattened instance names print escaped, with a backslash and a trailing
  // space, so both are taken out of the path before it is searched.
  string raw_path;

  initial begin
    faulty = 1'b0;
    raw_path = $sformatf("%m");
    path = "";
    for (i = 0; i < raw_path.len(); i = i + 1) begin
      if (raw_path[i] != "\\" && raw_path[i] != " ") begin
        path = {path, raw_path.substr(i, i)};
      end
    end
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      for (i = 0; i + fault_text.len() <= path.len(); i = i + 1) begin
        if (path.substr(i, i + fault_text.len() - 1) == fault_text) begin
          faulty = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (faulty && addr_in == 8'h37) begin
        rd_out <= mem[addr_in] | {{(128-1){1'b0}}, 1'b1};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
