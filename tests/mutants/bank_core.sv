// Scheduler and pipeline of one bank, wired as in ctc_bank, for the mutant proofs
// The reset is generated here: low for the first RESET_CYCLES cycles, then from reset_in, and every
// later reset is stretched to RESET_CYCLES cycles too.
// Every output reads 0 before the first edge, and each data output reads 0 while the strobe that
// its receiver loads it with is low, so two copies compare only what the rest of the bank can see.
`ifndef RESET_CYCLES
`define RESET_CYCLES 2
`endif

module bank_core
  import ctc_pkg::*;
#(
  localparam int PAYLOAD_W = 128 + B_RESYNC0 + 2,
  localparam int RECORD_CTX_W = 128 + B_RESYNC1 + 1 + 2
) (
  input  logic                        clk,
  input  logic                        reset_in,
  input  logic                        mbist_mode,

  // Queue heads and room
  input  logic                        lookup_valid,
  input  logic [SET_W-1:0]            lookup_set,
  input  logic [KEY_W-1:0]            lookup_key,
  input  logic [PAYLOAD_W-1:0]        lookup_request,
  input  logic                        fill_valid,
  input  logic [SET_W-1:0]            fill_set,
  input  logic [KEY_W-1:0]            fill_key,
  input  logic [PAYLOAD_W-1:0]        fill_ctx,
  input  logic                        fill_absent,
  input  logic                        age_valid,
  input  logic [SET_W-1:0]            age_set,
  input  logic                        expire_valid,
  input  logic [SET_W-1:0]            expire_set,
  input  logic                        expire_way,
  input  logic                        record_room,
  input  logic                        verdict_room,
  input  logic                        expire_room,
  input  logic [3:0]                  epoch,
  input  logic [15:0]                 timeout,
  input  logic                        pending,
  input  logic                        pending_full,

  // SRAM read data, free in every cycle
  input  logic [WAYS-1:0][127:0]      key_rdata,
  input  logic [WAYS-1:0][127:0]      state_a_rdata,
  input  logic [WAYS-1:0][63:0]       state_b_rdata,

  // Scheduler outputs
  output logic                        lookup_take,
  output logic                        fill_take,
  output logic                        age_take,
  output logic                        age_done,
  output logic                        expire_take,
  output logic                        read_cycle,
  output logic                        sweep_write,
  output logic [SET_W-1:0]            sweep_set,
  output logic                        init_done,
  output logic [KEY_W-1:0]            issue_key_seen,

  // Pipeline outputs
  output logic [SET_W-1:0]            mem_addr_seen,
  output logic [WAYS-1:0]             key_ce,
  output logic [WAYS-1:0]             key_we,
  output logic [WAYS-1:0][127:0]      key_wdata_seen,
  output logic [WAYS-1:0]             state_ce,
  output logic [WAYS-1:0]             state_we,
  output logic [127:0]                state_a_wdata_seen,
  output logic [63:0]                 state_b_wdata_seen,
  output logic                        pending_insert,
  output logic                        pending_clear,
  output logic [KEY_W-1:0]            pending_key_seen,
  output logic                        verdict_push,
  output logic [TAG_W+8:0]            verdict_seen,
  output logic                        record_push,
  output logic                        record_release,
  output logic [KEY_W+RECORD_CTX_W+1:0] record_seen,
  output logic [WAYS-1:0]             expire_push,
  output logic [SET_W-1:0]            expire_push_set_seen,
  output logic                        age_finish
);

  // Reset and compare window
  logic [1:0] cycles = 2'd0;
  logic [2:0] reset_history = 3'd0;
  logic [3:0] reset_window;
  logic       reset_n;
  logic       started;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
    reset_history <= {reset_history[1:0], reset_in};
  end

  assign reset_window = {reset_history, reset_in};
  assign reset_n = &reset_window[`RESET_CYCLES-1:0] & (cycles >= 2'(`RESET_CYCLES));
  assign started = cycles != 2'd0;

  // Scheduler
  logic                 issue_lookup;
  logic                 issue_fill;
  logic                 issue_age;
  logic                 issue_expire;
  logic                 issue_forward;
  logic [SET_W-1:0]     issue_set;
  logic [KEY_W-1:0]     issue_key;
  logic [PAYLOAD_W-1:0] issue_payload;
  logic                 issue_absent;
  logic                 issue_way;
  logic                 lookup_take_raw;
  logic                 fill_take_raw;
  logic                 age_take_raw;
  logic                 age_done_raw;
  logic                 expire_take_raw;
  logic                 read_cycle_raw;
  logic                 sweep_write_raw;
  logic [SET_W-1:0]     sweep_set_raw;
  logic                 init_done_raw;

  ctc_bank_sched u_sched (
    .clk            (clk),
    .reset_n        (reset_n),
    .mbist_mode     (mbist_mode),
    .lookup_valid   (lookup_valid),
    .lookup_set     (lookup_set),
    .lookup_key     (lookup_key),
    .lookup_request (lookup_request),
    .lookup_take    (lookup_take_raw),
    .fill_valid     (fill_valid),
    .fill_set       (fill_set),
    .fill_key       (fill_key),
    .fill_ctx       (fill_ctx),
    .fill_absent    (fill_absent),
    .fill_take      (fill_take_raw),
    .age_valid      (age_valid),
    .age_set        (age_set),
    .age_take       (age_take_raw),
    .age_done       (age_done_raw),
    .expire_valid   (expire_valid),
    .expire_set     (expire_set),
    .expire_way     (expire_way),
    .expire_take    (expire_take_raw),
    .record_room    (record_room),
    .verdict_room   (verdict_room),
    .expire_room    (expire_room),
    .read_cycle     (read_cycle_raw),
    .sweep_write    (sweep_write_raw),
    .sweep_set      (sweep_set_raw),
    .init_done      (init_done_raw),
    .issue_lookup   (issue_lookup),
    .issue_fill     (issue_fill),
    .issue_age      (issue_age),
    .issue_expire   (issue_expire),
    .issue_forward  (issue_forward),
    .issue_set      (issue_set),
    .issue_key      (issue_key),
    .issue_payload  (issue_payload),
    .issue_absent   (issue_absent),
    .issue_way      (issue_way)
  );

  // Pipeline
  logic [SET_W-1:0]        mem_addr;
  logic [WAYS-1:0]         key_ce_raw;
  logic [WAYS-1:0]         key_we_raw;
  logic [WAYS-1:0][127:0]  key_wdata;
  logic [WAYS-1:0]         state_ce_raw;
  logic [WAYS-1:0]         state_we_raw;
  logic [127:0]            state_a_wdata;
  logic [63:0]             state_b_wdata;
  logic                    pending_insert_raw;
  logic                    pending_clear_raw;
  logic [KEY_W-1:0]        pending_key;
  logic                    verdict_push_raw;
  logic                    verdict_port;
  logic [TAG_W-1:0]        verdict_tag;
  logic [1:0]              verdict_result;
  logic [3:0]              verdict_state;
  logic                    verdict_dir;
  logic                    record_push_raw;
  logic                    record_release_raw;
  logic [1:0]              record_type;
  logic [KEY_W-1:0]        record_key;
  logic [RECORD_CTX_W-1:0] record_ctx;
  logic [WAYS-1:0]         expire_push_raw;
  logic [SET_W-1:0]        expire_push_set;
  logic                    age_finish_raw;

  ctc_bank_pipe u_pipe (
    .clk            (clk),
    .reset_n        (reset_n),
    .read_cycle     (read_cycle_raw),
    .issue_lookup   (issue_lookup),
    .issue_fill     (issue_fill),
    .issue_age      (issue_age),
    .issue_expire   (issue_expire),
    .issue_forward  (issue_forward),
    .issue_set      (issue_set),
    .issue_key      (issue_key),
    .issue_payload  (issue_payload),
    .issue_absent   (issue_absent),
    .issue_way      (issue_way),
    .epoch          (epoch),
    .timeout        (timeout),
    .mem_addr       (mem_addr),
    .key_ce         (key_ce_raw),
    .key_we         (key_we_raw),
    .key_wdata      (key_wdata),
    .key_rdata      (key_rdata),
    .state_ce       (state_ce_raw),
    .state_we       (state_we_raw),
    .state_a_wdata  (state_a_wdata),
    .state_b_wdata  (state_b_wdata),
    .state_a_rdata  (state_a_rdata),
    .state_b_rdata  (state_b_rdata),
    .pending        (pending),
    .pending_full   (pending_full),
    .pending_insert (pending_insert_raw),
    .pending_clear  (pending_clear_raw),
    .pending_key    (pending_key),
    .verdict_push   (verdict_push_raw),
    .verdict_port   (verdict_port),
    .verdict_tag    (verdict_tag),
    .verdict_result (verdict_result),
    .verdict_state  (verdict_state),
    .verdict_dir    (verdict_dir),
    .record_push    (record_push_raw),
    .record_release (record_release_raw),
    .record_type    (record_type),
    .record_key     (record_key),
    .record_ctx     (record_ctx),
    .expire_push    (expire_push_raw),
    .expire_set     (expire_push_set),
    .age_finish     (age_finish_raw)
  );

  // Strobes, every cycle after the first edge
  assign lookup_take = started & lookup_take_raw;
  assign fill_take = started & fill_take_raw;
  assign age_take = started & age_take_raw;
  assign age_done = started & age_done_raw;
  assign expire_take = started & expire_take_raw;
  assign read_cycle = started & read_cycle_raw;
  assign sweep_write = started & sweep_write_raw;
  assign sweep_set = started ? sweep_set_raw : '0;
  assign init_done = started & init_done_raw;
  assign key_ce = started ? key_ce_raw : '0;
  assign key_we = started ? key_we_raw : '0;
  assign state_ce = started ? state_ce_raw : '0;
  assign state_we = started ? state_we_raw : '0;
  assign pending_insert = started & pending_insert_raw;
  assign pending_clear = started & pending_clear_raw;
  assign verdict_push = started & verdict_push_raw;
  assign record_push = started & record_push_raw;
  assign record_release = started & record_release_raw;
  assign expire_push = started ? expire_push_raw : '0;
  assign age_finish = started & age_finish_raw;

  // Data, while its strobe is high
  assign issue_key_seen = (issue_lookup | issue_fill) & started ? issue_key : '0;
  assign mem_addr_seen = |{key_ce, state_ce} ? mem_addr : '0;
  for (genvar w = 0; w < WAYS; w++) begin : g_key_wdata
    assign key_wdata_seen[w] = key_we[w] ? key_wdata[w] : '0;
  end
  assign state_a_wdata_seen = |state_we ? state_a_wdata : '0;
  assign state_b_wdata_seen = |state_we ? state_b_wdata : '0;
  assign pending_key_seen = pending_insert ? pending_key : '0;
  assign verdict_seen = verdict_push ? {verdict_port, verdict_tag, verdict_result, verdict_state, verdict_dir} : '0;
  assign record_seen = record_push ? {record_type, record_key, record_ctx} : '0;
  assign expire_push_set_seen = |expire_push ? expire_push_set : '0;

endmodule
