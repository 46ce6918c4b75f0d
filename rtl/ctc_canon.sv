// Key canonicalizer: the smaller endpoint goes first
module ctc_canon
  import ctc_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  output logic [KEY_W-1:0] swapped,
  output logic [KEY_W-1:0] canonical,
  output logic             dir
);

  logic [31:0] addr_a;
  logic [31:0] addr_b;
  logic [15:0] port_a;
  logic [15:0] port_b;
  logic [23:0] protocol_zone;

  assign addr_a = key[KEY_ADDR_A_LSB +: 32];
  assign addr_b = key[KEY_ADDR_B_LSB +: 32];
  assign port_a = key[KEY_PORT_A_LSB +: 16];
  assign port_b = key[KEY_PORT_B_LSB +: 16];
  assign protocol_zone = key[KEY_ZONE_LSB +: 24];

  // Endpoint order
  assign dir = {addr_a, port_a} > {addr_b, port_b};
  assign swapped = {addr_b, addr_a, port_b, port_a, protocol_zone};
  assign canonical = dir ? swapped : key;

endmodule
