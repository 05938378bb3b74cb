// Flash sequencer on the command link.
module fra_tb_sequencer (
  input  logic        clk,
  output logic        link_valid,
  output logic [31:0] link_data,
  input  logic        link_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fra_tb_model_pkg::*;

  logic [31:0] word;
  bit          offered;
  bit          taken;
  bit          was_in_reset;
  int          waited;

  initial begin
    offered = 0;
    taken = 0;
    was_in_reset = 0;
    link_valid = 1'b0;
    link_data = '0;
  end

  function automatic int accept_limit(logic [3:0] opcode);
    case (opcode)
      OP_SUSPEND: return 40;
      OP_INVALIDATE: return 1500;
      default: return 4;
    endcase
  endfunction

  function automatic void offer_effects(logic [31:0] offer);
    int sector;
    sector = int'(offer[7:0]);
    if (offer[31:28] == OP_INVALIDATE) begin
      invalidate_pending[sector] = 1;
      invalidate_offers[sector]++;
      invalidate_blocked_from[sector] = cycle + 2;
      forget_sector(sector, 0);
    end
    if (offer[31:28] == OP_SUSPEND) begin
      suspend_from = cycle + 2;
      suspend_offered_at = cycle;
    end
    if (offer[31:28] == OP_CONFIG && !offer[4]) begin
      forget_all(FAR, 0);
    end
  endfunction

  function automatic void accept_effects(logic [31:0] accepted);
    int sector;
    sector = int'(accepted[7:0]);
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d link word %08h moved", cycle, accepted);
    end
    links_accepted++;
    case (accepted[31:28])
      OP_SUSPEND: begin
        if (flash_in_flight(cycle)) begin
          fail($sformatf("SUSPEND accepted with the read launched at %0d still in the array", last_launch));
        end
        suspended = 1;
        suspend_moved_at = cycle;
      end
      OP_RESUME: begin
        suspended = 0;
        suspend_from = FAR;
      end
      OP_INVALIDATE: begin
        sector_covered[sector] = sector_changes[sector];
        invalidate_pending[sector] = 0;
        invalidate_accepted_at[sector] = cycle;
        invalidate_blocked_from[sector] = FAR;
        forget_sector(sector, 1);
      end
      OP_CONFIG: begin
        wait_states = int'(accepted[3:0]);
        if (accepted[4] && !cache_enable) begin
          for (int p = 0; p < PORTS; p++) begin
            track_from[p] = cycle + 8;
          end
        end
        cache_enable = accepted[4];
      end
      default: begin
      end
    endcase
  endfunction

  // Word of this cycle
  always @(posedge clk) begin
    #(drive_delay());
    if (taken) begin
      accept_effects(word);
      offered = 0;
      taken = 0;
    end
    if (in_reset) begin
      block_reset_state();
    end

    // after every reset the block gets CONFIG and, unless a program is under way, RESUME, and a run
    // may put a SUSPEND ahead of both
    if (was_in_reset && !in_reset) begin
      if (!session_active) begin
        link_queue.push_front({OP_RESUME, 28'd0});
      end
      link_queue.push_front(desired_config);
      if (suspend_at_release) begin
        link_queue.push_front({OP_SUSPEND, 28'd0});
        suspend_at_release = 0;
      end
    end
    was_in_reset = in_reset;

    if (!offered && link_queue.size() > 0) begin
      word = link_queue.pop_front();
      offered = 1;
      waited = 0;
      offer_effects(word);
    end
    link_valid = offered;
    link_data = offered ? word : $urandom;
    link_busy = offered || link_queue.size() > 0;
  end

  always @(negedge clk) begin
    if (checking && in_reset && link_ready !== 1'b0) begin
      fail("link_ready high in reset");
    end
    if (checking && !in_reset && offered && link_ready === 1'b1) begin
      taken = 1;
    end
    if (checking && offered && !taken && !in_reset && cycle > release_cycle + 3) begin
      waited++;
      if (waited == accept_limit(word[31:28])) begin
        fail($sformatf("link word %08h waits for over %0d cycles", word, waited));
        stalled = 1;
      end
    end
  end

endmodule
