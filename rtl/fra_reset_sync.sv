// Two-stage reset synchronizer for assertion and release, bypassed in test mode.
module fra_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // both edges pass the flops, so the raw pin only reaches their D input
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
