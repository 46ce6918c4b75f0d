// Four-state reset check: every control output of fernbird_ctc is known once the resets end
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ctc_pkg::*;

  // Shortest resets allowed at the ports
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;

  // Clocks
  // The ring clock starts off the core clock's grid so that no two edges coincide.
  localparam realtime CLK_HALF = 0.5ns;
  localparam realtime RING_CLK_HALF = 5ns;
  localparam realtime RING_CLK_OFFSET = 1.3ns;

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic                mbist_mode;
  logic [SCAN_W-1:0]   scan_out;
  logic                lookup0_ready;
  logic                lookup1_ready;
  logic                verdict0_valid;
  logic [TAG_W-1:0]    verdict0_tag;
  logic [1:0]          verdict0_result;
  logic [3:0]          verdict0_state;
  logic                verdict0_dir;
  logic                verdict1_valid;
  logic [TAG_W-1:0]    verdict1_tag;
  logic [1:0]          verdict1_result;
  logic [3:0]          verdict1_state;
  logic                verdict1_dir;
  logic                ft_out_valid;
  logic [1:0]          ft_out_type;
  logic [KEY_W-1:0]    ft_out_key;
  logic [CTX_W-1:0]    ft_out_ctx;
  logic                ft_in_ready;
  logic                ring_in_ready;
  logic                ring_out_valid;
  logic [15:0]         ring_out_data;

  int                  check_cycles;
  int                  core_cycles_checked;
  int                  ring_cycles_checked;
  bit                  core_released;
  bit                  ring_released;
  realtime             first_unknown [string];
  realtime             last_unknown [string];
  int                  scan_out_unknown;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_CLK_OFFSET);
    forever #(RING_CLK_HALF) ring_clk = ~ring_clk;
  end

  // Every input but the clocks, the resets and the mode is held at 0
  fernbird_ctc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .mbist_mode      (mbist_mode),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .lookup0_valid   (1'b0),
    .lookup0_ready   (lookup0_ready),
    .lookup0_key     ('0),
    .lookup0_seq     ('0),
    .lookup0_ack     ('0),
    .lookup0_window  ('0),
    .lookup0_flags   ('0),
    .lookup0_tag     ('0),
    .lookup1_valid   (1'b0),
    .lookup1_ready   (lookup1_ready),
    .lookup1_key     ('0),
    .lookup1_seq     ('0),
    .lookup1_ack     ('0),
    .lookup1_window  ('0),
    .lookup1_flags   ('0),
    .lookup1_tag     ('0),
    .verdict0_valid  (verdict0_valid),
    .verdict0_ready  (1'b0),
    .verdict0_tag    (verdict0_tag),
    .verdict0_result (verdict0_result),
    .verdict0_state  (verdict0_state),
    .verdict0_dir    (verdict0_dir),
    .verdict1_valid  (verdict1_valid),
    .verdict1_ready  (1'b0),
    .verdict1_tag    (verdict1_tag),
    .verdict1_result (verdict1_result),
    .verdict1_state  (verdict1_state),
    .verdict1_dir    (verdict1_dir),
    .ft_out_valid    (ft_out_valid),
    .ft_out_ready    (1'b0),
    .ft_out_type     (ft_out_type),
    .ft_out_key      (ft_out_key),
    .ft_out_ctx      (ft_out_ctx),
    .ft_in_valid     (1'b0),
    .ft_in_ready     (ft_in_ready),
    .ft_in_key       ('0),
    .ft_in_ctx       ('0),
    .ft_in_absent    (1'b0),
    .ft_in_flush     (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_node_id    ('0)
  );

  function automatic void note(string name, logic unknown);
    if (unknown) begin
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $realtime;
      end
      last_unknown[name] = $realtime;
    end
  endfunction

  // Resets, each released on a falling edge after its minimum count of rising edges
  initial begin
    mbist_mode = $test$plusargs("mbist") ? 1'b1 : 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // Core outputs, sampled mid-cycle from the release of rst_n on
  always @(negedge clk) begin
    if (core_released && core_cycles_checked < check_cycles) begin
      note("lookup0_ready", $isunknown(lookup0_ready));
      note("lookup1_ready", $isunknown(lookup1_ready));
      note("verdict0_valid", $isunknown(verdict0_valid));
      note("verdict0_result", $isunknown(verdict0_result));
      note("verdict0_state", $isunknown(verdict0_state));
      note("verdict0_dir", $isunknown(verdict0_dir));
      note("verdict1_valid", $isunknown(verdict1_valid));
      note("verdict1_result", $isunknown(verdict1_result));
      note("verdict1_state", $isunknown(verdict1_state));
      note("verdict1_dir", $isunknown(verdict1_dir));
      note("ft_out_valid", $isunknown(ft_out_valid));
      note("ft_out_type", $isunknown(ft_out_type));
      note("ft_in_ready", $isunknown(ft_in_ready));
      note("scan_out", $isunknown(scan_out));
      scan_out_unknown = $countbits(scan_out, 1'bx, 1'bz) > scan_out_unknown ?
                         $countbits(scan_out, 1'bx, 1'bz) : scan_out_unknown;
      core_cycles_checked++;
    end
  end

  // Ring outputs, from the release of ring_rst_n on
  always @(negedge ring_clk) begin
    if (ring_released && ring_cycles_checked < check_cycles / 10 + 1) begin
      note("ring_in_ready", $isunknown(ring_in_ready));
      note("ring_out_valid", $isunknown(ring_out_valid));
      ring_cycles_checked++;
    end
  end

  // Result
  // The March test runs for about 2,600 cycles and the sweep for 512, so the default window
  // covers either one and the first cycles after it.
  initial begin
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 3000;
    end
    wait (core_cycles_checked == check_cycles && ring_cycles_checked == check_cycles / 10 + 1);
    $display("mbist_mode %0b: %0d core cycles and %0d ring cycles checked after the resets", mbist_mode,
             core_cycles_checked, ring_cycles_checked);
    if (first_unknown.size() == 0) begin
      $display("XCHECK PASS");
    end else begin
      foreach (first_unknown[name]) begin
        $display("unknown: %s from %0.1f ns to %0.1f ns", name, first_unknown[name], last_unknown[name]);
      end
      if (scan_out_unknown != 0) begin
        $display("scan_out: up to %0d of %0d bits unknown at once", scan_out_unknown, SCAN_W);
      end
      $error("XCHECK FAIL: %0d outputs unknown after reset", first_unknown.size());
    end
    $finish;
  end

endmodule
