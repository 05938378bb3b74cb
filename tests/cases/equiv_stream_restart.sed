# file: fra_port_stream_detector.sv
# changed lines: 22
/^  input  logic \[16:0\] miss_line,$/a\
  input  logic        fill_lost,\
\
  output logic [16:0] stream_line,\
  input  logic        prefetch_room,
/^  logic        behind;$/a\
  logic        restart;
s/^\(  assign want            = active & prefetch_enable & in_window\);$/\1 \& prefetch_room;/
/^  assign candidate_line = next_line;$/i\
  assign stream_line    = current_line;
/^  assign prefetch_line  = next_line;$/a\
\
  logic armed;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      armed <= 1'b0;\
    end else if (restart) begin\
      armed <= 1'b0;\
    end else if (lookup_valid && lookup_advances) begin\
      armed <= 1'b1;\
    end\
  end\
\
  assign restart = fill_lost & armed;
s/^\(          if (behind\)) begin$/\1 || restart) begin/
