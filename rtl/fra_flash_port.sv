// Flash read path: launch registers, wait counter, flash input register, ECC and fill register.
//
// A launch loads flash_addr, raises flash_rd for one cycle and loads the wait states of this read
// into its own counter. The flash input register captures the 288-bit word when the counter has
// run out, which is also the first edge at which the next read may launch. The four codewords are
// decoded in the following cycle into the fill register, which drives the fill bus for one cycle.
module fra_flash_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // launch from the arbiter
  input  logic         launch,
  input  logic [16:0]  launch_line,
  input  logic [3:0]   wait_states,
  output logic         launch_free,

  // flash pins
  output logic [16:0]  flash_addr,
  output logic         flash_rd,
  input  logic [287:0] flash_rdata,

  // lines in flight
  output logic         array_active,
  output logic         array_busy,
  output logic         input_valid,
  output logic [16:0]  input_line,

  // fill bus
  output logic         fill_valid,
  output logic [16:0]  fill_line,
  output logic [255:0] fill_data,
  output logic [3:0]   fill_error
);

  logic [3:0]   wait_count;
  logic         capture;
  logic         input_clk;
  logic         fill_clk;
  logic [287:0] input_word;
  logic [255:0] decoded_data;
  logic [3:0]   decoded_error;
  logic         discard;
  logic         busy;

  assign capture      = busy & (wait_count == 4'd0);
  assign launch_free  = ~busy | capture;
  assign array_active = busy;
  assign array_busy   = busy & ~discard;

  // Launch and wait counter. A read cut off by a reset may still be running
  // in the array, so reset counts as a read with 15 wait states whose word is
  // discarded, and the first launch comes 16 edges after release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flash_addr <= 17'd0;
      flash_rd   <= 1'b0;
      busy <= 1'b1;
      wait_count <= 4'd15;
    end else begin
      flash_rd <= launch;
      if (launch) begin
        flash_addr <= launch_line;
        busy <= 1'b1;
        wait_count <= wait_states;
      end else if (capture) begin
        busy <= 1'b0;
      end else if (busy) begin
        wait_count <= wait_count - 4'd1;
      end
    end
  end

  // flash input register
  fra_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (capture),
    .scan_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= flash_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_line  <= 17'd0;
      discard     <= 1'b1;
    end else begin
      input_valid <= capture & ~discard;
      if (capture) begin
        discard <= 1'b0;
      end
      if (capture) begin
        input_line <= flash_addr;
      end
    end
  end

  // ECC
  for (genvar k = 0; k < 4; k++) begin : g_codeword
    fra_secded_decoder u_decoder (
      .codeword (input_word[72*k+71:72*k]),
      .data     (decoded_data[64*k+63:64*k]),
      .error    (decoded_error[k])
    );
  end

  // fill register
  fra_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (input_valid),
    .scan_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data  <= decoded_data;
    fill_error <= decoded_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_line  <= 17'd0;
    end else begin
      fill_valid <= input_valid;
      if (input_valid) begin
        fill_line <= input_line;
      end
    end
  end

endmodule
