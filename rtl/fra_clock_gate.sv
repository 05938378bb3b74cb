// Integrated clock gate; scan_enable opens it during shift.
module fra_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
