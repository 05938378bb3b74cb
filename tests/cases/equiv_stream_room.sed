# file: fra_port_stream_detector.sv
# changed lines: 4
/^  input  logic \[16:0\] miss_line,$/a\
  output logic        stream_started,\
  input  logic        prefetch_room,
s/^\(  assign want            = active & prefetch_enable & in_window\);$/\1 \& prefetch_room;/
/^  assign prefetch_line  = next_line;$/a\
  assign stream_started = stream_start;
