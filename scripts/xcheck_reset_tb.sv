// Four-state reset check, in which every flop starts unknown and no control output may stay unknown once reset acts
`timescale 1ns / 1ps

module xcheck_reset_tb;

  parameter int TOP = 1;
  localparam real CLOCK_PERIOD = 7.3;
  localparam int RESET_CYCLES = 6;
  localparam int CHECKED_CYCLES = 12;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [27:0] scan_out;
  logic        mbist_done;
  logic [19:0] mbist_pass;
  logic        link_ready;
  logic [3:0]  hreadyout;
  logic [3:0]  hresp;
  logic [16:0] flash_addr;
  logic        flash_rd;
  logic        demand_valid;
  logic [16:0] demand_line;
  logic        prefetch_valid;
  logic [16:0] prefetch_line;
  logic        ctl_done;

  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #20 scan_clk = ~scan_clk;

  netlist_harness #(.TOP(TOP)) harness (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .link_valid     (1'b0),
    .link_data      (32'd0),
    .link_ready     (link_ready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .flash_addr     (flash_addr),
    .flash_rd       (flash_rd),
    .demand_valid   (demand_valid),
    .demand_line    (demand_line),
    .prefetch_valid (prefetch_valid),
    .prefetch_line  (prefetch_line),
    .ctl_done       (ctl_done)
  );

  int unknown = 0;

  task automatic expect_known(input string name, input logic [19:0] value, input int width, input int cycle);
    int bits;
    bits = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) bits++;
    end
    if (bits != 0) begin
      if (unknown < 20) $display("cycle %0d: %0d of %0d bits of %s unknown", cycle, bits, width, name);
      unknown++;
    end
  endtask

  // ahbN_hrdata and scan_out are left out, because the read data and the last flop of a chain hold data without reset.
  task automatic check_outputs(input int cycle);
    string prefix;
    for (int p = 0; p < (TOP ? 4 : 1); p++) begin
      prefix = "ahb_";
      if (TOP) prefix = $sformatf("ahb%0d_", p);
      expect_known({prefix, "hreadyout"}, hreadyout[p], 1, cycle);
      expect_known({prefix, "hresp"}, hresp[p], 1, cycle);
    end
    expect_known("mbist_done", mbist_done, 1, cycle);
    expect_known("mbist_pass", mbist_pass, TOP ? 20 : 5, cycle);
    if (TOP) begin
      expect_known("flash_addr", flash_addr, 17, cycle);
      expect_known("flash_rd", flash_rd, 1, cycle);
      expect_known("link_ready", link_ready, 1, cycle);
    end else begin
      expect_known("req_demand_valid", demand_valid, 1, cycle);
      expect_known("req_demand_line", demand_line, 17, cycle);
      expect_known("req_prefetch_valid", prefetch_valid, 1, cycle);
      expect_known("req_prefetch_line", prefetch_line, 17, cycle);
      expect_known("ctl_done", ctl_done, 1, cycle);
    end
  endtask

  // The top's synchronizer passes reset at the second edge, so checks start at the third.
  initial begin
    for (int cycle = 1; cycle <= RESET_CYCLES + CHECKED_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLOCK_PERIOD / 10);
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
      @(negedge clk);
      if (cycle >= 3) check_outputs(cycle);
    end
    if (unknown == 0) begin
      $display("XCHECK PASS: no control output unknown from reset cycle 3 to %0d cycles after release",
               CHECKED_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown);
    end
    $finish;
  end

endmodule
