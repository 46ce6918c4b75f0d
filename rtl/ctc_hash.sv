// Bank and set of a canonical key
module ctc_hash
  import ctc_pkg::*;
(
  input  logic [KEY_W-1:0]     key,
  output logic [NUM_BANKS-1:0] banks,
  output logic [SET_W-1:0]     set
);

  // CRC-16, polynomial 0x1021, start value 0xFFFF, key bits from 119 down
  function automatic logic [15:0] crc_of(logic [KEY_W-1:0] data, logic [15:0] start);
    logic [15:0] crc;
    crc = start;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // The CRC is affine in the key, so each bit is the parity of a fixed set of key bits. Writing it
  // as one parity per bit gives balanced trees, where the shift form gives a chain of 24 gates.
  function automatic logic [15:0][KEY_W-1:0] crc_masks();
    logic [15:0][KEY_W-1:0] masks;
    logic [15:0]            column;
    for (int i = 0; i < KEY_W; i++) begin
      column = crc_of(KEY_W'(1) << i, 16'h0000);
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0]            CRC_OFFSET = crc_of('0, 16'hFFFF);
  localparam logic [15:0][KEY_W-1:0] CRC_MASKS = crc_masks();

  // Bank b takes the hashes from b * 2^16 / NUM_BANKS, rounded up, to the next bank's first, which
  // is (h * NUM_BANKS) >> 16 written as two compares with constants, one bit per bank.
  function automatic logic [16:0] first_hash(int bank);
    return 17'((bank * 65536 + NUM_BANKS - 1) / NUM_BANKS);
  endfunction

  logic [15:0] crc;

  for (genvar j = 0; j < 16; j++) begin : g_crc
    assign crc[j] = ^(key & CRC_MASKS[j]) ^ CRC_OFFSET[j];
  end

  // Uniform over any bank count
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign banks[b] = (17'(crc) >= first_hash(b)) && (17'(crc) < first_hash(b + 1));
  end

  assign set = crc[SET_W-1:0];

endmodule
