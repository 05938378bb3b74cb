// Bus case of the coming edge, in the slave's order: take, new, write, ready, wait.
// The partition's synthesis keeps each instance of this module whole (flow/fra_port/config.mk). One
// instance selects the slave's whole next state; a second, with the same inputs, selects only the
// read-data clock gate's enable and the line-buffer read, so that its HADDR compare drives five gates
// and not the buffer tree of the 86-bit select. With one compare for both, those two bits missed setup
// by 0.41 ns on the kit's cell library 0.1.4 (run 56), behind 1.05 ns of buffers between the compare
// and the select.
module fra_port_bus_case (
  input  logic        ahb_hsel,
  input  logic [21:3] ahb_haddr,
  input  logic        ahb_htrans_nonidle,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic        take_allowed,
  input  logic [21:3] take_address,
  output logic [4:0]  bus_case
);

  logic accept;
  logic expected_taken;

  assign accept         = ahb_hready & ahb_hsel & ahb_htrans_nonidle;
  assign expected_taken = accept & ~ahb_hwrite & take_allowed & (ahb_haddr == take_address);
  assign bus_case[0]    = expected_taken;
  assign bus_case[1]    = accept & ~ahb_hwrite & ~expected_taken;
  assign bus_case[2]    = accept & ahb_hwrite;
  assign bus_case[3]    = ~accept & ahb_hready;
  assign bus_case[4]    = ~accept & ~ahb_hready;

endmodule
