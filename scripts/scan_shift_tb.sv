// Shifts a pattern through every scan chain of a netlist and expects it back after each chain's length.
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int TOP = 1;
  localparam int CHAINS = TOP ? 28 : 6;
  localparam int MAX_SHIFTS = 4096;

  // clk runs at its own period at the top, where the clock mux must pick scan_clk
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CLOCK_PERIOD = TOP ? 7.3 : 40.0;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        shift_clock;
  logic [27:0] scan_in = 28'd0;
  logic [27:0] scan_out;

  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) scan_clk = ~scan_clk;
  assign shift_clock = TOP ? scan_clk : clk;

  netlist_harness #(.TOP(TOP)) harness (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (1'b0),
    .link_valid (1'b0),
    .link_data  (32'd0)
  );

  // chain lengths from the netlist, bit 16 set where a chain inverts
  logic [16:0] chain_info [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        pattern [CHAINS][MAX_SHIFTS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          shifts;
  int          longest;
  int          failed;
  string       chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    $readmemh(chain_file, chain_info);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (^chain_info[c] === 1'bx) begin
        $display("SCAN SHIFT FAIL: %s gives no length for chain %0d", chain_file, c);
        $finish;
      end
      length[c]   = chain_info[c][15:0];
      inverted[c] = chain_info[c][16];
      if (length[c] > longest) longest = length[c];
      checked[c] = 0;
      errors[c]  = 0;
    end
    shifts = longest + 200;
    if (shifts > MAX_SHIFTS) shifts = MAX_SHIFTS;

    // pseudo-random pattern, different on every chain
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (c * 32'h9E37_79B9);
      for (int k = 0; k < shifts; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][k] = state[0];
      end
    end

    // shift, driving each bit well after the rising edge
    @(posedge shift_clock);
    #(SHIFT_PERIOD / 4);
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][0];
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(posedge shift_clock);
      #(SHIFT_PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count < shifts) scan_in[c] = pattern[c][edge_count];
        if (length[c] > 0 && edge_count >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][edge_count - length[c]] ^ inverted[c])) begin
            if (errors[c] < 3) begin
              $display("chain %0d: scan_out after shift %0d is %b, expected bit %0d of the pattern (%b)",
                       c, edge_count, scan_out[c], edge_count - length[c],
                       pattern[c][edge_count - length[c]] ^ inverted[c]);
            end
            errors[c]++;
          end
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $display("chain %0d: no length from the netlist, not shifted", c);
        failed++;
      end else if (errors[c] != 0) begin
        $display("chain %0d: %0d of %0d bits wrong after %0d flops", c, errors[c], checked[c], length[c]);
        failed++;
      end else begin
        $display("chain %0d: %0d bits back after exactly %0d shifts", c, checked[c], length[c]);
      end
    end
    if (failed == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
