module ctc_bank
  import ctc_pkg::*;
(
  // Clock, reset and test
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic                         mbist_mode,
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out,

  // Lookup requests from port 0
  input  logic                         req0_valid,
  input  logic [SET_W-1:0]             req0_set,
  input  logic                         req0_dir,
  input  logic [KEY_W-1:0]             req0_key,
  input  logic [SEQ_W-1:0]             req0_seq,
  input  logic [SEQ_W-1:0]             req0_ack,
  input  logic [WIN_W-1:0]             req0_window,
  input  logic [FLAGS_W-1:0]           req0_flags,
  input  logic [TAG_W-1:0]             req0_tag,

  // Lookup requests from port 1
  input  logic                         req1_valid,
  input  logic [SET_W-1:0]             req1_set,
  input  logic                         req1_dir,
  input  logic [KEY_W-1:0]             req1_key,
  input  logic [SEQ_W-1:0]             req1_seq,
  input  logic [SEQ_W-1:0]             req1_ack,
  input  logic [WIN_W-1:0]             req1_window,
  input  logic [FLAGS_W-1:0]           req1_flags,
  input  logic [TAG_W-1:0]             req1_tag,
  output logic                         req_credit,

  // Fills
  input  logic                         fill_valid,
  input  logic [SET_W-1:0]             fill_set,
  input  logic [KEY_W-1:0]             fill_key,
  input  logic [CTX_W-1:0]             fill_ctx,
  input  logic                         fill_absent,
  output logic                         fill_credit,

  // Aging
  input  logic                         age_valid,
  input  logic [SET_W-1:0]             age_set,
  output logic                         age_done,
  input  logic [3:0]                   epoch,
  input  logic [15:0]                  timeout,

  // Verdicts
  output logic                         vd_valid,
  output logic                         vd_port,
  output logic [TAG_W-1:0]             vd_tag,
  output logic [1:0]                   vd_result,
  output logic [3:0]                   vd_state,
  output logic                         vd_dir,
  input  logic [1:0]                   vd_credit,

  // Outbound records
  output logic                         ob_valid,
  output logic [1:0]                   ob_type,
  output logic [KEY_W-1:0]             ob_key,
  output logic [CTX_W-1:0]             ob_ctx,
  input  logic                         ob_credit,

  // Status
  output logic                         init_done,

  // Memory BIST
  input  logic                         bist_valid,
  input  logic                         bist_write,
  input  logic [SET_W-1:0]             bist_addr,
  input  logic                         bist_data,
  input  logic                         bist_compare,
  output logic [MACROS_PER_BANK-1:0]   bist_fail
);

  // Payload of an issued operation and context of a queued record, as the submodules define them
  localparam int PAYLOAD_W = 128 + B_RESYNC0 + 2;
  localparam int RECORD_CTX_W = 128 + B_RESYNC1 + 1 + 2;

  // Reset and test
  logic reset_n;
  logic test_enable;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan enable reaches the clock gates directly, because a shift starts on the edge it is asserted.
  assign test_enable = test_mode | scan_en;
  assign scan_out = '0;

  // Edge registers
  logic             mbist;
  logic             age_request;
  logic [SET_W-1:0] age_request_set;
  logic [3:0]       epoch_level;
  logic [15:0]      timeout_level;
  logic             bist_valid_in;
  logic             bist_write_in;
  logic [SET_W-1:0] bist_addr_in;
  logic             bist_data_in;
  logic             bist_compare_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_request <= 1'b0;
      bist_valid_in <= 1'b0;
      bist_compare_in <= 1'b0;
    end else begin
      age_request <= age_valid;
      bist_valid_in <= bist_valid;
      bist_compare_in <= bist_compare;
    end
  end

  always_ff @(posedge clk) begin
    mbist <= mbist_mode;
    age_request_set <= age_set;
    epoch_level <= epoch;
    timeout_level <= timeout;
    bist_write_in <= bist_write;
    bist_addr_in <= bist_addr;
    bist_data_in <= bist_data;
  end

  // Input queues
  logic                 lookup_valid;
  logic [SET_W-1:0]     lookup_set;
  logic [KEY_W-1:0]     lookup_key;
  logic [PAYLOAD_W-1:0] lookup_request;
  logic                 lookup_take;
  logic                 lookup_backlog;
  logic                 fill_head_valid;
  logic [SET_W-1:0]     fill_head_set;
  logic [KEY_W-1:0]     fill_head_key;
  logic [PAYLOAD_W-1:0] fill_head_ctx;
  logic                 fill_head_absent;
  logic                 fill_take;

  ctc_bank_inq u_inq (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .req0_valid       (req0_valid),
    .req0_set         (req0_set),
    .req0_dir         (req0_dir),
    .req0_key         (req0_key),
    .req0_seq         (req0_seq),
    .req0_ack         (req0_ack),
    .req0_window      (req0_window),
    .req0_flags       (req0_flags),
    .req0_tag         (req0_tag),
    .req1_valid       (req1_valid),
    .req1_set         (req1_set),
    .req1_dir         (req1_dir),
    .req1_key         (req1_key),
    .req1_seq         (req1_seq),
    .req1_ack         (req1_ack),
    .req1_window      (req1_window),
    .req1_flags       (req1_flags),
    .req1_tag         (req1_tag),
    .req_credit       (req_credit),
    .fill_valid       (fill_valid),
    .fill_set         (fill_set),
    .fill_key         (fill_key),
    .fill_ctx         (fill_ctx),
    .fill_absent      (fill_absent),
    .fill_credit      (fill_credit),
    .lookup_valid     (lookup_valid),
    .lookup_set       (lookup_set),
    .lookup_key       (lookup_key),
    .lookup_request   (lookup_request),
    .lookup_take      (lookup_take),
    .lookup_backlog   (lookup_backlog),
    .fill_head_valid  (fill_head_valid),
    .fill_head_set    (fill_head_set),
    .fill_head_key    (fill_head_key),
    .fill_head_ctx    (fill_head_ctx),
    .fill_head_absent (fill_head_absent),
    .fill_take        (fill_take)
  );

  // Scheduler
  logic                 age_take;
  logic                 expire_valid;
  logic [SET_W-1:0]     expire_set;
  logic                 expire_way;
  logic                 expire_take;
  logic                 record_room;
  logic                 verdict_room;
  logic                 expire_room;
  logic                 read_cycle;
  logic                 sweep_write;
  logic [SET_W-1:0]     sweep_set;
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

  ctc_bank_sched u_sched (
    .clk            (clk),
    .reset_n        (reset_n),
    .mbist_mode     (mbist),
    .lookup_valid   (lookup_valid),
    .lookup_set     (lookup_set),
    .lookup_key     (lookup_key),
    .lookup_request (lookup_request),
    .lookup_take    (lookup_take),
    .lookup_backlog (lookup_backlog),
    .fill_valid     (fill_head_valid),
    .fill_set       (fill_head_set),
    .fill_key       (fill_head_key),
    .fill_ctx       (fill_head_ctx),
    .fill_absent    (fill_head_absent),
    .fill_take      (fill_take),
    .age_valid      (age_request),
    .age_set        (age_request_set),
    .age_take       (age_take),
    .age_done       (age_done),
    .expire_valid   (expire_valid),
    .expire_set     (expire_set),
    .expire_way     (expire_way),
    .expire_take    (expire_take),
    .record_room    (record_room),
    .verdict_room   (verdict_room),
    .expire_room    (expire_room),
    .read_cycle     (read_cycle),
    .sweep_write    (sweep_write),
    .sweep_set      (sweep_set),
    .init_done      (init_done),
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
  logic [WAYS-1:0]         key_ce;
  logic [WAYS-1:0]         key_we;
  logic [WAYS-1:0][127:0]  key_wdata;
  logic [WAYS-1:0][127:0]  key_rdata;
  logic [WAYS-1:0]         state_ce;
  logic [WAYS-1:0]         state_we;
  logic [127:0]            state_a_wdata;
  logic [63:0]             state_b_wdata;
  logic [WAYS-1:0][127:0]  state_a_rdata;
  logic [WAYS-1:0][63:0]   state_b_rdata;
  logic                    pending;
  logic                    pending_full;
  logic                    pending_insert;
  logic                    pending_clear;
  logic [KEY_W-1:0]        pending_key;
  logic                    verdict_push;
  logic                    verdict_port;
  logic [TAG_W-1:0]        verdict_tag;
  logic [1:0]              verdict_result;
  logic [3:0]              verdict_state;
  logic                    verdict_dir;
  logic                    record_push;
  logic                    record_release;
  logic [1:0]              record_type;
  logic [KEY_W-1:0]        record_key;
  logic [RECORD_CTX_W-1:0] record_ctx;
  logic [WAYS-1:0]         expire_push;
  logic [SET_W-1:0]        expire_push_set;
  logic                    age_finish;

  ctc_bank_pipe u_pipe (
    .clk            (clk),
    .reset_n        (reset_n),
    .read_cycle     (read_cycle),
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
    .epoch          (epoch_level),
    .timeout        (timeout_level),
    .mem_addr       (mem_addr),
    .key_ce         (key_ce),
    .key_we         (key_we),
    .key_wdata      (key_wdata),
    .key_rdata      (key_rdata),
    .state_ce       (state_ce),
    .state_we       (state_we),
    .state_a_wdata  (state_a_wdata),
    .state_b_wdata  (state_b_wdata),
    .state_a_rdata  (state_a_rdata),
    .state_b_rdata  (state_b_rdata),
    .pending        (pending),
    .pending_full   (pending_full),
    .pending_insert (pending_insert),
    .pending_clear  (pending_clear),
    .pending_key    (pending_key),
    .verdict_push   (verdict_push),
    .verdict_port   (verdict_port),
    .verdict_tag    (verdict_tag),
    .verdict_result (verdict_result),
    .verdict_state  (verdict_state),
    .verdict_dir    (verdict_dir),
    .record_push    (record_push),
    .record_release (record_release),
    .record_type    (record_type),
    .record_key     (record_key),
    .record_ctx     (record_ctx),
    .expire_push    (expire_push),
    .expire_set     (expire_push_set),
    .age_finish     (age_finish)
  );

  // Result queues
  ctc_bank_out u_out (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (test_enable),
    .lookup_take     (lookup_take),
    .fill_take       (fill_take),
    .age_take        (age_take),
    .expire_take     (expire_take),
    .issue_key       (issue_key),
    .record_room     (record_room),
    .verdict_room    (verdict_room),
    .expire_room     (expire_room),
    .expire_valid    (expire_valid),
    .expire_set      (expire_set),
    .expire_way      (expire_way),
    .pending         (pending),
    .pending_full    (pending_full),
    .pending_insert  (pending_insert),
    .pending_clear   (pending_clear),
    .pending_key     (pending_key),
    .verdict_push    (verdict_push),
    .verdict_port    (verdict_port),
    .verdict_tag     (verdict_tag),
    .verdict_result  (verdict_result),
    .verdict_state   (verdict_state),
    .verdict_dir     (verdict_dir),
    .record_push     (record_push),
    .record_release  (record_release),
    .record_type     (record_type),
    .record_key      (record_key),
    .record_ctx      (record_ctx),
    .expire_push     (expire_push),
    .expire_push_set (expire_push_set),
    .age_finish      (age_finish),
    .vd_valid        (vd_valid),
    .vd_port         (vd_port),
    .vd_tag          (vd_tag),
    .vd_result       (vd_result),
    .vd_state        (vd_state),
    .vd_dir          (vd_dir),
    .vd_credit       (vd_credit),
    .ob_valid        (ob_valid),
    .ob_type         (ob_type),
    .ob_key          (ob_key),
    .ob_ctx          (ob_ctx),
    .ob_credit       (ob_credit)
  );

  // Collar ports
  // The collars hold the macros until the sweep ends. The sweep writes zeros through them, which
  // saves a zero mux on the wide write data, and it touches the key lines alone.
  logic             bist_select;
  logic             key_bist_ce;
  logic             state_bist_ce;
  logic             collar_we;
  logic [SET_W-1:0] collar_addr;
  logic             collar_data;
  logic             collar_check;
  logic             collar_expected;

  // The collars let go from a register of their own, a cycle after init_done rises and still ahead of
  // the first read, so that the wide select tree does not load the init_done port.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_select <= 1'b1;
    end else begin
      bist_select <= !init_done;
    end
  end

  assign key_bist_ce = mbist ? bist_valid_in : sweep_write;
  assign state_bist_ce = mbist & bist_valid_in;
  assign collar_we = mbist ? bist_write_in : 1'b1;
  assign collar_addr = mbist ? bist_addr_in : sweep_set;
  assign collar_data = mbist & bist_data_in;

  // Read compare, one cycle behind its access and shared by all six collars
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collar_check <= 1'b0;
    end else begin
      collar_check <= mbist & bist_valid_in & !bist_write_in & bist_compare_in;
    end
  end

  always_ff @(posedge clk) begin
    collar_expected <= bist_data_in;
  end

  // Macros: key line, state A and state B of each way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    ctc_sram_256x128 u_key (
      .clk           (clk),
      .reset_n       (reset_n),
      .ce            (key_ce[w]),
      .we            (key_we[w]),
      .addr          (mem_addr),
      .wdata         (key_wdata[w]),
      .rdata         (key_rdata[w]),
      .bist_select   (bist_select),
      .bist_ce       (key_bist_ce),
      .bist_we       (collar_we),
      .bist_addr     (collar_addr),
      .bist_data     (collar_data),
      .bist_check    (collar_check),
      .bist_expected (collar_expected),
      .bist_fail     (bist_fail[w])
    );

    ctc_sram_256x128 u_state_a (
      .clk           (clk),
      .reset_n       (reset_n),
      .ce            (state_ce[w]),
      .we            (state_we[w]),
      .addr          (mem_addr),
      .wdata         (state_a_wdata),
      .rdata         (state_a_rdata[w]),
      .bist_select   (bist_select),
      .bist_ce       (state_bist_ce),
      .bist_we       (collar_we),
      .bist_addr     (collar_addr),
      .bist_data     (collar_data),
      .bist_check    (collar_check),
      .bist_expected (collar_expected),
      .bist_fail     (bist_fail[2 + w])
    );

    ctc_sram_256x64 u_state_b (
      .clk           (clk),
      .reset_n       (reset_n),
      .ce            (state_ce[w]),
      .we            (state_we[w]),
      .addr          (mem_addr),
      .wdata         (state_b_wdata),
      .rdata         (state_b_rdata[w]),
      .bist_select   (bist_select),
      .bist_ce       (state_bist_ce),
      .bist_we       (collar_we),
      .bist_addr     (collar_addr),
      .bist_data     (collar_data),
      .bist_check    (collar_check),
      .bist_expected (collar_expected),
      .bist_fail     (bist_fail[4 + w])
    );
  end

endmodule
