# file: fra_port_line_buffers.sv
# changed lines: 41
/^  input  logic                    fill_demand,$/a\
  output logic                    fill_lost,\
  input  logic [16:0]             stream_line,
/^  input  logic \[LINE_BUFFERS-1:0\] write_finish,$/a\
  input  logic [LINE_BUFFERS-1:0] write_busy,\
  output logic [LINE_BUFFERS-1:0] fill_room,
/^  \/\/ allocation$/a\
  logic [LINE_BUFFERS-1:0] held;
/^  logic \[LINE_BUFFERS-1:0\] spare;$/a\
  logic [LINE_BUFFERS-1:0] near;
/^  logic \[LINE_BUFFERS-1:0\] spare_pick;$/a\
  logic [LINE_BUFFERS-1:0] far_pick;
/^  assign in_use   = lookup_match | stage1_match | stage2_match | beat_match | pending;$/c\
  assign held     = lookup_match | stage1_match | stage2_match | beat_match;\
  assign in_use   = held | pending;
/^  assign empty_pick    = first_of(empty);$/i\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      near <= '0;\
    end else begin\
      for (int b = 0; b < LINE_BUFFERS; b++) begin\
        near[b] <= line[b] - stream_line <= 17'd3;\
      end\
    end\
  end\

/^  assign spare_pick    = least_recent(spare);$/a\
  assign far_pick      = least_recent(spare & ~near);
/^  assign allocation    = (|empty) ? empty_pick : (|consumed) ? consumed_pick : spare_pick;$/c\
  assign allocation    = (|empty)    ? empty_pick    :\
                         (|consumed) ? consumed_pick :\
                         fill_demand ? spare_pick    : far_pick;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      fill_lost <= 1'b0;\
    end else begin\
      fill_lost <= fill_capture & ~(|allocation);\
    end\
  end\
\
  logic [LINE_BUFFERS-1:0] ahead;\
\
  always_comb begin\
    for (int b = 0; b < LINE_BUFFERS; b++) begin\
      ahead[b] = line[b] - stream_line <= 17'd3;\
    end\
  end\
\
  assign fill_room = empty | (valid & ~unread & ~held & (~pending | write_busy)) | (valid & unread & ~held & ~ahead);
