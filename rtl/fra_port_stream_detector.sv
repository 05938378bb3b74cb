// Stream detector of a partition. Misses on two consecutive lines start a stream, and from then on the
// detector keeps the three lines after the line being read requested. The line being read follows the
// request register, predicted or accepted, as soon as it enters the next line, and an address outside
// the stream's last four lines and the next one ends the stream.
module fra_port_stream_detector (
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
  assign in_window       = (ahead != 17'd0) & (ahead <= 17'd3);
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
