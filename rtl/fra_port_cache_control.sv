// Cache control of a partition: valid and pseudo-LRU flops, SRAM arbitration, the cache write engine and
// the invalidation walk. A cache write reads the tag word of its set and is dropped if the line is already
// valid there; otherwise it clears the victim's valid bit, writes the four data words and the tag, and
// only then sets the valid bit. The walk reads the 64 tag words in turn and clears every way whose tag lies
// in the sector, while accepted lookups, cache writes, the walk and predicted lookups share the SRAMs in
// that order. With fewer than four line buffers the tag check of a prefetched line may start before its
// first read and come after all of them; its write still waits for the read.
module fra_port_cache_control #(
  parameter  int LINE_BUFFERS = 4,
  localparam int INDEX_BITS   = $clog2(LINE_BUFFERS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    cache_enable,

  // request register
  input  logic                    lookup_valid,
  input  logic                    lookup_accepted,
  input  logic [7:0]              lookup_index,
  input  logic                    lookup_buffered,
  output logic                    lookup_granted,
  input  logic [5:0]              stage1_set,
  output logic [3:0]              stage1_valid_bits,
  input  logic                    hit_valid,
  input  logic [5:0]              hit_set,
  input  logic [1:0]              hit_way,

  // line buffers
  input  logic [LINE_BUFFERS-1:0] write_pending,
  output logic [INDEX_BITS-1:0]   check_index,
  input  logic [16:0]             check_line,
  output logic [INDEX_BITS-1:0]   write_buffer,
  output logic [1:0]              write_word,
  input  logic [63:0]             write_data,
  output logic [LINE_BUFFERS-1:0] write_finish,
  output logic [LINE_BUFFERS-1:0] write_busy,
  input  logic [LINE_BUFFERS-1:0] ahead_check,
  input  logic [LINE_BUFFERS-1:0] recaptured,

  // invalidation
  input  logic                    invalidate_request,
  input  logic [7:0]              invalidate_sector_request,
  output logic                    invalidating,
  output logic [7:0]              invalidate_sector,
  output logic                    invalidate_start,
  output logic                    invalidate_done,

  input  logic                    mbist_active,
  input  logic                    mbist_clear,

  // SRAM functional ports
  output logic [3:0]              way_enable,
  output logic [3:0]              way_write,
  output logic [7:0]              way_address [4],
  output logic [63:0]             way_write_data,
  output logic                    tag_enable,
  output logic                    tag_write,
  output logic [5:0]              tag_address,
  output logic [63:0]             tag_write_data,
  output logic [63:0]             tag_write_mask,
  input  logic [63:0]             tag_read_data
);

  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_READ,
    CHECK_WAIT,
    CHECK_DECIDE
  } check_state_t;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_RUN,
    WALK_DRAIN,
    WALK_DONE
  } walk_state_t;

  // stored valid and pseudo-LRU bits, and the events not yet stored
  logic [3:0] valid_bits [64];
  logic [2:0] lru_bits [64];
  logic       set_event;
  logic [5:0] set_event_set;
  logic [1:0] set_event_way;
  logic [2:0] set_event_lru;
  logic       clear_event;
  logic [1:0] clear_event_way;

  // Tree pseudo-LRU: bit 0 points to the pair holding the victim, bits 1 and 2 to the way within it.
  function automatic logic [2:0] lru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    if (!way[1]) begin
      result[0] = 1'b1;
      result[1] = ~way[0];
    end else begin
      result[0] = 1'b0;
      result[2] = ~way[0];
    end
    return result;
  endfunction

  function automatic logic [1:0] lru_victim(input logic [2:0] bits);
    return bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  endfunction

  // cache write engine
  // Two steps overlap: the tag check of one line reads its set while the data words of the line before
  // are written. The tag goes into the SRAM with the last data word and the valid bit is set at that
  // edge, which is safe because no lookup can read the tag SRAM in that cycle. The line of a check is
  // held here from its first cycle, since a pending buffer keeps its line, so that the set decodes start
  // from registers and not from the line buffers.
  check_state_t          check_state;
  logic [INDEX_BITS-1:0] check_buffer;
  logic                  write_active;
  logic [1:0]            write_count;
  logic [1:0]            write_way;
  logic [5:0]            check_first_set;
  logic [5:0]            check_set;
  logic [10:0]           check_tag;
  logic [5:0]            write_set;
  logic [10:0]           write_tag;
  logic                  check_abort;
  logic                  write_abort;
  logic                  check_tag_request;
  logic                  write_tag_request;
  logic                  write_data_request;
  logic [LINE_BUFFERS-1:0] check_candidates;
  logic [INDEX_BITS-1:0] first_candidate;

  assign check_first_set = check_line[5:0];
  assign write_word      = write_count;
  assign check_index     = first_candidate;
  logic [LINE_BUFFERS-1:0] checkable;
  logic                    ahead_abort;
  logic                    check_owed;

  assign check_abort     = ~checkable[(check_state == CHECK_IDLE) ? first_candidate : check_buffer]
                         | mbist_active | ahead_abort;
  assign write_abort     = ~write_pending[write_buffer] | mbist_active;

  // check ahead
  // With fewer than four buffers a line holds its buffer from its fill to the end of its cache write,
  // and a prefetched line owes its write only from its first read, so a stream that reads a line
  // every four cycles ran out of buffers. The check then starts on the next unread prefetched line
  // (ahead_check) while no line owes a write, and waits in CHECK_DECIDE with its tag compare until a
  // beat reads the line: the write follows the read as soon as the data step is free, and only a read
  // line is written, as before. A line that now owes a write ends the wait, and so does a new line
  // in the buffer.
  logic [LINE_BUFFERS-1:0] owed_candidates;

  always_comb begin
    owed_candidates = write_pending;
    if (write_active) begin
      owed_candidates[write_buffer] = 1'b0;
    end
  end

  if (LINE_BUFFERS < 4) begin : g_check_ahead
    logic [LINE_BUFFERS-1:0] held_buffer;

    always_comb begin
      held_buffer = '0;
      held_buffer[check_buffer] = 1'b1;
    end

    assign checkable   = write_pending | ahead_check;
    assign check_owed  = write_pending[check_buffer];
    assign ahead_abort = (check_state != CHECK_IDLE)
                       & (recaptured[check_buffer] | (~check_owed & (|(owed_candidates & ~held_buffer))));
  end else begin : g_check_at_read
    assign checkable   = write_pending;
    assign check_owed  = 1'b1;
    assign ahead_abort = 1'b0;
  end

  always_comb begin
    check_candidates = owed_candidates;
    if (LINE_BUFFERS < 4 && owed_candidates == '0) begin
      check_candidates = ahead_check;
    end
    first_candidate = '0;
    for (int b = LINE_BUFFERS - 1; b >= 0; b--) begin
      if (check_candidates[b]) begin
        first_candidate = INDEX_BITS'(b);
      end
    end
  end

  assign check_tag_request  = (((check_state == CHECK_IDLE) & (|check_candidates) & cache_enable)
                             | (check_state == CHECK_READ)) & ~check_abort;
  assign write_tag_request  = write_active & (write_count == 2'd3) & ~write_abort;
  assign write_data_request = write_active & ~write_abort;

  // walk state
  walk_state_t walk_state;
  logic [5:0]  walk_counter;
  logic        walk_read;
  logic        walk_check;
  logic [5:0]  walk_read_set;
  logic [5:0]  walk_check_set;
  logic        walk_tag_request;

  assign walk_tag_request = (walk_state == WALK_RUN) & ~mbist_active;
  assign invalidating     = (walk_state == WALK_RUN) | (walk_state == WALK_DRAIN);
  assign invalidate_start = (walk_state == WALK_IDLE) & invalidate_request;

  // SRAM arbitration
  logic       lookup_needs;
  logic       accepted_lookup;
  logic       predicted_lookup;
  logic       tag_to_lookup;
  logic       tag_to_write;
  logic       tag_to_walk;
  logic [3:0] way_to_write;
  logic [3:0] way_to_lookup;

  assign lookup_needs     = lookup_valid & ~lookup_buffered & ~mbist_active;
  assign accepted_lookup  = lookup_needs & lookup_accepted;
  assign predicted_lookup = lookup_needs & ~lookup_accepted;
  logic tag_to_check;

  // A predicted lookup reads all four ways, so it waits for a cycle without a data write. A check
  // ahead of a line's first read comes last, after the walk and predicted lookups.
  logic check_yields;
  logic check_contends;

  if (LINE_BUFFERS < 4) begin : g_ahead_last
    assign check_yields = ~write_pending[(check_state == CHECK_IDLE) ? first_candidate : check_buffer]
                        & (predicted_lookup | walk_tag_request);
  end else begin : g_check_order
    assign check_yields = 1'b0;
  end

  assign check_contends   = check_tag_request & ~check_yields;
  assign tag_to_lookup    = accepted_lookup
                          | (predicted_lookup & ~write_data_request & ~check_contends & ~walk_tag_request);
  assign tag_to_write     = ~accepted_lookup & write_tag_request;
  assign tag_to_check     = ~accepted_lookup & ~write_tag_request & check_contends;
  assign tag_to_walk      = ~accepted_lookup & ~write_tag_request & ~check_contends & walk_tag_request;
  assign lookup_granted   = tag_to_lookup;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_to_write[w]  = ~accepted_lookup & write_data_request & (write_way == 2'(w));
      way_to_lookup[w] = tag_to_lookup & ~way_to_write[w];
      way_enable[w]    = (way_to_write[w] | way_to_lookup[w]) & ~test_mode;
      way_write[w]     = way_to_write[w];
      way_address[w]   = way_to_write[w] ? {write_set, write_count} : lookup_index;
    end
  end

  assign way_write_data = write_data;
  assign tag_enable     = (tag_to_lookup | tag_to_write | tag_to_check | tag_to_walk) & ~test_mode;
  assign tag_write      = tag_to_write;
  assign tag_address    = tag_to_lookup ? lookup_index[7:2] :
                          tag_to_write  ? write_set :
                          tag_to_check  ? ((check_state == CHECK_IDLE) ? check_first_set : check_set) :
                                          walk_counter;
  assign tag_write_data = {4{5'd0, write_tag}};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_write_mask[16*w +: 16] = {16{write_way == 2'(w)}};
    end
  end

  // valid and pseudo-LRU bits of a set as the lookups see them
  // A finishing cache write and a victim clear are decided late in their cycle, after the lookup has
  // been granted its SRAM cycle, so they reach the 448 stored bits one edge later. Until then every reader
  // applies the pending event to the stored bits of its set. The victim's set is check_set, which holds
  // until the check after it starts.
  function automatic logic [3:0] current_valid(input logic [5:0] set);
    logic [3:0] bits;
    bits = valid_bits[set];
    if (clear_event && check_set == set) begin
      bits[clear_event_way] = 1'b0;
    end
    if (set_event && set_event_set == set) begin
      bits[set_event_way] = 1'b1;
    end
    return bits;
  endfunction

  function automatic logic [2:0] current_lru(input logic [5:0] set);
    if (set_event && set_event_set == set) begin
      return lru_touch(set_event_lru, set_event_way);
    end
    return lru_bits[set];
  endfunction

  assign stage1_valid_bits = current_valid(stage1_set);

  // tag check
  logic [3:0] set_valid;
  logic [3:0] tag_present;
  logic       already_cached;
  logic [1:0] chosen_victim;
  logic       write_last;
  logic       write_free_next;
  logic       check_handover;
  logic       check_finish;
  logic       victim_clear;

  assign set_valid = current_valid(check_set);

  logic [3:0] tag_equal;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_present[w] = set_valid[w] & tag_equal[w];
    end
  end

  assign already_cached = |tag_present;

  always_comb begin
    chosen_victim = lru_victim(current_lru(check_set));
    for (int w = 3; w >= 0; w--) begin
      if (!set_valid[w]) begin
        chosen_victim = 2'(w);
      end
    end
  end

  // The last data word and the tag are granted together, since both wait only for accepted lookups.
  assign write_last      = write_active & ~write_abort & (write_count == 2'd3) & way_to_write[write_way]
                         & tag_to_write;
  assign write_free_next = ~write_active | write_abort | write_last;

  // A check that finds the data step busy, or busy on the same set, waits with its compare.
  assign check_finish   = (check_state == CHECK_DECIDE) & ~check_abort & check_owed & already_cached;
  assign check_handover = (check_state == CHECK_DECIDE) & ~check_abort & check_owed & ~already_cached
                        & write_free_next & ~(write_active & (write_set == check_set));
  logic check_waits;

  // The compare of the tag word read for a check is kept while the check waits for the data step and
  // brought up to date by a tag write into its set. Read again each time instead, a check met the data
  // step busy in step with it, and the writes of a stream fell behind its reads after a pause.
  logic       held;
  logic [3:0] held_equal;
  logic [3:0] next_equal;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_equal[w] = held ? held_equal[w] : (tag_read_data[16*w +: 11] == check_tag);
    end
    next_equal = tag_equal;
    if (tag_to_write && write_set == check_set) begin
      next_equal[write_way] = write_tag == check_tag;
    end
  end

  assign check_waits = (check_state == CHECK_DECIDE) & ~check_abort & ~check_finish & ~check_handover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      held_equal <= 4'd0;
    end else begin
      held       <= check_waits;
      held_equal <= next_equal;
    end
  end

  assign victim_clear   = check_handover;

  always_comb begin
    write_busy = '0;
    write_busy[write_buffer] = write_active;
  end

  always_comb begin
    write_finish = '0;
    if (check_finish) begin
      write_finish[check_buffer] = 1'b1;
    end
    if (write_last) begin
      write_finish[write_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_state     <= CHECK_IDLE;
      check_buffer    <= '0;
      check_set       <= 6'd0;
      check_tag       <= 11'd0;
      write_active    <= 1'b0;
      write_buffer    <= '0;
      write_count     <= 2'd0;
      write_way       <= 2'd0;
      write_set       <= 6'd0;
      write_tag       <= 11'd0;
    end else begin
      case (check_state)
        CHECK_IDLE: begin
          if ((|check_candidates) && cache_enable && !mbist_active) begin
            check_buffer <= first_candidate;
            check_set    <= check_line[5:0];
            check_tag    <= check_line[16:6];
            check_state  <= tag_to_check ? CHECK_WAIT : CHECK_READ;
          end
        end

        CHECK_READ: begin
          if (check_abort) begin
            check_state <= CHECK_IDLE;
          end else if (tag_to_check) begin
            check_state <= CHECK_WAIT;
          end
        end

        CHECK_WAIT: begin
          check_state <= check_abort ? CHECK_IDLE : CHECK_DECIDE;
        end

        CHECK_DECIDE: begin
          if (check_abort || check_finish || check_handover) begin
            check_state <= CHECK_IDLE;
          end else if (!check_waits) begin
            check_state <= CHECK_READ;
          end
        end

        default: begin
          check_state <= CHECK_IDLE;
        end
      endcase

      if (check_handover) begin
        write_active   <= 1'b1;
        write_buffer   <= check_buffer;
        write_way      <= chosen_victim;
        write_count    <= 2'd0;
        write_set      <= check_set;
        write_tag      <= check_tag;
      end else if (write_active) begin
        if (write_abort || write_last) begin
          write_active <= 1'b0;
        end else if (way_to_write[write_way]) begin
          write_count <= write_count + 2'd1;
        end
      end
    end
  end

  // invalidation walk
  logic [3:0] walk_clear;
  logic       walk_idle_pipeline;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      walk_clear[w] = walk_check & (tag_read_data[16*w+3 +: 8] == invalidate_sector);
    end
  end

  assign walk_idle_pipeline = ~walk_read & ~walk_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state        <= WALK_IDLE;
      walk_counter      <= 6'd0;
      walk_read         <= 1'b0;
      walk_check        <= 1'b0;
      walk_read_set     <= 6'd0;
      walk_check_set    <= 6'd0;
      invalidate_sector <= 8'd0;
      invalidate_done   <= 1'b0;
    end else begin
      walk_read      <= tag_to_walk & ~mbist_clear;
      walk_read_set  <= walk_counter;
      walk_check     <= walk_read & ~mbist_clear;
      walk_check_set <= walk_read_set;

      case (walk_state)
        WALK_IDLE: begin
          if (invalidate_request) begin
            invalidate_sector <= invalidate_sector_request;
            walk_counter      <= 6'd0;
            walk_state        <= WALK_RUN;
          end
        end

        WALK_RUN: begin
          if (mbist_clear) begin
            walk_state <= WALK_DONE;
          end else if (tag_to_walk) begin
            walk_counter <= walk_counter + 6'd1;
            if (walk_counter == 6'd63) begin
              walk_state <= WALK_DRAIN;
            end
          end
        end

        // Lookups whose valid bits were sampled before the last clear still count as misses here.
        WALK_DRAIN: begin
          if (mbist_clear || walk_idle_pipeline) begin
            walk_state <= WALK_DONE;
          end
        end

        WALK_DONE: begin
          if (!invalidate_request) begin
            walk_state <= WALK_IDLE;
          end
        end

        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase

      invalidate_done <= (walk_state == WALK_DONE) & invalidate_request
                       | ((walk_state == WALK_DRAIN) & (mbist_clear | walk_idle_pipeline))
                       | ((walk_state == WALK_RUN) & mbist_clear);
    end
  end

  // valid and pseudo-LRU bits
  // A valid bit set by a finishing cache write wins over a walk clear of the same bit in the same cycle,
  // because the walk read that set before the write's tag went in and compared the tag it replaced. The
  // pending events are stored together with the walk clears and hits of the next edge, and a write's LRU
  // touch, which wins over a hit of its set, starts from that set's bits as they were before the hit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_event       <= 1'b0;
      set_event_set   <= 6'd0;
      set_event_way   <= 2'd0;
      set_event_lru   <= 3'd0;
      clear_event     <= 1'b0;
      clear_event_way <= 2'd0;
    end else begin
      set_event       <= write_last & ~mbist_clear;
      set_event_set   <= write_set;
      set_event_way   <= write_way;
      set_event_lru   <= current_lru(write_set);
      clear_event     <= victim_clear & ~mbist_clear;
      clear_event_way <= chosen_victim;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        valid_bits[s] <= 4'd0;
        lru_bits[s]   <= 3'd0;
      end
    end else if (mbist_clear) begin
      for (int s = 0; s < 64; s++) begin
        valid_bits[s] <= 4'd0;
        lru_bits[s]   <= 3'd0;
      end
    end else begin
      for (int s = 0; s < 64; s++) begin
        logic [3:0] bits;
        logic [2:0] order;
        logic       write_sets;

        bits = current_valid(6'(s));
        for (int w = 0; w < 4; w++) begin
          write_sets = set_event & (set_event_set == 6'(s)) & (set_event_way == 2'(w));
          if (walk_clear[w] && walk_check_set == 6'(s) && !write_sets) begin
            bits[w] = 1'b0;
          end
        end
        valid_bits[s] <= bits;

        order = current_lru(6'(s));
        if (hit_valid && hit_set == 6'(s)) begin
          order = lru_touch(order, hit_way);
        end
        lru_bits[s] <= order;
      end
    end
  end

endmodule
