// Request table of a partition: one demand and up to three prefetches, each from being raised until its
// line comes back on the fill bus, with the two request channels to the arbiter. A request on a channel
// cannot be withdrawn, so a fill that arrives before the acknowledge marks the entry, and the entry is
// retired when the acknowledge comes. A demand for a line that waits in the prefetch queue takes the line
// over, and a prefetch already on its channel stays there while the demand goes out beside it.
module fra_port_request_table #(
  localparam int PREFETCHES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  output logic                  req_demand_valid,
  output logic [16:0]           req_demand_line,
  input  logic                  req_demand_ack,
  output logic                  req_prefetch_valid,
  output logic [16:0]           req_prefetch_line,
  input  logic                  req_prefetch_ack,

  // requested lines and their fill compares
  output logic                  demand_active,
  output logic [PREFETCHES-1:0] entry_valid,
  output logic [16:0]           entry_line [PREFETCHES],
  input  logic                  fill_demand_match,
  input  logic [PREFETCHES-1:0] fill_entry_match,
  input  logic                  fill_beat_match,

  // beat in its data phase
  input  logic [16:0]           beat_line,
  input  logic                  beat_buffered,
  input  logic                  mbist_active,
  output logic                  demand_allowed,
  input  logic                  demand_raise,

  // stream detector
  input  logic                  prefetch_raise,
  input  logic [16:0]           prefetch_line,
  output logic                  prefetch_free,
  input  logic [16:0]           query_line,
  output logic                  query_hit
);

  // demand entry
  logic        demand_free;
  logic        beat_covered;
  logic        demand_acked;
  logic        demand_filled;
  logic        demand_beat_match;
  logic        demand_query_match;

  assign demand_active      = req_demand_valid | demand_acked;
  assign demand_free        = ~req_demand_valid & ~demand_acked;
  assign demand_allowed     = ~beat_buffered & ~beat_covered & demand_free & ~mbist_active;
  assign demand_beat_match  = demand_active & (req_demand_line == beat_line);
  assign demand_query_match = demand_active & (req_demand_line == query_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_demand_valid <= 1'b0;
      demand_acked     <= 1'b0;
      demand_filled    <= 1'b0;
    end else if (req_demand_valid) begin
      if (req_demand_ack) begin
        req_demand_valid <= 1'b0;
        demand_acked     <= ~(demand_filled | fill_demand_match);
      end else if (fill_demand_match) begin
        demand_filled <= 1'b1;
      end
    end else if (demand_acked) begin
      if (fill_demand_match) begin
        demand_acked <= 1'b0;
      end
    end else if (demand_raise) begin
      req_demand_valid <= 1'b1;
      demand_filled    <= 1'b0;
    end
  end

  // The demand line follows the beat's line while no demand is open and holds from the raise until
  // the demand ends. Every reader qualifies it by req_demand_valid or demand_active, so its value
  // while the slot is free is never used. Loaded on the raise itself, the late raise from the
  // address phase led 17 enables and missed setup by 0.30 ns at global routing (run 37); on a
  // clock gate, which stands early in the tree, it missed by 0.32 ns (run 29).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_demand_line <= 17'd0;
    end else if (demand_free) begin
      req_demand_line <= beat_line;
    end
  end

  // prefetch entries
  logic [PREFETCHES-1:0] entry_presented;
  logic [PREFETCHES-1:0] entry_acked;
  logic [PREFETCHES-1:0] entry_filled;
  logic [PREFETCHES-1:0] entry_older [PREFETCHES];

  logic [PREFETCHES-1:0] entry_beat_match;
  logic [PREFETCHES-1:0] entry_query_match;
  logic [PREFETCHES-1:0] queued;
  logic [PREFETCHES-1:0] moved;
  logic [PREFETCHES-1:0] present_pick;
  logic [PREFETCHES-1:0] insert_pick;
  logic                  channel_free;

  always_comb begin
    for (int i = 0; i < PREFETCHES; i++) begin
      entry_beat_match[i]  = entry_valid[i] & (entry_line[i] == beat_line);
      entry_query_match[i] = entry_valid[i] & (entry_line[i] == query_line);
    end
  end

  assign queued       = entry_valid & ~entry_presented & ~entry_acked;
  // A queued prefetch of the demand's line leaves the queue one cycle after the demand is raised.
  always_comb begin
    for (int i = 0; i < PREFETCHES; i++) begin
      moved[i] = queued[i] & demand_active & (entry_line[i] == req_demand_line);
    end
  end
  assign channel_free = ~req_prefetch_valid | req_prefetch_ack;

  // oldest entry that can go on the channel
  // The pick is formed ahead for each pattern of fill compares, and the compares, which come late from
  // the fill bus, only choose among the eight results. Formed after the compares, the pick led them
  // through ten gates into the prefetch request line and missed setup by 0.10 ns on the kit's cell
  // library 0.1.4 (run 56).
  function automatic logic [PREFETCHES-1:0] oldest_of(input logic [PREFETCHES-1:0] candidates);
    logic [PREFETCHES-1:0] pick;
    pick = '0;
    for (int e = 0; e < PREFETCHES; e++) begin
      logic oldest;
      oldest = candidates[e];
      for (int o = 0; o < PREFETCHES; o++) begin
        if (o != e) begin
          oldest = oldest & (~candidates[o] | entry_older[e][o]);
        end
      end
      if (oldest && pick == '0) begin
        pick[e] = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [(1 << PREFETCHES)-1:0][PREFETCHES-1:0] pick_for_fill;
  logic [PREFETCHES-1:0]                        fill_pick;

  always_comb begin
    for (int v = 0; v < (1 << PREFETCHES); v++) begin
      pick_for_fill[v] = oldest_of(queued & ~moved & ~PREFETCHES'(v));
    end
  end

  fra_port_late_select #(
    .WIDTH       (PREFETCHES),
    .SELECT_BITS (PREFETCHES)
  ) u_pick_select (
    .choices (pick_for_fill),
    .select  (fill_entry_match),
    .chosen  (fill_pick)
  );

  assign present_pick = channel_free ? fill_pick : '0;

  always_comb begin
    insert_pick = '0;
    for (int i = PREFETCHES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        insert_pick    = '0;
        insert_pick[i] = prefetch_raise;
      end
    end
  end

  assign prefetch_free = ~(&entry_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid        <= '0;
      entry_presented    <= '0;
      entry_acked        <= '0;
      entry_filled       <= '0;
      req_prefetch_valid <= 1'b0;
      req_prefetch_line  <= 17'd0;
      for (int i = 0; i < PREFETCHES; i++) begin
        entry_line[i]  <= 17'd0;
        entry_older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PREFETCHES; i++) begin
        if (insert_pick[i]) begin
          entry_valid[i]     <= 1'b1;
          entry_presented[i] <= 1'b0;
          entry_acked[i]     <= 1'b0;
          entry_filled[i]    <= 1'b0;
          entry_line[i]      <= prefetch_line;
          for (int j = 0; j < PREFETCHES; j++) begin
            entry_older[i][j] <= 1'b0;
            if (j != i) begin
              entry_older[j][i] <= 1'b1;
            end
          end
        end else if (entry_presented[i]) begin
          if (req_prefetch_ack) begin
            entry_presented[i] <= 1'b0;
            entry_acked[i]     <= ~(entry_filled[i] | fill_entry_match[i]);
            entry_valid[i]     <= ~(entry_filled[i] | fill_entry_match[i]);
          end else if (fill_entry_match[i]) begin
            entry_filled[i] <= 1'b1;
          end
        end else if (entry_acked[i]) begin
          if (fill_entry_match[i]) begin
            entry_acked[i] <= 1'b0;
            entry_valid[i] <= 1'b0;
          end
        end else if (entry_valid[i]) begin
          if (fill_entry_match[i] || moved[i]) begin
            entry_valid[i] <= 1'b0;
          end else if (present_pick[i]) begin
            entry_presented[i] <= 1'b1;
          end
        end
      end

      if (channel_free) begin
        req_prefetch_valid <= |present_pick;
        for (int i = 0; i < PREFETCHES; i++) begin
          if (present_pick[i]) begin
            req_prefetch_line <= entry_line[i];
          end
        end
      end
    end
  end

  // coverage of the waiting beat
  assign beat_covered = demand_beat_match | (|(entry_beat_match & entry_acked)) | fill_beat_match;
  assign query_hit    = demand_query_match | (|entry_query_match);

endmodule
