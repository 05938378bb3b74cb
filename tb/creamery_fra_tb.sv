// Self-checking top-level testbench of Creamery-FRA; +test=NAME selects the run.
module creamery_fra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fra_tb_model_pkg::*;
  import fra_tb_steps_pkg::*;
  import fra_tb_runs_pkg::*;
  import fra_tb_sram_fault_pkg::*;

  localparam longint WATCHDOG_CYCLES = 200000;

  logic         clk;
  logic         scan_clk;
  logic         bench_clk;
  logic         rst_n;
  logic         hsel [PORTS];
  logic [21:3]  haddr [PORTS];
  logic [1:0]   htrans [PORTS];
  logic         hwrite [PORTS];
  logic [2:0]   hburst [PORTS];
  logic         hready [PORTS];
  logic [63:0]  hrdata [PORTS];
  logic         hreadyout [PORTS];
  logic         hresp [PORTS];
  logic [16:0]  flash_addr;
  logic         flash_rd;
  logic [287:0] flash_rdata;
  logic         link_valid;
  logic [31:0]  link_data;
  logic         link_ready;
  logic         mbist_en;
  logic         mbist_done;
  logic [19:0]  mbist_pass;
  logic         scan_en;
  logic         test_mode;
  logic [27:0]  scan_in;
  logic [27:0]  scan_out;

  creamery_fra dut (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .ahb0_hsel      (hsel[0]),
    .ahb0_haddr     (haddr[0]),
    .ahb0_htrans    (htrans[0]),
    .ahb0_hwrite    (hwrite[0]),
    .ahb0_hburst    (hburst[0]),
    .ahb0_hready    (hready[0]),
    .ahb0_hrdata    (hrdata[0]),
    .ahb0_hreadyout (hreadyout[0]),
    .ahb0_hresp     (hresp[0]),
    .ahb1_hsel      (hsel[1]),
    .ahb1_haddr     (haddr[1]),
    .ahb1_htrans    (htrans[1]),
    .ahb1_hwrite    (hwrite[1]),
    .ahb1_hburst    (hburst[1]),
    .ahb1_hready    (hready[1]),
    .ahb1_hrdata    (hrdata[1]),
    .ahb1_hreadyout (hreadyout[1]),
    .ahb1_hresp     (hresp[1]),
    .ahb2_hsel      (hsel[2]),
    .ahb2_haddr     (haddr[2]),
    .ahb2_htrans    (htrans[2]),
    .ahb2_hwrite    (hwrite[2]),
    .ahb2_hburst    (hburst[2]),
    .ahb2_hready    (hready[2]),
    .ahb2_hrdata    (hrdata[2]),
    .ahb2_hreadyout (hreadyout[2]),
    .ahb2_hresp     (hresp[2]),
    .ahb3_hsel      (hsel[3]),
    .ahb3_haddr     (haddr[3]),
    .ahb3_htrans    (htrans[3]),
    .ahb3_hwrite    (hwrite[3]),
    .ahb3_hburst    (hburst[3]),
    .ahb3_hready    (hready[3]),
    .ahb3_hrdata    (hrdata[3]),
    .ahb3_hreadyout (hreadyout[3]),
    .ahb3_hresp     (hresp[3]),
    .flash_addr     (flash_addr),
    .flash_rd       (flash_rd),
    .flash_rdata    (flash_rdata),
    .link_valid     (link_valid),
    .link_data      (link_data),
    .link_ready     (link_ready),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_master
    fra_tb_master #(
      .PORT (p)
    ) u_master (
      .clk       (bench_clk),
      .hsel      (hsel[p]),
      .haddr     (haddr[p]),
      .htrans    (htrans[p]),
      .hwrite    (hwrite[p]),
      .hburst    (hburst[p]),
      .hready    (hready[p]),
      .hrdata    (hrdata[p]),
      .hreadyout (hreadyout[p]),
      .hresp     (hresp[p])
    );
  end

  fra_tb_flash u_flash (
    .clk         (bench_clk),
    .flash_addr  (flash_addr),
    .flash_rd    (flash_rd),
    .flash_rdata (flash_rdata)
  );

  fra_tb_sequencer u_sequencer (
    .clk        (bench_clk),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_ready (link_ready)
  );

  // Clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      period_ns = value;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #20.0;
      scan_clk = ~scan_clk;
    end
  end

  // The bench runs on the block's own clock, which test_mode switches to scan_clk.
  assign bench_clk = test_mode ? scan_clk : clk;

  // Static pins, driven just after the clock edge
  bit reset_history [3];
  bit released;

  initial begin
    rst_n = 1'b0;
    mbist_en = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_reset = 1;
  end

  always @(posedge bench_clk) begin
    cycle++;
    #(period_ns * 0.05);
    rst_n = !reset_request;
    test_mode = test_request;
    scan_en = scan_request;
    scan_in = test_request ? 28'($urandom) : '0;
    if (mbist_request && !mbist_en) begin
      mbist_rise = cycle;
      forget_all(FAR, 1);
    end
    if (!mbist_request && mbist_en) begin
      mbist_fall = cycle;
      for (int p = 0; p < PORTS; p++) begin
        track_from[p] = cycle + 20;
      end
    end
    mbist_en = mbist_request;
    mbist_active = mbist_en || cycle < mbist_fall + 20;

    // The synchronizer puts the partitions in reset two cycles after the pin. Test mode
    // bypasses it, so there rst_n acts in the cycle in which it changes.
    if (!rst_n && (test_mode ? !in_reset : reset_history[0])) begin
      forget_all(FAR, 1);
    end
    reset_history[2] = reset_history[1];
    reset_history[1] = reset_history[0];
    reset_history[0] = rst_n;
    released = test_mode ? rst_n : reset_history[2];
    if (in_reset && released) begin
      release_cycle = cycle;
      for (int p = 0; p < PORTS; p++) begin
        track_from[p] = cycle + 4;
      end
    end
    in_reset = !released;
    if (cycle == 4) begin
      checking = 1;
    end
  end

  // MBIST outputs
  int mbist_low_cycles;

  always @(negedge bench_clk) begin
    mbist_done_pin = mbist_done;
    mbist_pass_pin = mbist_pass;
    mbist_low_cycles = mbist_en ? 0 : mbist_low_cycles + 1;
    if (checking && !in_reset && mbist_low_cycles >= 3 && (mbist_done !== 1'b0 || mbist_pass !== '0)) begin
      fail($sformatf("mbist_done %b mbist_pass %05h while mbist_en is low", mbist_done, mbist_pass));
    end
  end

  // Watchdog
  longint watchdog_limit = WATCHDOG_CYCLES;

  always @(negedge bench_clk) begin
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_limit));
      finish_run();
    end
    if (errors > 40 || stalled) begin
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("checked %0d beats and %0d flash reads in %0d cycles", beats_checked, flash_reads.size(), cycle);
    if (errors == 0 && beats_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // The runs act after every monitor has sampled the cycle.
  always @(negedge bench_clk) begin
    #(period_ns * 0.1);
    ->tick;
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      content_seed = mix64(64'(seed));
    end
    assert (encode_word('1) == '1)
    else fail("bench: the erased word of 72 ones is not a codeword of the specification's matrix");
    wait (cycle == 2);
    case (test)
      "hit": run_hit();
      "miss": run_miss();
      "stream": run_stream();
      "contended": run_contended();
      "random": run_random();
      "invalidate": run_invalidate();
      "buffers": run_buffers();
      "mbist": run_mbist();
      "reset": run_reset();
      "config": run_config();
      "workload": run_workload();
      "sram_fault": run_sram_fault();
      "suspend_after_reset": run_suspend_after_reset();
      "walk_meets_write": run_walk_meets_write();
      "stream_line_rate": run_stream_line_rate();
      "write_meets_disable": run_write_meets_disable();
      "walk_clears_last_write": run_walk_clears_last_write();
      "stream_line_steps": run_stream_line_steps();
      "stream_line_pauses": run_stream_line_pauses();
      default: fail($sformatf("unknown test %s", test));
    endcase
    step(10);
    finish_run();
  end

endmodule
