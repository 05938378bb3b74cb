// Port partition of Creamery-FRA: one master's AHB-Lite read slave with its cache and line buffers.
// The slave looks each beat up in the line buffers and the four-way cache, and a miss raises a demand
// to the top, whose fill bus returns the line into a line buffer. The stream detector prefetches ahead of
// sequential misses, and lines read from the buffers are written into the cache when the SRAMs are free.
module fra_port #(
  parameter int LINE_BUFFERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ahb_hsel,
  input  logic [21:3]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hburst,
  input  logic         ahb_hready,
  output logic [63:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic         req_demand_valid,
  output logic [16:0]  req_demand_line,
  input  logic         req_demand_ack,
  output logic         req_prefetch_valid,
  output logic [16:0]  req_prefetch_line,
  input  logic         req_prefetch_ack,

  input  logic         fill_valid,
  input  logic [16:0]  fill_line,
  input  logic [255:0] fill_data,
  input  logic [3:0]   fill_error,

  input  logic         ctl_invalidate,
  input  logic [7:0]   ctl_sector,
  output logic         ctl_done,
  input  logic         ctl_cache_enable,
  input  logic         ctl_prefetch_enable,

  input  logic         mbist_en,
  output logic         mbist_done,
  output logic [4:0]   mbist_pass,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // DECISION_BITS is the width of the slave's next state, as fra_port_slave declares it.
  localparam int INDEX_BITS    = $clog2(LINE_BUFFERS);
  localparam int DECISION_BITS = 86;

  // control inputs
  logic       invalidate_request;
  logic [7:0] invalidate_sector_request;
  logic       cache_enable;
  logic       prefetch_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalidate_request        <= 1'b0;
      invalidate_sector_request <= 8'd0;
      cache_enable              <= 1'b1;
      prefetch_enable           <= 1'b1;
    end else begin
      invalidate_request        <= ctl_invalidate;
      invalidate_sector_request <= ctl_sector;
      cache_enable              <= ctl_cache_enable;
      prefetch_enable           <= ctl_prefetch_enable;
    end
  end

  // The flow stitches the six chains; the RTL only ties the outputs.
  assign scan_out = 6'd0;

  // MBIST engine
  logic        mbist_active;
  logic        mbist_clear;
  logic        bist_mode;
  logic [4:0]  bist_enable;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;
  logic [63:0] read_registers [5];
  logic [63:0] bist_expected;
  logic [4:0]  bist_mismatch;

  fra_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .mbist_en        (mbist_en),
    .active          (mbist_active),
    .clear           (mbist_clear),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .expected        (bist_expected),
    .read_mismatch   (bist_mismatch),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass)
  );

  // SRAMs and their read registers
  logic [3:0]  way_enable;
  logic [3:0]  way_write;
  logic [7:0]  way_address [4];
  logic [63:0] way_write_data;
  logic        tag_enable;
  logic        tag_write;
  logic [5:0]  tag_address;
  logic [63:0] tag_write_data;
  logic [63:0] tag_write_mask;
  logic [63:0] sram_read_data [5];
  logic [4:0]  bist_access;

  // Scan capture must never reach the arrays, so test_mode blocks both ports.
  assign bist_access = bist_enable & {5{~test_mode}};

  fra_sram #(.WORDS(256)) u_way0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (way_enable[0]),
    .write           (way_write[0]),
    .address         (way_address[0]),
    .write_data      (way_write_data),
    .write_mask      ({64{1'b1}}),
    .read_data       (sram_read_data[0]),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_access[0]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  fra_sram #(.WORDS(256)) u_way1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (way_enable[1]),
    .write           (way_write[1]),
    .address         (way_address[1]),
    .write_data      (way_write_data),
    .write_mask      ({64{1'b1}}),
    .read_data       (sram_read_data[1]),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_access[1]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  fra_sram #(.WORDS(256)) u_way2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (way_enable[2]),
    .write           (way_write[2]),
    .address         (way_address[2]),
    .write_data      (way_write_data),
    .write_mask      ({64{1'b1}}),
    .read_data       (sram_read_data[2]),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_access[2]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  fra_sram #(.WORDS(256)) u_way3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (way_enable[3]),
    .write           (way_write[3]),
    .address         (way_address[3]),
    .write_data      (way_write_data),
    .write_mask      ({64{1'b1}}),
    .read_data       (sram_read_data[3]),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_access[3]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  fra_sram #(.WORDS(64)) u_tag (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (tag_enable),
    .write           (tag_write),
    .address         (tag_address),
    .write_data      (tag_write_data),
    .write_mask      (tag_write_mask),
    .read_data       (sram_read_data[4]),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_access[4]),
    .bist_write      (bist_write),
    .bist_address    (bist_address[5:0]),
    .bist_write_data (bist_write_data)
  );

  // A_DOUT drives nothing but these registers; the macro holds it between reads.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      read_registers[i] <= sram_read_data[i];
    end
  end

  // MBIST compares, each beside its read register
  fra_port_bist_compare u_compare0 (
    .read_data (read_registers[0]),
    .expected  (bist_expected),
    .mismatch  (bist_mismatch[0])
  );

  fra_port_bist_compare u_compare1 (
    .read_data (read_registers[1]),
    .expected  (bist_expected),
    .mismatch  (bist_mismatch[1])
  );

  fra_port_bist_compare u_compare2 (
    .read_data (read_registers[2]),
    .expected  (bist_expected),
    .mismatch  (bist_mismatch[2])
  );

  fra_port_bist_compare u_compare3 (
    .read_data (read_registers[3]),
    .expected  (bist_expected),
    .mismatch  (bist_mismatch[3])
  );

  fra_port_bist_compare u_compare4 (
    .read_data (read_registers[4]),
    .expected  (bist_expected),
    .mismatch  (bist_mismatch[4])
  );

  // hit-selected data of ways 0 and 1, and of ways 2 and 3
  logic [3:0]  way_select;
  logic [63:0] pair_data [2];

  fra_port_way_pair u_pair0 (
    .select      (way_select[1:0]),
    .first_data  (read_registers[0]),
    .second_data (read_registers[1]),
    .pair_data   (pair_data[0])
  );

  fra_port_way_pair u_pair1 (
    .select      (way_select[3:2]),
    .first_data  (read_registers[2]),
    .second_data (read_registers[3]),
    .pair_data   (pair_data[1])
  );

  // slave to the rest of the partition
  logic                    lookup_valid;
  logic                    lookup_accepted;
  logic [21:3]             lookup_address;
  logic                    lookup_buffered;
  logic                    lookup_granted;
  logic [5:0]              stage1_set;
  logic [3:0]              stage1_valid_bits;
  logic [16:0]             beat_line;
  logic [1:0]              beat_word;
  logic                    beat_waiting;
  logic                    beat_buffered;
  logic [63:0]             beat_buffer_data;
  logic                    beat_buffer_error;
  logic                    miss_enter;
  logic [21:3]             take_address;
  logic                    take_allowed;
  logic [4:0][DECISION_BITS-1:0] decision_cases;
  logic [DECISION_BITS-1:0] decision_chosen;
  logic [2:0]              late_take;
  logic [2:0]              late_other;
  logic                    read_data_load;
  logic [4:0]              late_bus_case;
  logic [4:0]              address_bus_case;
  logic                    accept;
  logic [4:1]              other_case;
  logic                    miss_valid;
  logic [16:0]             miss_line;
  logic                    hit_valid;
  logic [5:0]              hit_set;
  logic [1:0]              hit_way;
  logic                    invalidating;
  logic [7:0]              invalidate_sector;
  logic                    invalidate_start;

  fra_port_slave u_slave (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hburst          (ahb_hburst),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .take_address        (take_address),
    .take_allowed        (take_allowed),
    .decision_cases      (decision_cases),
    .decision_chosen     (decision_chosen),
    .late_take           (late_take),
    .late_other          (late_other),
    .read_data_load      (read_data_load),
    .address_taken       (address_bus_case[0]),
    .other_case          (other_case),
    .lookup_valid        (lookup_valid),
    .lookup_accepted     (lookup_accepted),
    .lookup_address      (lookup_address),
    .lookup_granted      (lookup_granted),
    .stage1_set          (stage1_set),
    .stage1_valid_bits   (stage1_valid_bits),
    .tag_read_data       (read_registers[4]),
    .way_select          (way_select),
    .pair_data           (pair_data),
    .beat_line           (beat_line),
    .beat_word           (beat_word),
    .beat_waiting        (beat_waiting),
    .beat_buffered       (beat_buffered),
    .beat_buffer_data    (beat_buffer_data),
    .beat_buffer_error   (beat_buffer_error),
    .miss_valid          (miss_valid),
    .miss_line           (miss_line),
    .hit_valid           (hit_valid),
    .hit_set             (hit_set),
    .hit_way             (hit_way),
    .cache_enable        (cache_enable),
    .invalidating        (invalidating),
    .invalidate_sector   (invalidate_sector),
    .invalidate_start    (invalidate_start),
    .mbist_active        (mbist_active)
  );

  // line buffers
  logic                    fill_capture;
  logic                    fill_demand;
  logic                    fill_lost;
  logic [16:0]             stream_line;
  logic                    stream_start;
  logic                    ahead_full;
  logic [LINE_BUFFERS-1:0] buffer_valid;
  logic [16:0]             buffer_line [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] write_pending;
  logic [INDEX_BITS-1:0]   check_index;
  logic [16:0]             check_line;
  logic [INDEX_BITS-1:0]   write_buffer;
  logic [1:0]              write_word;
  logic [63:0]             write_data;
  logic [LINE_BUFFERS-1:0] write_finish;
  logic [LINE_BUFFERS-1:0] write_busy;
  logic [LINE_BUFFERS-1:0] fill_room;
  logic [LINE_BUFFERS-1:0] ahead_check;
  logic [LINE_BUFFERS-1:0] recaptured;
  logic [16:0]             candidate_line;
  logic                    candidate_buffered;
  logic                    candidate_requested;

  fra_port_line_buffers #(.LINE_BUFFERS(LINE_BUFFERS)) u_line_buffers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cache_enable    (cache_enable),
    .fill_line       (fill_line),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .fill_capture    (fill_capture),
    .fill_demand     (fill_demand),
    .fill_lost       (fill_lost),
    .stream_line     (stream_line),
    .stream_start    (stream_start),
    .ahead_full      (ahead_full),
    .buffer_valid    (buffer_valid),
    .buffer_line     (buffer_line),
    .lookup_valid    (lookup_valid),
    .lookup_line     (lookup_address[21:5]),
    .lookup_buffered (lookup_buffered),
    .beat_line       (beat_line),
    .beat_word       (beat_word),
    .beat_buffered   (beat_buffered),
    .beat_data       (beat_buffer_data),
    .beat_error      (beat_buffer_error),
    .beat_taken      (late_bus_case[0]),
    .beat_read_taken (late_take[1]),
    .beat_read_other (late_other[1]),
    .write_pending   (write_pending),
    .check_buffer    (check_index),
    .check_line      (check_line),
    .write_buffer    (write_buffer),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_finish    (write_finish),
    .write_busy      (write_busy),
    .fill_room       (fill_room),
    .ahead_check     (ahead_check),
    .recaptured      (recaptured),
    .drop_sector     (invalidate_start),
    .sector          (invalidate_sector_request),
    .clear           (mbist_clear),
    .query_line      (candidate_line),
    .query_hit       (candidate_buffered)
  );

  // cache control
  fra_port_cache_control #(.LINE_BUFFERS(LINE_BUFFERS)) u_cache_control (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .test_mode                 (test_mode),
    .cache_enable              (cache_enable),
    .lookup_valid              (lookup_valid),
    .lookup_accepted           (lookup_accepted),
    .lookup_index              (lookup_address[10:3]),
    .lookup_buffered           (lookup_buffered),
    .lookup_granted            (lookup_granted),
    .stage1_set                (stage1_set),
    .stage1_valid_bits         (stage1_valid_bits),
    .hit_valid                 (hit_valid),
    .hit_set                   (hit_set),
    .hit_way                   (hit_way),
    .write_pending             (write_pending),
    .check_index               (check_index),
    .check_line                (check_line),
    .write_buffer              (write_buffer),
    .write_word                (write_word),
    .write_data                (write_data),
    .write_finish              (write_finish),
    .write_busy                (write_busy),
    .ahead_check               (ahead_check),
    .recaptured                (recaptured),
    .invalidate_request        (invalidate_request),
    .invalidate_sector_request (invalidate_sector_request),
    .invalidating              (invalidating),
    .invalidate_sector         (invalidate_sector),
    .invalidate_start          (invalidate_start),
    .invalidate_done           (ctl_done),
    .mbist_active              (mbist_active),
    .mbist_clear               (mbist_clear),
    .way_enable                (way_enable),
    .way_write                 (way_write),
    .way_address               (way_address),
    .way_write_data            (way_write_data),
    .tag_enable                (tag_enable),
    .tag_write                 (tag_write),
    .tag_address               (tag_address),
    .tag_write_data            (tag_write_data),
    .tag_write_mask            (tag_write_mask),
    .tag_read_data             (read_registers[4])
  );

  // requests
  logic        demand_active;
  logic [2:0]  entry_valid;
  logic [16:0] entry_line [3];
  logic        fill_demand_match;
  logic [2:0]  fill_entry_match;
  logic        fill_beat_match;
  logic        demand_allowed;
  logic        demand_raise;
  logic        prefetch_raise;
  logic [16:0] prefetch_line;
  logic        prefetch_free;

  fra_port_request_table u_request_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_demand_valid   (req_demand_valid),
    .req_demand_line    (req_demand_line),
    .req_demand_ack     (req_demand_ack),
    .req_prefetch_valid (req_prefetch_valid),
    .req_prefetch_line  (req_prefetch_line),
    .req_prefetch_ack   (req_prefetch_ack),
    .demand_active      (demand_active),
    .entry_valid        (entry_valid),
    .entry_line         (entry_line),
    .fill_demand_match  (fill_demand_match),
    .fill_entry_match   (fill_entry_match),
    .fill_beat_match    (fill_beat_match),
    .beat_line          (beat_line),
    .beat_buffered      (beat_buffered),
    .mbist_active       (mbist_active),
    .demand_allowed     (demand_allowed),
    .demand_raise       (demand_raise),
    .prefetch_raise     (prefetch_raise),
    .prefetch_line      (prefetch_line),
    .prefetch_free      (prefetch_free),
    .query_line         (candidate_line),
    .query_hit          (candidate_requested)
  );

  // A prefetch is raised only while more buffers will be free for a fill than the open requests claim,
  // so that its fill never finds every buffer holding a line that is still to be read or written. The
  // counts are registered, with a prefetch raised in the same cycle counted as a claim. Formed in the
  // cycle of the raise, they led the buffer compares into the request table's entries and missed setup
  // by about a nanosecond at placement. With fewer than four buffers the stream detector compares the
  // counts of the cycle itself.
  logic [3:0] room_count;
  logic [3:0] claim_count;
  logic       prefetch_room;

  always_comb begin
    room_count  = 4'd0;
    claim_count = {3'd0, demand_active} + {3'd0, prefetch_raise};
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      room_count = room_count + 4'(fill_room[b]);
    end
    for (int entry = 0; entry < 3; entry++) begin
      claim_count = claim_count + 4'(entry_valid[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_room <= 1'b0;
    end else begin
      prefetch_room <= room_count > claim_count;
    end
  end

  fra_port_stream_detector #(.LINE_BUFFERS(LINE_BUFFERS)) u_stream_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .prefetch_enable (prefetch_enable),
    .lookup_valid    (lookup_valid),
    .lookup_line     (lookup_address[21:5]),
    .miss_valid      (miss_valid),
    .miss_line       (miss_line),
    .demand_ack        (req_demand_ack),
    .demand_ack_line   (req_demand_line),
    .prefetch_ack      (req_prefetch_ack),
    .prefetch_ack_line (req_prefetch_line),
    .fill_valid        (fill_valid),
    .fill_line         (fill_line),
    .fill_lost         (fill_lost),
    .stream_line       (stream_line),
    .stream_started    (stream_start),
    .ahead_full        (ahead_full),
    .prefetch_room     (prefetch_room),
    .room_count        (room_count),
    .open_entries      (entry_valid),
    .demand_open       (demand_active),
    .candidate_line  (candidate_line),
    .candidate_known (candidate_buffered | candidate_requested),
    .prefetch_free   (prefetch_free),
    .prefetch_raise  (prefetch_raise),
    .prefetch_line   (prefetch_line)
  );

  // Late inputs
  // The AHB inputs and the fill bus arrive late in the cycle. Their compares and the selects right after
  // them are kept here, apart from the large blocks that feed them, so that synthesis leaves them as short
  // trees and each result crosses the partition once.

  // bus case of the coming edge, in the slave's order: take, new, write, ready, wait
  // The compare of HADDR with the expected beat is the latest signal of the partition, and it is made
  // three times. One instance selects the slave's whole next state among the five cases. The other
  // two only decide whether the expected beat is taken, and that decision chooses at the very end
  // between two values formed ahead: for u_late_bus_case the read-data clock gate's enable, the miss
  // that raises the demand and the line buffers' read state, and for u_address_bus_case the slave's
  // beat and lookup addresses (fra_port_bus_case, fra_port_late_select).
  logic [4:0] bus_case;

  fra_port_bus_case u_bus_case (
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans_nonidle (ahb_htrans[1]),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hready         (ahb_hready),
    .take_allowed       (take_allowed),
    .take_address       (take_address),
    .bus_case           (bus_case)
  );

  fra_port_bus_case u_late_bus_case (
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans_nonidle (ahb_htrans[1]),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hready         (ahb_hready),
    .take_allowed       (take_allowed),
    .take_address       (take_address),
    .bus_case           (late_bus_case)
  );

  fra_port_bus_case u_address_bus_case (
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans_nonidle (ahb_htrans[1]),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hready         (ahb_hready),
    .take_allowed       (take_allowed),
    .take_address       (take_address),
    .bus_case           (address_bus_case)
  );

  always_comb begin
    decision_chosen = '0;
    for (int c = 0; c < 5; c++) begin
      decision_chosen = decision_chosen | ({DECISION_BITS{bus_case[c]}} & decision_cases[c]);
    end
  end

  // the bus cases other than take, without the compare: an accepted read not taken is a new lookup
  assign accept        = ahb_hready & ahb_hsel & ahb_htrans[1];
  assign other_case[1] = accept & ~ahb_hwrite;
  assign other_case[2] = accept & ahb_hwrite;
  assign other_case[3] = ~accept & ahb_hready;
  assign other_case[4] = ~accept & ~ahb_hready;

  // {load, enter_waiting} for a taken beat and for any other bus case (the slave forms both from
  // registers only), chosen by the compare (make port-equiv proves the partition with this choice
  // equal to release 1.0's RTL)
  fra_port_late_select #(
    .WIDTH       (2),
    .SELECT_BITS (1)
  ) u_load_select (
    .choices ({{late_take[2], late_take[0]}, {late_other[2], late_other[0]}}),
    .select  (late_bus_case[0]),
    .chosen  ({read_data_load, miss_enter})
  );

  assign demand_raise = (miss_enter | beat_waiting) & demand_allowed;

  // fill bus compares
  logic       fill_waiting_match;
  logic       fill_buffered;
  logic       fill_wanted;

  assign fill_demand_match  = fill_valid & demand_active & (fill_line == req_demand_line);
  assign fill_beat_match    = fill_valid & (fill_line == beat_line);
  assign fill_waiting_match = fill_beat_match & beat_waiting;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      fill_entry_match[entry] = fill_valid & entry_valid[entry] & (fill_line == entry_line[entry]);
    end
    fill_buffered = 1'b0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      fill_buffered = fill_buffered | (buffer_valid[b] & (fill_line == buffer_line[b]));
    end
  end

  // A line already held by a buffer is not captured twice.
  assign fill_demand  = fill_demand_match | fill_waiting_match;
  assign fill_wanted  = fill_demand | (|fill_entry_match);
  assign fill_capture = fill_wanted & ~fill_buffered & ~mbist_clear;

endmodule
