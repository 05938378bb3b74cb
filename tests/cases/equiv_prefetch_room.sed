# file: fra_port.sv
# changed lines: 32
/^  logic                    fill_demand;$/a\
  logic                    stream_start;
/^  logic \[LINE_BUFFERS-1:0\] write_finish;$/a\
  logic [LINE_BUFFERS-1:0] write_busy;\
  logic [LINE_BUFFERS-1:0] fill_room;
/^    \.fill_demand     (fill_demand),$/a\
    .stream_start    (stream_start),
/^    \.write_finish    (write_finish),$/a\
    .write_busy      (write_busy),\
    .fill_room       (fill_room),
/^    \.write_finish              (write_finish),$/a\
    .write_busy                (write_busy),
/^  fra_port_stream_detector u_stream_detector ($/i\
  logic [3:0] room_count;\
  logic [3:0] claim_count;\
  logic       prefetch_room;\
\
  always_comb begin\
    room_count  = 4'd0;\
    claim_count = {3'd0, demand_active} + {3'd0, prefetch_raise};\
    for (int b = 0; b < LINE_BUFFERS; b++) begin\
      room_count = room_count + 4'(fill_room[b]);\
    end\
    for (int entry = 0; entry < 3; entry++) begin\
      claim_count = claim_count + 4'(entry_valid[entry]);\
    end\
  end\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      prefetch_room <= 1'b0;\
    end else begin\
      prefetch_room <= room_count > claim_count;\
    end\
  end\

/^    \.miss_line       (miss_line),$/a\
    .stream_started  (stream_start),\
    .prefetch_room   (prefetch_room),
