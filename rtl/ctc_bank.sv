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

endmodule
