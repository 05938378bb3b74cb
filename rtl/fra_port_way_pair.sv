// Hit-selected data of two ways, placed between their SRAM columns
module fra_port_way_pair (
  input  logic [1:0]  select,
  input  logic [63:0] first_data,
  input  logic [63:0] second_data,
  output logic [63:0] pair_data
);

  assign pair_data = ({64{select[0]}} & first_data) | ({64{select[1]}} & second_data);

endmodule
