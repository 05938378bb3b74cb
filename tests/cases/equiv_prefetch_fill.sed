# file: fra_port_line_buffers.sv
# changed lines: 25
/^  input  logic                    fill_demand,$/a\
  input  logic                    stream_start,
/^  input  logic \[LINE_BUFFERS-1:0\] write_finish,$/a\
  input  logic [LINE_BUFFERS-1:0] write_busy,\
  output logic [LINE_BUFFERS-1:0] fill_room,
/^  \/\/ allocation$/a\
  logic [LINE_BUFFERS-1:0] held;
/^  assign in_use   = lookup_match | stage1_match | stage2_match | beat_match | pending;$/c\
  assign held     = lookup_match | stage1_match | stage2_match | beat_match;\
  assign in_use   = held | pending;
/^  assign capture = allocation & {LINE_BUFFERS{fill_capture}};$/a\
\
  logic [LINE_BUFFERS-1:0] own;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      own <= '0;\
    end else begin\
      for (int b = 0; b < LINE_BUFFERS; b++) begin\
        if (capture[b]) begin\
          own[b] <= ~fill_demand;\
        end else if (clear || stream_start) begin\
          own[b] <= 1'b0;\
        end\
      end\
    end\
  end\
\
  assign fill_room = empty | (valid & ~unread & ~held & (~pending | write_busy))\
                   | (valid & unread & ~held & ~own);
