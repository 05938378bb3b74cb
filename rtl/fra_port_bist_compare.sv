// MBIST compare of one SRAM's read register, placed beside that register
module fra_port_bist_compare (
  input  logic [63:0] read_data,
  input  logic [63:0] expected,
  output logic        mismatch
);

  assign mismatch = |(read_data ^ expected);

endmodule
