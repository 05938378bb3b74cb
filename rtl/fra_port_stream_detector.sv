// Stream detector of a partition. Misses on two consecutive lines start a stream, and from then on the
// detector keeps the next lines after the line being read requested, three of them unless there are three
// line buffers. The line being read follows the request register, predicted or accepted, as soon as it enters
// the next line, and an address outside the stream's last four lines and the next one ends the stream.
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
  logic        stream_start;
  logic        want;

  assign lookup_distance = lookup_line - current_line;
  assign lookup_advances = lookup_distance == 17'd1;
  assign lookup_inside   = (lookup_distance == 17'd0) | (lookup_distance == 17'd1) | (lookup_distance >= 17'h1fffd);
  assign ahead           = next_line - current_line;

  // look-ahead
  // With three buffers, lines requested three ahead arrive at low wait states while the line being read
  // and the line still owing its cache write hold the buffers, and the fill is lost. The look-ahead is
  // then two lines, and three from a miss of the stream until it enters its next line, since a stream
  // misses only when the flash is slow to deliver. Two buffers keep three lines ahead: no look-ahead
  // frees them in time for a line every four cycles, and three holds W+1 cycles a line from W = 4 on.
  if (LINE_BUFFERS == 3) begin : g_adaptive_reach
    logic        late;
    logic [16:0] reach;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late <= 1'b0;
      end else if (miss_valid && active) begin
        late <= 1'b1;
      end else if (lookup_valid && lookup_advances) begin
        late <= 1'b0;
      end
    end

    assign reach     = 17'd2 + {16'd0, late};
    assign in_window = (ahead != 17'd0) & (ahead <= reach);
  end else begin : g_fixed_reach
    assign in_window = (ahead != 17'd0) & (ahead <= 17'd3);
  end

  assign behind          = (ahead == 17'd0) | ahead[16];
  assign stream_start    = miss_valid & last_miss_valid & (miss_line == last_miss_line + 17'd1) & prefetch_enable;
  assign want            = active & prefetch_enable & in_window;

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
          if (behind) begin
            next_line <= current_line + 17'd1;
          end else if (want && (candidate_known || prefetch_free)) begin
            next_line <= next_line + 17'd1;
          end
        end
      end
    end
  end

endmodule
