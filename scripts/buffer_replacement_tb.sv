// Line-buffer replacement with the cache disabled, seen at the pins of the assembled block
module buffer_replacement_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fra_tb_model_pkg::*;
  import fra_tb_steps_pkg::*;
  import fra_tb_runs_pkg::start_block;

  localparam longint WATCHDOG_CYCLES = 40000;

  logic         clk;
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
  logic         mbist_done;
  logic [19:0]  mbist_pass;
  logic [27:0]  scan_out;

  creamery_fra dut (
    .clk            (clk),
    .scan_clk       (1'b0),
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
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_master
    fra_tb_master #(
      .PORT (p)
    ) u_master (
      .clk       (clk),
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
    .clk         (clk),
    .flash_addr  (flash_addr),
    .flash_rd    (flash_rd),
    .flash_rdata (flash_rdata)
  );

  fra_tb_sequencer u_sequencer (
    .clk        (clk),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_ready (link_ready)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Reset pin and the bench's view of the reset
  // The partitions enter and leave reset two cycles after the pin, behind the top's synchronizer,
  // and the bench's monitors follow that delay.
  logic [2:0] pin_history;

  initial begin
    rst_n = 1'b0;
    in_reset = 1;
    pin_history = '0;
  end

  always @(posedge clk) begin
    cycle++;
    #(period_ns * 0.05);
    rst_n = !reset_request;
    if (!rst_n && pin_history[0]) begin
      forget_all(FAR, 1);
    end
    pin_history = {pin_history[1:0], rst_n};
    if (in_reset && pin_history[2]) begin
      release_cycle = cycle;
      for (int p = 0; p < PORTS; p++) begin
        track_from[p] = cycle + 4;
      end
    end
    in_reset = !pin_history[2];
    if (cycle == 4) begin
      checking = 1;
    end
  end

  always @(negedge clk) begin
    #(period_ns * 0.1);
    ->tick;
  end

  // Watchdog
  always @(negedge clk) begin
    if (cycle >= WATCHDOG_CYCLES || stalled) begin
      $display("BUFFER REPLACEMENT FAIL: the run stopped at cycle %0d (%s)", cycle,
               stalled ? "a beat or link word stalled" : "watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Reads and their verdicts
  int    next_tag = 100;
  string case_fault;
  int    passed;
  int    failed;
  string failed_names;

  function automatic void note_fault(string message);
    $display("  fault: %s", message);
    if (case_fault == "") begin
      case_fault = message;
    end
  endfunction

  // One burst at a word of a line. The read counts every flash read of the line launched from its
  // push to twelve cycles after its last beat, so a late capture is seen too.
  task automatic read_line(int port, int line, int word, logic [2:0] burst, string name, output int reads,
                           output int latency);
    longint from;
    int tag;
    tag = next_tag++;
    from = cycle;
    void'(push_burst(port, line_address(line, word), burst, 1, 0, 0, tag));
    wait_ports();
    step(12);
    reads = reads_of(line, from, cycle);
    latency = worst_latency(tag);
    $display("  cycle %0d port %0d %s, line %05h: %0d flash reads, worst latency %0d cycles", cycle, port, name,
             line, reads, latency);
    if (tagged_beats(tag) != burst_beats(burst, 1)) begin
      note_fault($sformatf("%s completed %0d of %0d beats", name, tagged_beats(tag), burst_beats(burst, 1)));
    end
  endtask

  task automatic expect_fetch(int port, int line, string name, logic [2:0] burst = SINGLE, int word = 0);
    int reads;
    int latency;
    read_line(port, line, word, burst, name, reads, latency);
    if (reads != 1) begin
      note_fault($sformatf("%s (line %05h) took %0d flash reads, expected one", name, line, reads));
    end
  endtask

  task automatic expect_kept(int port, int line, string name, logic [2:0] burst = SINGLE, int word = 1);
    int reads;
    int latency;
    read_line(port, line, word, burst, name, reads, latency);
    if (reads != 0 || latency > HIT_LIMIT) begin
      note_fault($sformatf("%s (line %05h) took %0d flash reads and %0d cycles, expected a hit within %0d cycles",
                           name, line, reads, latency, HIT_LIMIT));
    end
  endtask

  task automatic expect_prefetched(int line, longint from, string name);
    int reads;
    reads = reads_of(line, from, cycle);
    $display("  cycle %0d %s, line %05h: %0d flash reads", cycle, name, line, reads);
    if (reads != 1) begin
      note_fault($sformatf("%s (line %05h) was read %0d times from the flash, expected one prefetch", name, line,
                           reads));
    end
  endtask

  task automatic begin_case(string name, int port, output int errors_before);
    $display("case %s port %0d", name, port);
    case_fault = "";
    errors_before = errors;
  endtask

  task automatic end_case(string name, int port, int errors_before);
    if (errors > errors_before) begin
      note_fault($sformatf("the bench reported %0d errors", errors - errors_before));
    end
    if (case_fault == "") begin
      $display("BUFFER CASE PASS %s port %0d", name, port);
      passed++;
    end else begin
      $display("BUFFER CASE FAIL %s port %0d: %s", name, port, case_fault);
      failed++;
      failed_names = {failed_names, " ", name, "/", $sformatf("%0d", port)};
    end
  endtask

  // Least recently used buffer
  // Cache and prefetch off. Four demand lines fill the buffers and are read again in the order
  // D, A, B, C with INCR4 bursts, whose predicted beats take the read state's taken choice. A fifth
  // line E must then replace D, and A, B, C and E stay buffered.
  task automatic least_recent(int port);
    int errors_before;
    int lines [5];
    begin_case("least_recent", port, errors_before);
    start_block();
    send(config_word(4, 0, 4'b0000));
    for (int i = 0; i < 5; i++) begin
      lines[i] = sector_line(100 + port, 72 * i + 3);
    end

    expect_fetch(port, lines[0], "fill A");
    expect_fetch(port, lines[1], "fill B");
    expect_fetch(port, lines[2], "fill C");
    expect_fetch(port, lines[3], "fill D");
    expect_kept(port, lines[3], "touch D", INCR4, 0);
    expect_kept(port, lines[0], "touch A", INCR4, 0);
    expect_kept(port, lines[1], "touch B", INCR4, 0);
    expect_kept(port, lines[2], "touch C", INCR4, 0);
    expect_fetch(port, lines[4], "new line E");

    expect_kept(port, lines[0], "A kept");
    expect_kept(port, lines[1], "B kept");
    expect_kept(port, lines[2], "C kept");
    expect_kept(port, lines[4], "E kept");
    expect_fetch(port, lines[3], "D replaced", SINGLE, 1);
    end_case("least_recent", port, errors_before);
  endtask

  // Unread prefetch
  // Cache off, prefetch on for the port. Streaming L and L+1 prefetches L+2 to L+5, which end up
  // in all four buffers. With prefetch off, L+1 is read again and takes the oldest unread prefetch
  // (L+2). A new line M must then replace L+1, the only buffer without an unread prefetch.
  task automatic unread_prefetch(int port);
    int errors_before;
    int base;
    int other;
    longint from;
    begin_case("unread_prefetch", port, errors_before);
    start_block();
    send(config_word(4, 0, 4'b0001 << port));
    base = sector_line(110 + port, 40);
    other = sector_line(120 + port, 200);

    from = cycle;
    expect_fetch(port, base, "stream L", INCR4);
    expect_fetch(port, base + 1, "stream L+1", INCR4);
    wait_flash_quiet(40);
    for (int i = 2; i <= 5; i++) begin
      expect_prefetched(base + i, from, $sformatf("prefetch L+%0d", i));
    end
    send(config_word(4, 0, 4'b0000));
    step(20);

    expect_fetch(port, base + 1, "L+1 again", SINGLE, 2);
    expect_fetch(port, other, "new line M");

    expect_kept(port, base + 3, "L+3 kept (unread prefetch)", SINGLE, 0);
    expect_kept(port, base + 4, "L+4 kept (unread prefetch)", SINGLE, 0);
    expect_kept(port, base + 5, "L+5 kept (unread prefetch)", SINGLE, 0);
    expect_kept(port, other, "M kept");
    expect_fetch(port, base + 1, "L+1 replaced by M", SINGLE, 3);
    expect_fetch(port, base + 2, "L+2 replaced by L+1");
    end_case("unread_prefetch", port, errors_before);
  endtask

  // Prefetch captured while the cache is disabled and first read after it is enabled
  // The interface document says that lines arriving while the cache is disabled are never written into
  // the cache. L+3 is prefetched with the cache off and first read with it on. Four new lines then take
  // every buffer with the cache off again, and their reads show that L+3 has left the buffers, since a
  // disabled cache serves nothing. With the cache on again, L+3 must come from the flash, and so must
  // L+2, which was first read with the cache off.
  task automatic prefetch_while_disabled(int port);
    int errors_before;
    int base;
    int others [4];
    longint from;
    begin_case("prefetch_while_disabled", port, errors_before);
    start_block();
    send(config_word(4, 0, 4'b0001 << port));
    base = sector_line(130 + port, 40);
    for (int i = 0; i < 4; i++) begin
      others[i] = sector_line(140 + port, 72 * i + 200);
    end

    from = cycle;
    expect_fetch(port, base, "stream L", INCR4);
    expect_fetch(port, base + 1, "stream L+1", INCR4);
    wait_flash_quiet(40);
    expect_prefetched(base + 3, from, "prefetch L+3");

    send(config_word(4, 1, 4'b0000));
    step(20);
    expect_kept(port, base + 3, "L+3 first read, cache enabled", SINGLE, 0);
    step(40);

    send(config_word(4, 0, 4'b0000));
    step(20);
    expect_kept(port, base + 2, "L+2 read, cache disabled", SINGLE, 0);
    expect_kept(port, base + 4, "L+4 read, cache disabled", SINGLE, 0);
    expect_kept(port, base + 5, "L+5 read, cache disabled", SINGLE, 0);
    for (int i = 0; i < 4; i++) begin
      expect_fetch(port, others[i], $sformatf("new line N%0d", i + 1));
    end
    for (int i = 0; i < 4; i++) begin
      expect_kept(port, others[i], $sformatf("N%0d buffered", i + 1));
    end

    send(config_word(4, 1, 4'b0000));
    step(20);
    expect_fetch(port, base + 3, "L+3 again, cache enabled", SINGLE, 1);
    expect_fetch(port, base + 2, "L+2 again, cache enabled", SINGLE, 1);
    end_case("prefetch_while_disabled", port, errors_before);
  endtask

  // Cases on every port
  initial begin
    wait (cycle == 2);
    for (int p = 0; p < PORTS; p++) begin
      least_recent(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      unread_prefetch(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      prefetch_while_disabled(p);
    end
    // The last line is also sign-off's verdict, since this bench stands as an extra bench there.
    if (failed == 0 && errors == 0) begin
      $display("BUFFER REPLACEMENT PASS: %0d cases, %0d cycles", passed, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BUFFER REPLACEMENT FAIL: %0d of %0d cases failed:%s (%0d bench errors)", failed, passed + failed,
               failed_names, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
