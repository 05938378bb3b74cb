// Starts MBIST in all four partitions together and collects their results.
module fra_mbist_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  output logic        port_mbist_en,
  input  logic [3:0]  port_mbist_done,
  input  logic [19:0] port_mbist_pass,
  output logic        mbist_done,
  output logic [19:0] mbist_pass
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_mbist_en <= 1'b0;
      mbist_done    <= 1'b0;
      mbist_pass    <= 20'd0;
    end else begin
      port_mbist_en <= mbist_en;
      mbist_done    <= port_mbist_en & (&port_mbist_done);
      mbist_pass    <= {20{port_mbist_en}} & port_mbist_pass;
    end
  end

endmodule
