// Address view of the held-cycle registers on the AXI side. HELD_SELECT and
// HELD_CYCLES (words 32 and 33) are shown to the released decode as words 16
// and 17, which it already sends to the core domain, and access_held tells
// the register file which of the two it is serving.

module held_address (
  input  logic [9:0] aw_addr,
  input  logic [9:0] ar_addr,
  input  logic       access_write,
  output logic [1:0] aw_seen,
  output logic [1:0] ar_seen,
  output logic       access_held
);

  logic aw_held;
  logic ar_held;

  assign aw_held = aw_addr[9:1] == 9'd16;
  assign ar_held = ar_addr[9:1] == 9'd16;

  // bits 5:4 of the word address as the decode sees them
  assign aw_seen = aw_held ? 2'b01 : aw_addr[5:4];
  assign ar_seen = ar_held ? 2'b01 : ar_addr[5:4];

  // The address registers hold still while their access is served.
  assign access_held = access_write ? aw_held : ar_held;

endmodule
