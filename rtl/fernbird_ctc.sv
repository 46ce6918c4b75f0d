// Connection cache top level: the shared logic along the spine and the bank partitions
// Lookups enter at the west end, are canonicalized, hashed and sent to their bank with credits,
// and their verdicts come back to the west end. Flow-table records leave and fills enter at the
// east end. The core's reset is synchronized once, and every port's ready and valid is gated by
// that register, so that all of them close on the edge at which the core enters reset.
module fernbird_ctc
  import ctc_pkg::*;
(
  // Clocks, resets and test
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 mbist_mode,
  input  logic [SCAN_W-1:0]    scan_in,
  output logic [SCAN_W-1:0]    scan_out,

  // Lookup port 0
  input  logic                 lookup0_valid,
  output logic                 lookup0_ready,
  input  logic [KEY_W-1:0]     lookup0_key,
  input  logic [SEQ_W-1:0]     lookup0_seq,
  input  logic [SEQ_W-1:0]     lookup0_ack,
  input  logic [WIN_W-1:0]     lookup0_window,
  input  logic [FLAGS_W-1:0]   lookup0_flags,
  input  logic [TAG_W-1:0]     lookup0_tag,

  // Lookup port 1
  input  logic                 lookup1_valid,
  output logic                 lookup1_ready,
  input  logic [KEY_W-1:0]     lookup1_key,
  input  logic [SEQ_W-1:0]     lookup1_seq,
  input  logic [SEQ_W-1:0]     lookup1_ack,
  input  logic [WIN_W-1:0]     lookup1_window,
  input  logic [FLAGS_W-1:0]   lookup1_flags,
  input  logic [TAG_W-1:0]     lookup1_tag,

  // Verdict port 0
  output logic                 verdict0_valid,
  input  logic                 verdict0_ready,
  output logic [TAG_W-1:0]     verdict0_tag,
  output logic [1:0]           verdict0_result,
  output logic [3:0]           verdict0_state,
  output logic                 verdict0_dir,

  // Verdict port 1
  output logic                 verdict1_valid,
  input  logic                 verdict1_ready,
  output logic [TAG_W-1:0]     verdict1_tag,
  output logic [1:0]           verdict1_result,
  output logic [3:0]           verdict1_state,
  output logic                 verdict1_dir,

  // Flow-table requests
  output logic                 ft_out_valid,
  input  logic                 ft_out_ready,
  output logic [1:0]           ft_out_type,
  output logic [KEY_W-1:0]     ft_out_key,
  output logic [CTX_W-1:0]     ft_out_ctx,

  // Flow-table fills
  input  logic                 ft_in_valid,
  output logic                 ft_in_ready,
  input  logic [KEY_W-1:0]     ft_in_key,
  input  logic [CTX_W-1:0]     ft_in_ctx,
  input  logic                 ft_in_absent,
  input  logic                 ft_in_flush,

  // Register ring
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [15:0]          ring_out_data,
  input  logic [3:0]           ring_node_id
);

  localparam int REQUEST_W = TAG_W + FLAGS_W + WIN_W + 2 * SEQ_W + KEY_W + 1 + SET_W;
  localparam int VERDICT_W = TAG_W + 2 + 4 + 1;
  localparam int RECORD_W = 2 + KEY_W + CTX_W;
  // Each port's issue window holds 16 lookups, so that the backlog of a bank whose credits are all
  // in use waits in the window while later lookups to other banks go on (spec, Skid queues and
  // credit stage).
  localparam int WINDOW_DEPTH = 16;

  // The top stays in reset this many cycles longer than its ports, so that bank outputs sent
  // before the banks' own reset took hold are dropped and not counted as credits or verdicts.
  localparam int RESET_HOLD = 12;

  logic                                         rst_core_n;
  logic                                         rst_top_n;
  logic [$clog2(RESET_HOLD+1)-1:0]              reset_hold_count;
  logic                                         ring_rst_core_n;
  logic                                         bank_reset_mid;
  logic [NUM_BANKS-1:0]                         bank_reset;
  logic                                         test_enable;
  logic                                         bist_level;
  logic                                         swept;
  logic                                         run;
  logic                                         lookup_open;

  logic [1:0][WINDOW_DEPTH-1:0]                 entry_valid;
  logic [1:0][WINDOW_DEPTH-1:0][NUM_BANKS-1:0]  entry_banks;
  logic [1:0][WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_younger;
  logic [1:0][WINDOW_DEPTH-1:0]                 take;
  logic [1:0]                                   grant;
  logic [1:0][NUM_BANKS-1:0]                    taken_banks;
  logic [1:0][REQUEST_W-1:0]                    taken_request;
  logic [1:0][NUM_BANKS-1:0]                    request_valid;
  logic [1:0][NUM_BANKS-1:0][REQUEST_W-1:0]     request;
  logic [NUM_BANKS-1:0]                         request_credit;

  logic [NUM_BANKS-1:0]                         verdict_valid;
  logic [NUM_BANKS-1:0]                         verdict_port;
  logic [NUM_BANKS-1:0][VERDICT_W-1:0]          verdict;
  logic [NUM_BANKS-1:0][1:0]                    verdict_credit;
  logic [1:0]                                   port_verdict_valid;
  logic [1:0]                                   port_verdict_ready;
  logic [1:0][VERDICT_W-1:0]                    port_verdict;

  logic [NUM_BANKS-1:0]                         record_valid;
  logic [NUM_BANKS-1:0][RECORD_W-1:0]           record;
  logic [NUM_BANKS-1:0]                         record_credit;
  logic [NUM_BANKS-1:0]                         fill_valid;
  logic [SET_W-1:0]                             fill_set;
  logic [KEY_W-1:0]                             fill_key;
  logic [CTX_W-1:0]                             fill_ctx;
  logic                                         fill_absent;
  logic [NUM_BANKS-1:0]                         fill_credit;
  logic [NUM_BANKS-1:0]                         init_done;

  logic                                         age_valid;
  logic [SET_W-1:0]                             age_set;
  logic [NUM_BANKS-1:0]                         age_done;
  logic [3:0]                                   bank_epoch;
  logic [15:0]                                  bank_timeout;
  logic [3:0]                                   epoch;
  logic [15:0]                                  scan_steps;
  logic                                         aging_enable;
  logic [31:0]                                  prescale;
  logic                                         prescale_written;
  logic [15:0]                                  timeout;
  logic [15:0]                                  scan_interval;

  logic                                         bist_valid;
  logic                                         bist_write;
  logic [SET_W-1:0]                             bist_addr;
  logic                                         bist_data;
  logic                                         bist_compare;
  logic [NUM_BANKS-1:0][MACROS_PER_BANK-1:0]    bist_fail;
  logic                                         bist_done;
  logic [NUM_BANKS*MACROS_PER_BANK-1:0]         bist_flags;

  logic                                         ring_request;
  logic                                         ring_request_write;
  logic [7:0]                                   ring_request_addr;
  logic [15:0]                                  ring_request_data;
  logic                                         ring_ack;
  logic [1:0]                                   ring_response_status;
  logic [15:0]                                  ring_response_data;

  assign test_enable = test_mode | scan_en;

  // Resets
  ctc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_core_n)
  );

  ctc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_core_n)
  );

  // The hold counter takes the spine copy of the reset, which keeps the synchronizer's own load
  // down to the port gates and that copy.
  always_ff @(posedge clk) begin
    if (!bank_reset_mid) begin
      reset_hold_count <= '0;
      rst_top_n <= 1'b0;
    end else begin
      if (reset_hold_count != ($clog2(RESET_HOLD+1))'(RESET_HOLD)) begin
        reset_hold_count <= reset_hold_count + 1'b1;
      end
      rst_top_n <= reset_hold_count == ($clog2(RESET_HOLD+1))'(RESET_HOLD);
    end
  end

  // mbist_mode changes only while rst_n is low, so the top's logic takes it from a register, which
  // keeps the pin's input budget off the register ring and the start-up logic. The banks register
  // it themselves.
  always_ff @(posedge clk) begin
    bist_level <= mbist_mode;
  end

  // Bank resets along the spine
  always_ff @(posedge clk) begin
    bank_reset_mid <= rst_core_n;
    bank_reset <= {NUM_BANKS{bank_reset_mid}};
  end

  assign lookup_open = rst_core_n && run;

  // Lookup front ends
  ctc_front #(
    .QUEUE_DEPTH (WINDOW_DEPTH)
  ) u_front0 (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .test_enable   (test_enable),
    .port_open     (lookup_open),
    .lookup_valid  (lookup0_valid),
    .lookup_ready  (lookup0_ready),
    .lookup_key    (lookup0_key),
    .lookup_seq    (lookup0_seq),
    .lookup_ack    (lookup0_ack),
    .lookup_window (lookup0_window),
    .lookup_flags  (lookup0_flags),
    .lookup_tag    (lookup0_tag),
    .entry_valid   (entry_valid[0]),
    .entry_banks   (entry_banks[0]),
    .entry_younger (entry_younger[0]),
    .take          (take[0]),
    .taken_request (taken_request[0])
  );

  ctc_front #(
    .QUEUE_DEPTH (WINDOW_DEPTH)
  ) u_front1 (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .test_enable   (test_enable),
    .port_open     (lookup_open),
    .lookup_valid  (lookup1_valid),
    .lookup_ready  (lookup1_ready),
    .lookup_key    (lookup1_key),
    .lookup_seq    (lookup1_seq),
    .lookup_ack    (lookup1_ack),
    .lookup_window (lookup1_window),
    .lookup_flags  (lookup1_flags),
    .lookup_tag    (lookup1_tag),
    .entry_valid   (entry_valid[1]),
    .entry_banks   (entry_banks[1]),
    .entry_younger (entry_younger[1]),
    .take          (take[1]),
    .taken_request (taken_request[1])
  );

  ctc_req_credit #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_req_credit (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .entry_valid   (entry_valid),
    .entry_banks   (entry_banks),
    .entry_younger (entry_younger),
    .take          (take),
    .grant         (grant),
    .taken_banks   (taken_banks),
    .bank_credit   (request_credit)
  );

  ctc_req_xbar u_req_xbar (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .grant        (grant),
    .head_banks   (taken_banks),
    .head_request (taken_request),
    .bank_valid   (request_valid),
    .bank_request (request)
  );

  // Verdicts
  ctc_rsp_xbar u_rsp_xbar (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .test_enable   (test_enable),
    .port_open     (rst_core_n),
    .bank_valid    (verdict_valid),
    .bank_port     (verdict_port),
    .bank_verdict  (verdict),
    .bank_credit   (verdict_credit),
    .verdict_valid (port_verdict_valid),
    .verdict_ready (port_verdict_ready),
    .verdict       (port_verdict)
  );

  assign port_verdict_ready = {verdict1_ready, verdict0_ready};
  assign verdict0_valid = port_verdict_valid[0];
  assign verdict1_valid = port_verdict_valid[1];
  assign {verdict0_tag, verdict0_result, verdict0_state, verdict0_dir} = port_verdict[0];
  assign {verdict1_tag, verdict1_result, verdict1_state, verdict1_dir} = port_verdict[1];

  // Flow-table links
  ctc_ft_link u_ft_link (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .test_enable  (test_enable),
    .port_open    (rst_core_n),
    .mbist_mode   (bist_level),
    .ob_valid     (record_valid),
    .ob_record    (record),
    .ob_credit    (record_credit),
    .fill_valid   (fill_valid),
    .fill_set     (fill_set),
    .fill_key     (fill_key),
    .fill_ctx     (fill_ctx),
    .fill_absent  (fill_absent),
    .fill_credit  (fill_credit),
    .init_done    (init_done),
    .ft_out_valid (ft_out_valid),
    .ft_out_ready (ft_out_ready),
    .ft_out_type  (ft_out_type),
    .ft_out_key   (ft_out_key),
    .ft_out_ctx   (ft_out_ctx),
    .ft_in_valid  (ft_in_valid),
    .ft_in_ready  (ft_in_ready),
    .ft_in_key    (ft_in_key),
    .ft_in_ctx    (ft_in_ctx),
    .ft_in_absent (ft_in_absent),
    .ft_in_flush  (ft_in_flush),
    .swept        (swept),
    .run          (run)
  );

  // Aging
  ctc_ager u_ager (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .active         (swept),
    .aging_enable   (aging_enable),
    .prescale       (prescale),
    .prescale_written (prescale_written),
    .scan_interval  (scan_interval),
    .timeout        (timeout),
    .epoch          (epoch),
    .scan_steps     (scan_steps),
    .bank_age_valid (age_valid),
    .bank_age_set   (age_set),
    .bank_age_done  (age_done),
    .bank_epoch     (bank_epoch),
    .bank_timeout   (bank_timeout)
  );

  // Memory BIST
  ctc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .mbist_mode   (bist_level),
    .done         (bist_done),
    .fail         (bist_flags),
    .bank_valid   (bist_valid),
    .bank_write   (bist_write),
    .bank_addr    (bist_addr),
    .bank_data    (bist_data),
    .bank_compare (bist_compare),
    .bank_fail    (bist_fail)
  );

  // Register ring
  ctc_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_addr    (ring_request_addr),
    .request_data    (ring_request_data),
    .ack             (ring_ack),
    .response_status (ring_response_status),
    .response_data   (ring_response_data),
    .core_ready      (run),
    .swept           (swept),
    .mbist_mode      (bist_level),
    .bist_done       (bist_done),
    .bist_fail       (bist_flags),
    .epoch           (epoch),
    .scan_steps      (scan_steps),
    .aging_enable    (aging_enable),
    .prescale        (prescale),
    .prescale_written (prescale_written),
    .timeout         (timeout),
    .scan_interval   (scan_interval)
  );

  ctc_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_core_n),
    .sync_rst_n      (ring_rst_n),
    .test_enable     (test_enable),
    .node_id         (ring_node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_addr    (ring_request_addr),
    .request_data    (ring_request_data),
    .ack             (ring_ack),
    .response_status (ring_response_status),
    .response_data   (ring_response_data),
    .core_up         (rst_top_n)
  );

  // Banks
  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bank
    logic [SET_W-1:0]   req0_set;
    logic               req0_dir;
    logic [KEY_W-1:0]   req0_key;
    logic [SEQ_W-1:0]   req0_seq;
    logic [SEQ_W-1:0]   req0_ack;
    logic [WIN_W-1:0]   req0_window;
    logic [FLAGS_W-1:0] req0_flags;
    logic [TAG_W-1:0]   req0_tag;
    logic [SET_W-1:0]   req1_set;
    logic               req1_dir;
    logic [KEY_W-1:0]   req1_key;
    logic [SEQ_W-1:0]   req1_seq;
    logic [SEQ_W-1:0]   req1_ack;
    logic [WIN_W-1:0]   req1_window;
    logic [FLAGS_W-1:0] req1_flags;
    logic [TAG_W-1:0]   req1_tag;
    logic [TAG_W-1:0]   vd_tag;
    logic [1:0]         vd_result;
    logic [3:0]         vd_state;
    logic               vd_dir;
    logic [1:0]         ob_type;
    logic [KEY_W-1:0]   ob_key;
    logic [CTX_W-1:0]   ob_ctx;

    assign {req0_tag, req0_flags, req0_window, req0_ack, req0_seq, req0_key, req0_dir, req0_set} = request[0][i];
    assign {req1_tag, req1_flags, req1_window, req1_ack, req1_seq, req1_key, req1_dir, req1_set} = request[1][i];
    assign verdict[i] = {vd_tag, vd_result, vd_state, vd_dir};
    assign record[i] = {ob_type, ob_key, ob_ctx};

    ctc_bank u_bank (
      .clk          (clk),
      .rst_n        (bank_reset[i]),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .mbist_mode   (mbist_mode),
      .scan_in      (scan_in[i*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
      .scan_out     (scan_out[i*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
      .req0_valid   (request_valid[0][i]),
      .req0_set     (req0_set),
      .req0_dir     (req0_dir),
      .req0_key     (req0_key),
      .req0_seq     (req0_seq),
      .req0_ack     (req0_ack),
      .req0_window  (req0_window),
      .req0_flags   (req0_flags),
      .req0_tag     (req0_tag),
      .req1_valid   (request_valid[1][i]),
      .req1_set     (req1_set),
      .req1_dir     (req1_dir),
      .req1_key     (req1_key),
      .req1_seq     (req1_seq),
      .req1_ack     (req1_ack),
      .req1_window  (req1_window),
      .req1_flags   (req1_flags),
      .req1_tag     (req1_tag),
      .req_credit   (request_credit[i]),
      .fill_valid   (fill_valid[i]),
      .fill_set     (fill_set),
      .fill_key     (fill_key),
      .fill_ctx     (fill_ctx),
      .fill_absent  (fill_absent),
      .fill_credit  (fill_credit[i]),
      .age_valid    (age_valid),
      .age_set      (age_set),
      .age_done     (age_done[i]),
      .epoch        (bank_epoch),
      .timeout      (bank_timeout),
      .vd_valid     (verdict_valid[i]),
      .vd_port      (verdict_port[i]),
      .vd_tag       (vd_tag),
      .vd_result    (vd_result),
      .vd_state     (vd_state),
      .vd_dir       (vd_dir),
      .vd_credit    (verdict_credit[i]),
      .ob_valid     (record_valid[i]),
      .ob_type      (ob_type),
      .ob_key       (ob_key),
      .ob_ctx       (ob_ctx),
      .ob_credit    (record_credit[i]),
      .init_done    (init_done[i]),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_fail    (bist_fail[i])
    );
  end

  // The top's own chains are stitched in the layout
  assign scan_out[SCAN_W-1:NUM_BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
