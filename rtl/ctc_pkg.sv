// Shared sizes, field layouts and codes of the connection cache
package ctc_pkg;

  // Geometry
`ifdef CTC_NUM_BANKS
  localparam int NUM_BANKS = `CTC_NUM_BANKS;
`else
  localparam int NUM_BANKS = 6;
`endif
  localparam int BANK_W = 3;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int WAYS = 2;

  // Request fields
  localparam int KEY_W = 120;
  localparam int SEQ_W = 32;
  localparam int WIN_W = 16;
  localparam int FLAGS_W = 8;
  localparam int TAG_W = 16;

  // Key layout: two endpoints, protocol and zone
  localparam int KEY_ADDR_A_LSB = 88;
  localparam int KEY_ADDR_B_LSB = 56;
  localparam int KEY_PORT_A_LSB = 40;
  localparam int KEY_PORT_B_LSB = 24;
  localparam int KEY_PROTO_LSB = 16;
  localparam int KEY_ZONE_LSB = 0;

  // TCP flag bits
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;

  // Key line (256x128 per way)
  localparam int LINE_VALID = 120;
  localparam int LINE_EXPIRING = 121;
  localparam int LINE_TCLASS_LSB = 122;
  localparam int LINE_AGE_LSB = 124;

  // State A line (256x128 per way): end and maximum end per direction
  localparam int A_END0_LSB = 0;
  localparam int A_MAXEND0_LSB = 32;
  localparam int A_END1_LSB = 64;
  localparam int A_MAXEND1_LSB = 96;

  // State B line (256x64 per way)
  localparam int B_MAXWIN0_LSB = 0;
  localparam int B_SCALE0_LSB = 16;
  localparam int B_MAXWIN1_LSB = 20;
  localparam int B_SCALE1_LSB = 36;
  localparam int B_STATE_LSB = 40;
  localparam int B_ORIG_DIR = 44;
  localparam int B_RESYNC0 = 45;
  localparam int B_RESYNC1 = 46;
  localparam int SCALE_UNKNOWN = 15;
  localparam int SCALE_DEFAULT = 14;

  // Context on the flow-table links: state A, state B, timeout class
  localparam int CTX_W = 194;
  localparam int CTX_A_LSB = 0;
  localparam int CTX_B_LSB = 128;
  localparam int CTX_TCLASS_LSB = 192;

  // Request fields carried in a miss record's context
  localparam int MISS_SEQ_LSB = 0;
  localparam int MISS_ACK_LSB = 32;
  localparam int MISS_WIN_LSB = 64;
  localparam int MISS_FLAGS_LSB = 80;
  localparam int MISS_DIR = 88;

  // Verdict result codes
  localparam logic [1:0] RES_ACCEPT = 2'd0;
  localparam logic [1:0] RES_INVALID = 2'd1;
  localparam logic [1:0] RES_MISS = 2'd2;
  localparam logic [1:0] RES_MISS_HELD = 2'd3;

  // Flow-table record types
  localparam logic [1:0] FT_MISS = 2'd0;
  localparam logic [1:0] FT_EXPIRY = 2'd1;
  localparam logic [1:0] FT_EVICTION = 2'd2;
  localparam logic [1:0] FT_FLUSH = 2'd3;

  // TCP states
  localparam logic [3:0] TCP_NONE = 4'd0;
  localparam logic [3:0] TCP_SYN_SENT = 4'd1;
  localparam logic [3:0] TCP_SYN_RECV = 4'd2;
  localparam logic [3:0] TCP_ESTABLISHED = 4'd3;
  localparam logic [3:0] TCP_FIN_WAIT = 4'd4;
  localparam logic [3:0] TCP_CLOSE_WAIT = 4'd5;
  localparam logic [3:0] TCP_LAST_ACK = 4'd6;
  localparam logic [3:0] TCP_TIME_WAIT = 4'd7;
  localparam logic [3:0] TCP_CLOSE = 4'd8;

  // Queue depths and credits
  localparam int REQ_QUEUE_DEPTH = 12;
  localparam int FILL_QUEUE_DEPTH = 2;
  localparam int VERDICT_CREDITS = 4;
  localparam int OUTBOUND_DEPTH = 4;
  localparam int OUTBOUND_CREDITS = 2;
  localparam int EXPIRE_DEPTH = 4;
  localparam int LOOKUP_BACKLOG = 9;
  localparam int PENDING_MISSES = 8;

  // Scan chains per level
  localparam int BANK_SCAN_CHAINS = 32;
  // The top's flops grow with the bank count (its buffers beside each bank and at the west
  // end), so its chain count does too: 76 at six banks and 96 at eight, each within 280 flops.
  localparam int TOP_SCAN_CHAINS = 10 * NUM_BANKS + 16;
  localparam int SCAN_W = NUM_BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Memory BIST
  localparam int MACROS_PER_BANK = 6;

  // Ring packets
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_BUSY = 2'd1;
  localparam logic [1:0] RING_ERROR = 2'd2;

  // Ring registers
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PRESCALE_LO = 8'h02;
  localparam logic [7:0] REG_PRESCALE_HI = 8'h03;
  localparam logic [7:0] REG_TIMEOUT = 8'h04;
  localparam logic [7:0] REG_SCAN_INTERVAL = 8'h05;
  localparam logic [7:0] REG_EPOCH = 8'h06;
  localparam logic [7:0] REG_SCAN_STEPS = 8'h07;
  localparam logic [7:0] REG_MBIST_FAIL0 = 8'h08;
  localparam logic [7:0] REG_MBIST_FAIL1 = 8'h09;
  localparam logic [7:0] REG_MBIST_FAIL2 = 8'h0a;
  localparam logic [7:0] REG_REVISION = 8'h0b;

  // Revision: base layers in the high byte, metal layers in the low byte
  localparam logic [7:0] REVISION_BASE = 8'h03;
  localparam logic [7:0] REVISION_METAL = 8'h00;
  localparam logic [15:0] REVISION = {REVISION_BASE, REVISION_METAL};

endpackage
