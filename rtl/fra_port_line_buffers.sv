// Line buffers of a partition with their allocation, compares and cache-write state.
// A fill that matches an outstanding request is captured into an empty buffer, else into the least
// recently used buffer whose line needs no cache write, else into an unread prefetch (with fewer than
// four buffers, below, one outside the stream's next lines). A buffer stays put while a lookup in the
// pipeline, the beat in its data phase or a pending cache write refers to it. A line fetched by a
// demand is marked for a cache write at once, and a prefetched line when an accepted beat first reads
// it, if the cache was enabled when it arrived.
module fra_port_line_buffers #(
  parameter  int LINE_BUFFERS = 4,
  localparam int INDEX_BITS   = $clog2(LINE_BUFFERS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    cache_enable,

  input  logic [16:0]             fill_line,
  input  logic [255:0]            fill_data,
  input  logic [3:0]              fill_error,
  input  logic                    fill_capture,
  input  logic                    fill_demand,
  output logic                    fill_lost,
  input  logic [16:0]             stream_line,
  input  logic                    stream_start,
  output logic                    ahead_full,

  output logic [LINE_BUFFERS-1:0] buffer_valid,
  output logic [16:0]             buffer_line [LINE_BUFFERS],

  input  logic                    lookup_valid,
  input  logic [16:0]             lookup_line,
  output logic                    lookup_buffered,

  input  logic [16:0]             beat_line,
  input  logic [1:0]              beat_word,
  output logic                    beat_buffered,
  output logic [63:0]             beat_data,
  output logic                    beat_error,
  // the beat's buffer read, given late as two values and whether the expected beat is taken
  input  logic                    beat_taken,
  input  logic                    beat_read_taken,
  input  logic                    beat_read_other,

  output logic [LINE_BUFFERS-1:0] write_pending,
  input  logic [INDEX_BITS-1:0]   check_buffer,
  output logic [16:0]             check_line,
  input  logic [INDEX_BITS-1:0]   write_buffer,
  input  logic [1:0]              write_word,
  output logic [63:0]             write_data,
  input  logic [LINE_BUFFERS-1:0] write_finish,
  input  logic [LINE_BUFFERS-1:0] write_busy,
  output logic [LINE_BUFFERS-1:0] fill_room,
  output logic [LINE_BUFFERS-1:0] ahead_check,
  output logic [LINE_BUFFERS-1:0] recaptured,

  input  logic                    drop_sector,
  input  logic [7:0]              sector,
  input  logic                    clear,

  input  logic [16:0]             query_line,
  output logic                    query_hit
);

  logic [LINE_BUFFERS-1:0] valid;
  logic [LINE_BUFFERS-1:0] unread;
  logic [LINE_BUFFERS-1:0] pending;
  logic [16:0]             line [LINE_BUFFERS];
  logic [3:0]              error [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] cacheable;
  logic [63:0]             data [LINE_BUFFERS][4];

  // older[i][j] is set when buffer i was used less recently than buffer j
  logic [LINE_BUFFERS-1:0] older [LINE_BUFFERS];

  // compares
  logic [LINE_BUFFERS-1:0] lookup_match;
  logic [LINE_BUFFERS-1:0] beat_match;
  logic [LINE_BUFFERS-1:0] query_match;

  always_comb begin
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      lookup_match[b] = lookup_valid & valid[b] & (line[b] == lookup_line);
      beat_match[b]   = valid[b] & (line[b] == beat_line);
      query_match[b]  = valid[b] & (line[b] == query_line);
    end
  end

  assign buffer_valid = valid;
  assign buffer_line  = line;

  assign query_hit       = |query_match;
  assign lookup_buffered = |lookup_match;
  assign beat_buffered   = |beat_match;

  // word of the beat
  always_comb begin
    beat_data  = 64'd0;
    beat_error = 1'b0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      beat_data  = beat_data | ({64{beat_match[b]}} & data[b][beat_word]);
      beat_error = beat_error | (beat_match[b] & error[b][beat_word]);
    end
  end

  // line of the cache check, word of the cache write
  assign check_line    = line[check_buffer];
  assign write_data    = data[write_buffer][write_word];
  assign write_pending = pending;

  // lookups in the pipeline
  logic [LINE_BUFFERS-1:0] stage1_match;
  logic [LINE_BUFFERS-1:0] stage2_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_match <= '0;
      stage2_match <= '0;
    end else begin
      stage1_match <= lookup_match;
      stage2_match <= stage1_match;
    end
  end

  // allocation
  logic [LINE_BUFFERS-1:0] held;
  logic [LINE_BUFFERS-1:0] in_use;
  logic [LINE_BUFFERS-1:0] empty;
  logic [LINE_BUFFERS-1:0] consumed;
  logic [LINE_BUFFERS-1:0] spare;
  logic [LINE_BUFFERS-1:0] empty_pick;
  logic [LINE_BUFFERS-1:0] consumed_pick;
  logic [LINE_BUFFERS-1:0] spare_pick;
  logic [LINE_BUFFERS-1:0] allocation;
  logic [LINE_BUFFERS-1:0] capture;

  assign held     = lookup_match | stage1_match | stage2_match | beat_match;
  assign in_use   = held | pending;
  assign empty    = ~valid;
  assign consumed = valid & ~unread & ~in_use;
  assign spare    = valid & unread & ~in_use;

  function automatic logic [LINE_BUFFERS-1:0] first_of(input logic [LINE_BUFFERS-1:0] candidates);
    logic [LINE_BUFFERS-1:0] pick;
    logic                    found;
    pick  = '0;
    found = 1'b0;
    for (int n = 0; n < LINE_BUFFERS; n++) begin
      if (candidates[n] && !found) begin
        pick[n] = 1'b1;
        found   = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [LINE_BUFFERS-1:0] least_recent(input logic [LINE_BUFFERS-1:0] candidates);
    logic [LINE_BUFFERS-1:0] oldest;
    for (int i = 0; i < LINE_BUFFERS; i++) begin
      oldest[i] = candidates[i];
      for (int j = 0; j < LINE_BUFFERS; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (~candidates[j] | older[i][j]);
        end
      end
    end
    return first_of(oldest);
  endfunction

  assign empty_pick    = first_of(empty);
  assign consumed_pick = least_recent(consumed);
  assign spare_pick    = least_recent(spare);

  // Lines prefetched for the current stream. An unread line that an earlier stream left behind is
  // marked as not its own when the next stream starts.
  logic [LINE_BUFFERS-1:0] own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own <= '0;
    end else begin
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        if (capture[b]) begin
          own[b] <= ~fill_demand;
        end else if (clear || stream_start) begin
          own[b] <= 1'b0;
        end
      end
    end
  end

  // Buffers that a prefetch raised now will find free: empty, read and written, in the data step of
  // their cache write (four cycles unless accepted lookups take the SRAMs), or unread and left by an
  // earlier stream. A line still owing the rest of its write, or held for a lookup or the beat, is not
  // counted, since the master or the cache write can hold it for longer than the flash takes.
  logic [LINE_BUFFERS-1:0] late_room;

  assign fill_room = empty | (valid & ~unread & ~held & (~pending | write_busy))
                   | (valid & unread & ~held & ~own) | late_room;

  // With fewer than four buffers a prefetch fill never takes an unread line of the stream's next lines.
  // Such a line is read before the fill's own line, so the fill is lost instead and the stream detector
  // requests it again. The distances are registered, one cycle old, and fill_demand, which comes late
  // from the fill bus compare, only chooses the pick at the end. A prefetch fill may also take the line
  // that the master is still reading once its cache write has finished, since the rest of its beats
  // then hit in the cache. Two buffers could not otherwise hold the line being read, the next one and
  // a fill raised ahead of a pause. A demand fill that finds only unread lines takes one outside the
  // stream's next lines, else the one captured last, so that the line the stream reads next stays.
  if (LINE_BUFFERS < 4) begin : g_keep_ahead
    logic [LINE_BUFFERS-1:0] ahead;
    logic [LINE_BUFFERS-1:0] near;
    logic [LINE_BUFFERS-1:0] far_pick;
    logic [LINE_BUFFERS-1:0] cached;
    logic [LINE_BUFFERS-1:0] handover;
    logic [LINE_BUFFERS-1:0] newest;

    always_comb begin
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        ahead[b] = line[b] - stream_line <= 17'd3;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        near <= '0;
      end else begin
        near <= ahead;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cached <= '0;
      end else begin
        for (int b = 0; b < LINE_BUFFERS; b++) begin
          if (clear || capture[b] || (drop_sector && line[b][16:9] == sector)) begin
            cached[b] <= 1'b0;
          end else if (write_finish[b]) begin
            cached[b] <= 1'b1;
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < LINE_BUFFERS; i++) begin
        newest[i] = spare[i];
        for (int j = 0; j < LINE_BUFFERS; j++) begin
          if (j != i) begin
            newest[i] = newest[i] & (~spare[j] | older[j][i]);
          end
        end
      end
    end

    assign far_pick   = least_recent(spare & ~near);
    assign handover   = valid & ~unread & ~pending & cached & {LINE_BUFFERS{cache_enable}};
    assign late_room  = valid & ~unread;
    assign ahead_full = &(valid & unread & near);
    assign allocation = (|empty)           ? empty_pick    :
                        (|consumed)        ? consumed_pick :
                        (|(spare & ~near)) ? far_pick      :
                        fill_demand        ? first_of(newest) : least_recent(handover);

    // a fill that found no buffer, one cycle later
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_lost <= 1'b0;
      end else begin
        fill_lost <= fill_capture & ~(|allocation);
      end
    end
  end else begin : g_any_spare
    assign late_room  = '0;
    assign ahead_full = 1'b0;
    assign fill_lost  = 1'b0;
    assign allocation = (|empty) ? empty_pick : (|consumed) ? consumed_pick : spare_pick;
  end

  assign capture = allocation & {LINE_BUFFERS{fill_capture}};

  // tag check ahead of the first read
  // With fewer than four buffers the cache control may check the tag of the next unread prefetched
  // line, the one captured first, before a beat reads it (fra_port_cache_control.sv). It learns from
  // recaptured that a buffer took another line at the last edge.
  if (LINE_BUFFERS < 4) begin : g_check_ahead
    logic [LINE_BUFFERS-1:0] clean;

    always_comb begin
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        clean[b] = valid[b] & unread[b] & cacheable[b] & ~(|error[b]);
      end
    end

    // Only a line of the stream is checked ahead, and a check waiting for an unread line that an
    // earlier stream left behind is dropped once the stream moves on. Left waiting, it delays the
    // check of the next stream's second demand line by a cycle, which two buffers cannot spare. The
    // distances are a cycle old, so a line captured at the last edge counts as near.
    assign ahead_check = least_recent(clean & (g_keep_ahead.near | recaptured)) & {LINE_BUFFERS{cache_enable}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        recaptured <= '0;
      end else begin
        recaptured <= capture;
      end
    end
  end else begin : g_check_at_read
    assign ahead_check = '0;
    assign recaptured  = '0;
  end

  // buffer state
  // The read state of the buffers (unread, pending and the least recently used order) is formed ahead
  // for the read of a taken beat and for the read of any other bus case, and beat_taken, which comes
  // late from the AHB address compare, only chooses between the two at the end. Formed after the read,
  // the compare led through six gates into these registers and missed setup by 0.41 ns on the kit's
  // cell library 0.1.4 (run 56).
  typedef struct packed {
    logic [LINE_BUFFERS-1:0]                   unread;
    logic [LINE_BUFFERS-1:0]                   pending;
    logic [LINE_BUFFERS-1:0][LINE_BUFFERS-1:0] older;
  } read_state_t;

  function automatic read_state_t after_edge(input logic read);
    read_state_t             next;
    logic [LINE_BUFFERS-1:0] touch;
    touch = capture | (beat_match & {LINE_BUFFERS{read}});
    for (int n = 0; n < LINE_BUFFERS; n++) begin
      next.unread[n]  = unread[n];
      next.pending[n] = pending[n];
      if (clear) begin
        next.unread[n]  = 1'b0;
        next.pending[n] = 1'b0;
      end else if (capture[n]) begin
        next.unread[n]  = ~fill_demand;
        next.pending[n] = fill_demand & cache_enable & ~(|fill_error);
      end else if (drop_sector && valid[n] && line[n][16:9] == sector) begin
        next.unread[n]  = 1'b0;
        next.pending[n] = 1'b0;
      end else if (!cache_enable) begin
        next.pending[n] = 1'b0;
        if (read && beat_match[n]) begin
          next.unread[n] = 1'b0;
        end
      end else if (read && beat_match[n] && unread[n]) begin
        next.unread[n]  = 1'b0;
        next.pending[n] = ~(|error[n]) & cacheable[n];
      end else if (write_finish[n]) begin
        next.pending[n] = 1'b0;
      end
    end

    // least recently used order
    for (int m = 0; m < LINE_BUFFERS; m++) begin
      for (int k = 0; k < LINE_BUFFERS; k++) begin
        next.older[m][k] = older[m][k];
        if (m != k) begin
          if (touch[m] && !touch[k]) begin
            next.older[m][k] = 1'b0;
          end else if (touch[k] && !touch[m]) begin
            next.older[m][k] = 1'b1;
          end
        end
      end
    end
    return next;
  endfunction

  read_state_t read_state_next;

  fra_port_late_select #(
    .WIDTH       ($bits(read_state_t)),
    .SELECT_BITS (1)
  ) u_read_select (
    .choices ({after_edge(beat_read_taken), after_edge(beat_read_other)}),
    .select  (beat_taken),
    .chosen  (read_state_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid   <= '0;
      unread  <= '0;
      pending <= '0;
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        for (int j = 0; j < LINE_BUFFERS; j++) begin
          older[b][j] <= b < j;
        end
      end
    end else begin
      unread  <= read_state_next.unread;
      pending <= read_state_next.pending;
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        older[b] <= read_state_next.older[b];
        if (clear) begin
          valid[b] <= 1'b0;
        end else if (capture[b]) begin
          valid[b] <= 1'b1;
        end else if (drop_sector && valid[b] && line[b][16:9] == sector) begin
          valid[b] <= 1'b0;
        end
      end
    end
  end

  // buffer line, error flags and data, on gated clocks
  // Each word has a clock gate of its own. With one gate for the whole buffer, the gate stood
  // early in the tree, ahead of 277 registers, and its enable from the fill bus lost about a
  // nanosecond to that.
  for (genvar b = 0; b < LINE_BUFFERS; b++) begin : g_buffer
    logic        buffer_clock;
    logic [16:0] buffer_address;
    logic [3:0]  buffer_error;
    logic        buffer_cacheable;

    fra_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[b]),
      .scan_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock or negedge rst_n) begin
      if (!rst_n) begin
        buffer_address <= 17'd0;
        buffer_error   <= 4'd0;
        buffer_cacheable <= 1'b0;
      end else begin
        buffer_address <= fill_line;
        buffer_error   <= fill_error;
        buffer_cacheable <= cache_enable;
      end
    end

    assign line[b]  = buffer_address;
    assign error[b] = buffer_error;
    assign cacheable[b] = buffer_cacheable;

    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        word_clock;
      logic [63:0] word_data;

      fra_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture[b]),
        .scan_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_data <= fill_data[64*w +: 64];
      end

      assign data[b][w] = word_data;
    end
  end

endmodule
