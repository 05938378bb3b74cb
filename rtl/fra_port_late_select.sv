// One of several results formed ahead from registers, chosen by a late select at the end.
// The partition's synthesis keeps each instance of this module whole (flow/fra_port/config.mk), so that
// the select stays at the end of the path and is not folded into the logic that forms the choices.
module fra_port_late_select #(
  parameter  int WIDTH       = 1,
  parameter  int SELECT_BITS = 1,
  localparam int CHOICES     = 1 << SELECT_BITS
) (
  input  logic [CHOICES-1:0][WIDTH-1:0] choices,
  input  logic [SELECT_BITS-1:0]        select,
  output logic [WIDTH-1:0]              chosen
);

  assign chosen = choices[select];

endmodule
