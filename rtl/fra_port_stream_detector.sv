// Stream detector of a partition. Misses on two consecutive lines start a stream, and from then on the
// detector keeps the next lines after the line being read requested: three of them with four or more line
// buffers, and with fewer two, or three when the flash is slow, paced to the buffers (look-ahead, below),
// and never more than the buffers that their fills will find free (prefetch_room).
// The line being read follows the request register, predicted or accepted, as soon as it enters the next
// line, and an address outside the stream's last four lines and the next one ends the stream.
module fra_port_stream_detector #(
  parameter int LINE_BUFFERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prefetch_enable,

  input  logic        lookup_valid,
  input  logic [16:0] lookup_line,
  input  logic        miss_valid,
  input  logic [16:0] miss_line,
  input  logic        demand_ack,
  input  logic [16:0] demand_ack_line,
  input  logic        prefetch_ack,
  input  logic [16:0] prefetch_ack_line,
  input  logic        fill_valid,
  input  logic [16:0] fill_line,
  input  logic        fill_lost,

  output logic [16:0] stream_line,
  output logic        stream_started,
  input  logic        ahead_full,
  input  logic        prefetch_room,
  input  logic [3:0]  room_count,
  input  logic [2:0]  open_entries,
  input  logic        demand_open,

  output logic [16:0] candidate_line,
  input  logic        candidate_known,
  input  logic        prefetch_free,
  output logic        prefetch_raise,
  output logic [16:0] prefetch_line
);

  logic        active;
  logic [16:0] current_line;
  logic [16:0] next_line;
  logic        last_miss_valid;
  logic [16:0] last_miss_line;

  logic [16:0] lookup_distance;
  logic [16:0] ahead;
  logic        lookup_advances;
  logic        lookup_inside;
  logic        in_window;
  logic        behind;
  logic        restart;
  logic        paced;
  logic        stream_start;
  logic        want;
  logic        room;

  assign lookup_distance = lookup_line - current_line;
  assign lookup_advances = lookup_distance == 17'd1;
  assign lookup_inside   = (lookup_distance == 17'd0) | (lookup_distance == 17'd1) | (lookup_distance >= 17'h1fffd);
  assign ahead           = next_line - current_line;

  // look-ahead
  // With fewer than four buffers a line holds its buffer for about eight cycles, from its fill to the
  // end of its cache write, so at four cycles a line a fill must come no earlier than the release of the
  // buffer it takes and no later than the first lookup of its line. The requests are therefore spaced
  // four cycles apart, starting the cycle after the acknowledge of the stream's second demand. The fills
  // then come four cycles apart too, each (with two buffers) as the buffer of the line two before it is
  // released, whatever W is. The detector keeps two lines requested ahead, and three when
  // the flash is slow. It times the acknowledge of one request at a time to its fill (W+2 cycles when
  // the read launches), and a count of four or five (W = 2 or 3) allows the third line. From W = 4 on
  // the flash sets the rate, two lines ahead arrive in time, and a third would find no buffer when the
  // stream stops.
  if (LINE_BUFFERS < 4) begin : g_paced_reach
    logic        timing;
    logic [16:0] timed_line;
    logic [2:0]  timed_cycles;
    logic        timed_fill;
    logic        slow;
    logic        lagging;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        timed_fill <= 1'b0;
      end else begin
        timed_fill <= timing & fill_valid & (fill_line == timed_line);
      end
    end

    // A request merged with a fill that has already passed never sees its fill, so timing gives up at
    // seven cycles. A count that long means a slow flash, which allows two lines ahead anyway.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        timing       <= 1'b0;
        timed_line   <= 17'd0;
        timed_cycles <= 3'd0;
        slow         <= 1'b0;
        lagging      <= 1'b0;
      end else if (timed_fill) begin
        timing  <= 1'b0;
        slow    <= (timed_cycles == 3'd4) | (timed_cycles == 3'd5);
        lagging <= timed_cycles >= 3'd4;
      end else if (!timing && (demand_ack || prefetch_ack)) begin
        timing       <= 1'b1;
        timed_line   <= demand_ack ? demand_ack_line : prefetch_ack_line;
        timed_cycles <= 3'd0;
      end else if (timing && timed_cycles == 3'd7) begin
        timing  <= 1'b0;
        slow    <= 1'b0;
        lagging <= 1'b1;
      end else if (timing) begin
        timed_cycles <= timed_cycles + 3'd1;
      end
    end

    assign in_window = (ahead != 17'd0) & (ahead <= (slow ? 17'd3 : 17'd2));

    // The rate leaves no cycle for registered counts, so the buffers that fills will find free are
    // compared here with the open requests of this cycle. With two buffers and W of 2 or more a fill
    // comes later than two lines' reads after its request, so one request is raised ahead of the
    // buffers. Its fill finds no buffer only if the master pauses before the first beat of the line
    // two before it.
    logic [3:0] open_count;

    always_comb begin
      open_count = {3'd0, demand_open};
      for (int entry = 0; entry < 3; entry++) begin
        open_count = open_count + 4'(open_entries[entry]);
      end
    end

    assign room = (room_count > open_count) | ((LINE_BUFFERS == 2) & lagging & (room_count >= open_count));

    // request spacing
    logic [1:0] spacing;
    logic       awaiting;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spacing <= 2'd3;
      end else if (prefetch_raise) begin
        spacing <= 2'd0;
      end else if (spacing != 2'd3) begin
        spacing <= spacing + 2'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        awaiting <= 1'b0;
      end else if (stream_start) begin
        awaiting <= ~(demand_ack & (demand_ack_line == miss_line));
      end else if ((demand_ack && demand_ack_line == current_line) || (fill_valid && fill_line == current_line)
                   || (lookup_valid && lookup_advances)) begin
        awaiting <= 1'b0;
      end
    end

    // A line is not requested while every buffer holds an unread line of the stream, since its fill
    // would find no buffer.
    assign paced = (spacing == 2'd3) & ~awaiting & ~ahead_full;

    // A lost fill restarts the requests from the line after the current one, once per line that the
    // stream enters, so that a stream that has stopped does not request its next lines for ever.
    logic armed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed <= 1'b0;
      end else if (restart) begin
        armed <= 1'b0;
      end else if (lookup_valid && lookup_advances) begin
        armed <= 1'b1;
      end
    end

    assign restart = fill_lost & armed;
  end else begin : g_fixed_reach
    assign in_window = (ahead != 17'd0) & (ahead <= 17'd3);
    assign restart   = 1'b0;
    assign paced     = 1'b1;
    assign room      = prefetch_room;
  end

  assign behind          = (ahead == 17'd0) | ahead[16];
  assign stream_start    = miss_valid & last_miss_valid & (miss_line == last_miss_line + 17'd1) & prefetch_enable;
  assign want            = active & prefetch_enable & in_window & paced & room;

  assign stream_line    = current_line;
  assign stream_started = stream_start;
  assign candidate_line = next_line;
  assign prefetch_raise = want & ~candidate_known & prefetch_free & ~stream_start;
  assign prefetch_line  = next_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      current_line    <= 17'd0;
      next_line       <= 17'd0;
      last_miss_valid <= 1'b0;
      last_miss_line  <= 17'd0;
    end else begin
      if (miss_valid) begin
        last_miss_valid <= 1'b1;
        last_miss_line  <= miss_line;
      end

      if (stream_start) begin
        active       <= 1'b1;
        current_line <= miss_line;
        next_line    <= miss_line + 17'd1;
      end else if (!prefetch_enable) begin
        active <= 1'b0;
      end else if (active) begin
        if (lookup_valid && !lookup_inside) begin
          active <= 1'b0;
        end else begin
          if (lookup_valid && lookup_advances) begin
            current_line <= lookup_line;
          end
          if (behind || restart) begin
            next_line <= current_line + 17'd1;
          end else if (want && (candidate_known || prefetch_free)) begin
            next_line <= next_line + 17'd1;
          end
        end
      end
    end
  end

endmodule
