// MBIST run on a netlist after reset and CONFIG, from mbist_en to mbist_done
`timescale 1ns / 1ps

module mbist_tb;

  parameter int TOP = 1;
  localparam real CLOCK_PERIOD = 7.3;
  localparam int CYCLE_LIMIT = 40000;
  localparam int PASS_BITS = TOP ? 20 : 5;

  // CONFIG: four wait states, cache on, prefetch on for every port
  localparam logic [31:0] CONFIG_WORD = 32'h4000_0F14;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mbist_en = 1'b0;
  logic        link_valid = 1'b0;
  logic [31:0] link_data = 32'd0;
  logic        link_ready;
  logic        mbist_done;
  logic [19:0] mbist_pass;

  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #20 scan_clk = ~scan_clk;

  netlist_harness #(.TOP(TOP)) harness (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (28'd0),
    .scan_out   (),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_pass (mbist_pass),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_ready (link_ready)
  );

  int cycles;
  int waited;

  // Fault case: +partition=P +sram=S +bit=0 or 63 +stuck=V holds bit B of the macro's A_DOUT at V
  // during the run, and only pass bit 5P+S may clear. +clean_cycles=N is the clean run's figure.
  bit          fault;
  int          fault_partition;
  int          fault_sram;
  int          fault_bit;
  int          fault_value;
  int          clean_cycles;
  logic [19:0] expected_pass;
  string       fault_name;

  initial begin
    fault = $value$plusargs("partition=%d", fault_partition);
    if (!$value$plusargs("sram=%d", fault_sram)) fault_sram = 0;
    if (!$value$plusargs("bit=%d", fault_bit)) fault_bit = 0;
    if (!$value$plusargs("stuck=%d", fault_value)) fault_value = 0;
    if (!$value$plusargs("clean_cycles=%d", clean_cycles)) clean_cycles = 0;
    expected_pass = '1;
    if (fault) begin
      expected_pass[5 * fault_partition + fault_sram] = 1'b0;
      if (fault_sram == 4) begin
        fault_name = $sformatf("partition %0d tag SRAM bit %0d stuck at %0d", fault_partition, fault_bit,
                               fault_value);
      end else begin
        fault_name = $sformatf("partition %0d way %0d bit %0d stuck at %0d", fault_partition, fault_sram,
                               fault_bit, fault_value);
      end
    end
  end

  // macro instances as the flow names them, u_wayW/g_way.u_macro and u_tag/g_tag.u_macro
  task automatic hold_read_bit(bit hold);
    bit found;
    found = 0;
    if (TOP) begin
`define MBIST_FAULT_SITE(PARTITION, INDEX, MACRO) \
      if (fault_partition == PARTITION && fault_sram == INDEX) begin \
        found = 1; \
        if (hold && fault_bit == 0 && fault_value == 0) force harness.g_top.dut.u_port``PARTITION.MACRO .A_DOUT[0] = 1'b0; \
        if (hold && fault_bit == 0 && fault_value != 0) force harness.g_top.dut.u_port``PARTITION.MACRO .A_DOUT[0] = 1'b1; \
        if (hold && fault_bit == 63 && fault_value == 0) force harness.g_top.dut.u_port``PARTITION.MACRO .A_DOUT[63] = 1'b0; \
        if (hold && fault_bit == 63 && fault_value != 0) force harness.g_top.dut.u_port``PARTITION.MACRO .A_DOUT[63] = 1'b1; \
        if (!hold) release harness.g_top.dut.u_port``PARTITION.MACRO .A_DOUT[0]; \
        if (!hold) release harness.g_top.dut.u_port``PARTITION.MACRO .A_DOUT[63]; \
      end
`define MBIST_FAULT_PARTITION(PARTITION) \
      `MBIST_FAULT_SITE(PARTITION, 0, \u_way0/g_way.u_macro ) \
      `MBIST_FAULT_SITE(PARTITION, 1, \u_way1/g_way.u_macro ) \
      `MBIST_FAULT_SITE(PARTITION, 2, \u_way2/g_way.u_macro ) \
      `MBIST_FAULT_SITE(PARTITION, 3, \u_way3/g_way.u_macro ) \
      `MBIST_FAULT_SITE(PARTITION, 4, \u_tag/g_tag.u_macro )
      `MBIST_FAULT_PARTITION(0)
      `MBIST_FAULT_PARTITION(1)
      `MBIST_FAULT_PARTITION(2)
      `MBIST_FAULT_PARTITION(3)
`undef MBIST_FAULT_PARTITION
`undef MBIST_FAULT_SITE
    end
    if (!found || (fault_bit != 0 && fault_bit != 63)) begin
      $display("MBIST FAIL: no fault site for %s on this level", fault_name);
      $finish;
    end
  endtask

  task automatic next_cycle;
    @(posedge clk);
    #(CLOCK_PERIOD / 10);
  endtask

  initial begin
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();

    // CONFIG moves at the edge after link_ready is seen high
    if (TOP) begin
      link_valid = 1'b1;
      link_data  = CONFIG_WORD;
      waited = 0;
      forever begin
        @(negedge clk);
        if (link_ready === 1'b1) break;
        waited++;
        if (waited > 100) begin
          $display("MBIST FAIL: CONFIG not taken within 100 cycles");
          $finish;
        end
      end
      next_cycle();
      link_valid = 1'b0;
      link_data  = 32'd0;
      $display("CONFIG %h taken after %0d cycles", CONFIG_WORD, waited + 1);
    end
    repeat (4) next_cycle();

    // run
    if (fault) begin
      hold_read_bit(1);
      $display("%s held from here to the end of the run", fault_name);
    end
    mbist_en = 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk);
      cycles++;
      @(negedge clk);
      if (mbist_done === 1'b1) break;
      if (mbist_done !== 1'b0 || ^mbist_pass[PASS_BITS-1:0] === 1'bx) begin
        $display("MBIST FAIL: mbist_done %b, mbist_pass %b unknown after %0d cycles",
                 mbist_done, mbist_pass[PASS_BITS-1:0], cycles);
        $finish;
      end
      if (cycles >= CYCLE_LIMIT) begin
        $display("MBIST FAIL: no mbist_done within %0d cycles", CYCLE_LIMIT);
        $finish;
      end
    end
    $display("mbist_done after %0d cycles, mbist_pass %b", cycles, mbist_pass[PASS_BITS-1:0]);
    $display("FIGURE mbist_cycles %0d", cycles);

    if (mbist_pass[PASS_BITS-1:0] !== expected_pass[PASS_BITS-1:0]) begin
      for (int i = 0; i < PASS_BITS; i++) begin
        if (mbist_pass[i] !== expected_pass[i] && i % 5 == 4) begin
          $display("mbist_pass[%0d] is %b: tag SRAM of partition %0d", i, mbist_pass[i], i / 5);
        end else if (mbist_pass[i] !== expected_pass[i]) begin
          $display("mbist_pass[%0d] is %b: way %0d of partition %0d", i, mbist_pass[i], i % 5, i / 5);
        end
      end
      if (fault) begin
        $display("MBIST FAIL: %s, expected mbist_pass %b", fault_name, expected_pass[PASS_BITS-1:0]);
      end else begin
        $display("MBIST FAIL: not every pass bit set");
      end
      $finish;
    end
    if (fault && cycles != clean_cycles) begin
      $display("MBIST FAIL: %s, mbist_done after %0d cycles, the clean run took %0d", fault_name, cycles,
               clean_cycles);
      $finish;
    end

    // both fall once the pin is low
    mbist_en = 1'b0;
    repeat (4) next_cycle();
    if (mbist_done !== 1'b0 || mbist_pass !== 20'd0) begin
      $display("MBIST FAIL: mbist_done %b, mbist_pass %b four cycles after mbist_en fell",
               mbist_done, mbist_pass[PASS_BITS-1:0]);
      $finish;
    end
    if (fault) begin
      hold_read_bit(0);
      $display("MBIST PASS: %s, %0d cycles, only mbist_pass[%0d] clear", fault_name, cycles,
               5 * fault_partition + fault_sram);
    end else begin
      $display("MBIST PASS: %0d cycles, all %0d pass bits set", cycles, PASS_BITS);
    end
    $finish;
  end

endmodule
