// SRAM fault run: one read data bit of one macro held during MBIST.
package fra_tb_sram_fault_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import fra_tb_model_pkg::*;
  import fra_tb_steps_pkg::*;
  import fra_tb_runs_pkg::start_block;

  // Set by the top that reaches the SRAMs, fra_tb_sram_fault_tb
  bit fault_injector;
  bit fault_wanted;
  int fault_partition;
  int fault_sram;
  int fault_bit;
  bit fault_value;

  function automatic string sram_name(int sram);
    return (sram == 4) ? "tag SRAM" : $sformatf("way %0d", sram);
  endfunction

  // +partition=P +sram=S (0 to 3 for a way, 4 for the tag SRAM) +bit=0 or 63 +stuck=0 or 1
  task automatic run_sram_fault();
    int cycles;
    int expected_bit;
    int stuck;
    logic [19:0] expected;

    if (!$value$plusargs("partition=%d", fault_partition)) fault_partition = 0;
    if (!$value$plusargs("sram=%d", fault_sram)) fault_sram = 0;
    if (!$value$plusargs("bit=%d", fault_bit)) fault_bit = 0;
    if (!$value$plusargs("stuck=%d", stuck)) stuck = 0;
    fault_value = stuck != 0;
    if (!fault_injector) begin
      fail("bench: +test=sram_fault runs only under the top fra_tb_sram_fault_tb");
      return;
    end
    if (fault_partition < 0 || fault_partition >= PORTS || fault_sram < 0 || fault_sram > 4
        || (fault_bit != 0 && fault_bit != 63)) begin
      fail($sformatf("bench: no fault site for partition %0d, SRAM %0d, bit %0d", fault_partition,
                     fault_sram, fault_bit));
      return;
    end
    expected_bit = 5 * fault_partition + fault_sram;
    expected = 20'hfffff & ~(20'd1 << expected_bit);

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      warm(p, sector_line(3, 0), 16);
    end
    wait_ports();

    // The bit is held from before mbist_en rises until after the exit, so every March read of
    // the macro sees it. No functional read happens in that window.
    fault_wanted = 1;
    step(2);
    mbist_run(cycles, 20, expected);
    $display("sram_fault: partition %0d %s bit %0d stuck at %0d, mbist_pass expected %05h, done after %0d cycles",
             fault_partition, sram_name(fault_sram), fault_bit, fault_value, expected, cycles);
    fault_wanted = 0;
    step(2);

    // the block works again once the bit is released
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(push_chain(p, sector_line(3, 0), 16, 1, 64, 70));
      end
      wait_ports();
    end
  endtask

endpackage
