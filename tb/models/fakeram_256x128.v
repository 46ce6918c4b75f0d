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
  integer i;

  // Paths are compared without escapes, spaces and a leading u_ on each name, because the
  // gate-level flattener prints netlist instances as escaped names with u_ put in front
  // (g_bank[2].u_bank.u_g_way[1].u_state_a.u_macro in place of g_bank[2].u_bank.g_way[1]...).
  function automatic string plain_path(input string text);
    string result;
    integer k;
    result = "";
    k = 0;
    while (k < text.len()) begin
      if (text[k] == "\\" || text[k] == " ") begin
        k = k + 1;
      end else if (text[k] == "u" && k + 1 < text.len() && text[k + 1] == "_" &&
                   (result.len() == 0 || result[result.len() - 1] == ".")) begin
        k = k + 2;
      end else begin
        result = {result, text.substr(k, k)};
        k = k + 1;
      end
    end
    return result;
  endfunction

  string path;
  string pattern;

  initial begin
    faulty = 1'b0;
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      pattern = plain_path(fault_text);
      for (i = 0; i + pattern.len() <= path.len(); i = i + 1) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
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
