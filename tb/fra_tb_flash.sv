// Flash array with wait states; its contents come from the reference model.
module fra_tb_flash (
  input  logic         clk,
  input  logic [16:0]  flash_addr,
  input  logic         flash_rd,
  output logic [287:0] flash_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import fra_tb_model_pkg::*;

  logic [287:0] word;
  logic [16:0]  previous_address;
  bit           reading;
  bit           address_known;
  int           age;
  int           wait_low;

  function automatic logic [287:0] garbage();
    logic [287:0] value;
    for (int k = 0; k < 9; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  initial begin
    reading = 0;
    address_known = 0;
    flash_rdata = garbage();
  end

  // The output changes at the falling edge, so a read with no wait states is
  // valid for the second half of its flash_rd cycle and captured at the next edge.
  always @(negedge clk) begin
    int sector;

    if (!checking || in_reset) begin
      address_known = 0;
    end

    if (checking && !in_reset && flash_rd === 1'b1) begin
      sector = int'(flash_addr) / SECTOR_LINES;
      wait_low = wait_states;
      if (cycle < last_launch + last_wait_low + 1) begin
        fail($sformatf("flash read of %05h launched %0d cycles after the previous one, which had %0d wait states",
                       flash_addr, cycle - last_launch, last_wait_low));
      end
      if (suspended || cycle >= suspend_from) begin
        fail($sformatf("flash read of %05h launched while suspended", flash_addr));
      end
      if (cycle < release_cycle + 16) begin
        fail($sformatf("flash read of %05h launched %0d cycles after the reset ended", flash_addr,
                       cycle - release_cycle));
      end
      if (array_busy) begin
        fail($sformatf("flash read of %05h launched during a program or erase", flash_addr));
      end
      if (cycle >= invalidate_blocked_from[sector]) begin
        fail($sformatf("flash read of %05h launched into sector %0d while its INVALIDATE waits", flash_addr,
                       sector));
      end
      if (cycle >= trace_from && cycle <= trace_to) begin
        $display("trace %0d flash read of %05h, %0d wait states", cycle, flash_addr, wait_low);
      end
      word = stored_line(int'(flash_addr));
      reading = 1;
      age = 0;
      last_launch = cycle;
      last_wait_low = wait_low;
      flash_reads.push_back('{cycle, int'(flash_addr), wait_low});
      address_known = 1;
    end else begin
      if (checking && !in_reset && address_known && flash_addr !== previous_address) begin
        fail($sformatf("flash_addr changed from %05h to %05h without a read", previous_address, flash_addr));
      end
      if (reading) begin
        age++;
      end
    end
    previous_address = flash_addr;

    if (checking && in_reset && (flash_rd !== 1'b0 || flash_addr !== '0)) begin
      fail($sformatf("flash_rd %b flash_addr %05h in reset, expected 0 and 0", flash_rd, flash_addr));
    end

    flash_rdata = (reading && age >= wait_low) ? word : garbage();
  end

endmodule
