// Next wrap block of an accepted beat's address: HADDR[21:7] counted up by one.
// The partition's synthesis keeps this module whole (flow/fra_port/config.mk), so that the increment
// is built from HADDR alone and the burst decode only selects its result at the end. Flattened into
// the slave's next-beat logic, the increment took the decoded carry at its head and missed setup
// (runs 34 and 36).
module fra_port_block_increment (
  input  logic [21:7] block,
  output logic [21:7] next_block
);

  assign next_block = block + 15'd1;

endmodule
