// Top of the SRAM fault runs: the bench, and a stuck read data bit on one SRAM wrapper
module fra_tb_sram_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fra_tb_sram_fault_pkg::*;

  creamery_fra_tb bench ();

  // force and release of one site, bit 0 or bit 63
`define FRA_FAULT_SITE(PARTITION, INDEX, NAME) \
    if (fault_partition == PARTITION && fault_sram == INDEX) begin \
      if (hold && fault_bit == 0) force bench.dut.u_port``PARTITION.NAME.read_data[0] = fault_value; \
      if (hold && fault_bit == 63) force bench.dut.u_port``PARTITION.NAME.read_data[63] = fault_value; \
      if (!hold) release bench.dut.u_port``PARTITION.NAME.read_data[0]; \
      if (!hold) release bench.dut.u_port``PARTITION.NAME.read_data[63]; \
    end

`define FRA_FAULT_PARTITION(PARTITION) \
    `FRA_FAULT_SITE(PARTITION, 0, u_way0) \
    `FRA_FAULT_SITE(PARTITION, 1, u_way1) \
    `FRA_FAULT_SITE(PARTITION, 2, u_way2) \
    `FRA_FAULT_SITE(PARTITION, 3, u_way3) \
    `FRA_FAULT_SITE(PARTITION, 4, u_tag)

  task automatic hold_read_bit(bit hold);
    `FRA_FAULT_PARTITION(0)
    `FRA_FAULT_PARTITION(1)
    `FRA_FAULT_PARTITION(2)
    `FRA_FAULT_PARTITION(3)
  endtask

`undef FRA_FAULT_PARTITION
`undef FRA_FAULT_SITE

  initial begin
    fault_injector = 1;
    forever begin
      wait (fault_wanted);
      hold_read_bit(1);
      wait (!fault_wanted);
      hold_read_bit(0);
    end
  end

endmodule
