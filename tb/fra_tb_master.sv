// AHB-Lite master of one port, its bus with a second slave, and the checks of every beat.
module fra_tb_master #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        hsel,
  output logic [21:3] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hburst,
  output logic        hready,
  input  logic [63:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import fra_tb_model_pkg::*;

  typedef enum logic [1:0] {
    NOBODY,
    BLOCK,
    OTHER
  } owner_t;

  typedef struct {
    bit          open;
    bit          write;
    logic [21:0] address;
    longint      accepted;
    int          min_change;
    bit          hit_expected;
    int          clear_mark;
    int          offer_mark;
    bit          reset_seen;
    bit          error_started;
    int          tag;
    bit          first;
    logic [2:0]  burst;
    int          waited;
  } phase_t;

  transfer_t current;
  bit        current_valid;
  bit        other_select;
  owner_t    owner;
  owner_t    owner_next;
  phase_t    phase;
  logic      other_ready;
  logic      other_ready_next;
  int        other_wait;

  // The bus multiplexes HREADY from the slave that owns the data phase.
  assign hready = (owner == BLOCK) ? hreadyout : (owner == OTHER) ? other_ready : 1'b1;

  initial begin
    owner = NOBODY;
    owner_next = NOBODY;
    other_ready = 1'b1;
    other_ready_next = 1'b1;
    current_valid = 0;
    other_select = 0;
    phase.open = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hburst = SINGLE;
  end

  // Address phase of this cycle
  always @(posedge clk) begin
    #(drive_delay());
    owner = owner_next;
    other_ready = other_ready_next;
    if (!current_valid && ahb_queue[PORT].size() > 0) begin
      current = ahb_queue[PORT].pop_front();
      current_valid = 1;
    end
    if (current_valid) begin
      hsel = current.flash;
      other_select = !current.flash;
      haddr = current.address[21:3];
      htrans = current.trans;
      hwrite = current.write;
      hburst = current.burst;
    end else begin
      hsel = 1'b0;
      other_select = 0;
      htrans = IDLE;
      hwrite = 1'b0;
      hburst = SINGLE;
    end
  end

  function automatic void complete(logic resp, logic [63:0] data);
    longint completed;
    int latency;
    int line;
    int sector;
    beat_t beat;
    completed = cycle + 1;
    latency = int'(completed - phase.accepted);
    line = int'(phase.address[21:5]);
    sector = line / SECTOR_LINES;

    // response; a beat into a sector that completes after its INVALIDATE moved has the new data
    if (phase.reset_seen) begin
      if (!resp || completed != release_cycle + 3) begin
        fail($sformatf("port %0d beat at %06h open across a reset completed with %s at %0d, expected ERROR at %0d",
                       PORT, phase.address, resp ? "ERROR" : "OKAY", completed, release_cycle + 3));
      end
    end else if (phase.write) begin
      if (!resp || latency != 2) begin
        fail($sformatf("port %0d write to %06h completed with %s after %0d cycles, expected ERROR after 2", PORT,
                       phase.address, resp ? "ERROR" : "OKAY", latency));
      end
    end else if (!read_allowed(line, int'(phase.address[4:3]),
                               (sector_covered[sector] > phase.min_change) ? sector_covered[sector] : phase.min_change,
                               resp, data)) begin
      fail($sformatf("port %0d read of %06h accepted at %0d returned %s %016h%s, expected %s",
                     PORT, phase.address, phase.accepted, resp ? "ERROR" : "OKAY", data, data_origin(line, data),
                     expected_text(line, int'(phase.address[4:3]))));
    end

    // hit latency
    if (phase.hit_expected && phase.clear_mark == clear_count && phase.offer_mark == invalidate_offers[sector]
        && latency > HIT_LIMIT) begin
      fail($sformatf("port %0d hit at %06h accepted at %0d took %0d cycles (its set has held %0d lines)", PORT,
                     phase.address, phase.accepted, latency, set_lines[PORT][line % SETS]));
    end

    if (!phase.write && !phase.reset_seen) begin
      note_return(PORT, line, phase.accepted, !resp);
    end
    beat.port = PORT;
    beat.address = phase.address;
    beat.accepted = phase.accepted;
    beat.completed = completed;
    beat.error = resp;
    beat.write = phase.write;
    beat.tag = phase.tag;
    beat.first = phase.first;
    beat.burst = phase.burst;
    beat.data = data;
    beats.push_back(beat);
    beats_checked++;
    phase.open = 0;
  endfunction

  // Data phase and acceptance at the coming edge
  always @(negedge clk) begin
    bit counted;
    int line;
    int sector;

    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d port %0d: hsel %b htrans %0d hburst %0d haddr %06h hwrite %b hready %b | hreadyout %b hresp %b hrdata %016h",
               cycle, PORT, hsel, htrans, hburst, {haddr, 3'b000}, hwrite, hready, hreadyout, hresp, hrdata);
    end

    if (checking) begin
      if (owner == BLOCK && phase.open) begin
        if (in_reset) begin
          phase.reset_seen = 1;
          phase.error_started = 0;
          assert (hreadyout === 1'b0 && hresp === 1'b0)
          else fail($sformatf("port %0d in reset with a data phase open: HREADYOUT %b HRESP %b, expected 0 0",
                              PORT, hreadyout, hresp));
        end else if (hreadyout === 1'b0) begin
          if (hresp === 1'b1) begin
            if (phase.error_started) begin
              fail($sformatf("port %0d ERROR response held its first cycle twice", PORT));
            end
            phase.error_started = 1;
          end else begin
            if (phase.error_started) begin
              fail($sformatf("port %0d ERROR response dropped before its second cycle", PORT));
            end
            phase.error_started = 0;
          end
          counted = !suspended && !mbist_active && !array_busy;
          if (counted) begin
            phase.waited++;
            if (phase.waited == BEAT_TIMEOUT) begin
              fail($sformatf("port %0d beat at %06h accepted at %0d waits for over %0d cycles", PORT,
                             phase.address, phase.accepted, BEAT_TIMEOUT));
              stalled = 1;
            end
          end
        end else if (hreadyout === 1'b1) begin
          if (hresp === 1'b1 && !phase.error_started) begin
            fail($sformatf("port %0d ERROR response without its first cycle", PORT));
          end
          if (hresp === 1'b0 && phase.error_started) begin
            fail($sformatf("port %0d ERROR response ended with OKAY", PORT));
          end
          complete(hresp, hrdata);
        end else begin
          fail($sformatf("port %0d HREADYOUT unknown in a data phase", PORT));
        end
      end else if (owner == BLOCK || in_reset) begin
        assert (hreadyout === 1'b1 && hresp === 1'b0)
        else fail($sformatf("port %0d with no transfer in its data phase: HREADYOUT %b HRESP %b, expected 1 0",
                            PORT, hreadyout, hresp));
      end
    end

    // acceptance
    if (hready === 1'b1) begin
      current_valid = 0;
      owner_next = hsel ? BLOCK : (other_select ? OTHER : NOBODY);
      if (hsel && htrans[1]) begin
        line = int'(haddr[21:5]);
        sector = line / SECTOR_LINES;
        phase.open = 1;
        phase.write = hwrite;
        phase.address = {haddr, 3'b000};
        phase.accepted = cycle + 1;
        phase.min_change = sector_covered[sector];
        phase.reset_seen = in_reset;
        phase.hit_expected = !hwrite && expect_hit(PORT, line, cycle + 1);
        phase.clear_mark = clear_count;
        phase.offer_mark = invalidate_offers[sector];
        phase.error_started = 0;
        phase.tag = current.tag;
        phase.first = (htrans == NONSEQ);
        phase.burst = hburst;
        phase.waited = 0;
      end else begin
        phase.open = 0;
      end
      if (other_select && htrans[1]) begin
        other_wait = $urandom_range(0, 3);
        other_ready_next = (other_wait == 0);
      end else begin
        other_ready_next = 1'b1;
      end
    end else begin
      owner_next = owner;
      if (owner == OTHER && !other_ready) begin
        other_wait--;
        other_ready_next = (other_wait == 0);
      end
    end

    port_busy[PORT] = current_valid || ahb_queue[PORT].size() > 0 || phase.open;
  end

endmodule
