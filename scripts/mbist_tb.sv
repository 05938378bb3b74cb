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

    if (mbist_pass[PASS_BITS-1:0] !== {PASS_BITS{1'b1}}) begin
      for (int i = 0; i < PASS_BITS; i++) begin
        if (mbist_pass[i] !== 1'b1 && i % 5 == 4) begin
          $display("mbist_pass[%0d] is %b: tag SRAM of partition %0d", i, mbist_pass[i], i / 5);
        end else if (mbist_pass[i] !== 1'b1) begin
          $display("mbist_pass[%0d] is %b: way %0d of partition %0d", i, mbist_pass[i], i % 5, i / 5);
        end
      end
      $display("MBIST FAIL: not every pass bit set");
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
    $display("MBIST PASS: %0d cycles, all %0d pass bits set", cycles, PASS_BITS);
    $finish;
  end

endmodule
