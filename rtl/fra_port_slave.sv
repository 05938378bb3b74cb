// AHB-Lite read slave of a partition, with its beat predictor and lookup pipeline.
// A beat address enters the request register (stage 0), the SRAMs latch it at the next edge unless a line
// buffer holds the line, and the read registers take the SRAM data one edge later (stage 2), where tag
// compare and way select load HRDATA. The predictor issues the following beats of the burst, up to three
// ahead, and a predicted result is used only if its beat is accepted by the edge that loads HRDATA, so any
// other address or a gap flushes the predictions. Beats whose line is in a line buffer are served from it
// directly, which is how the first beat of a fill and the beats after it keep up with the fill bus.
module fra_port_slave #(
  localparam int DECISION_BITS = 86
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    ahb_hsel,
  input  logic [21:3]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic [2:0]              ahb_hburst,
  input  logic                    ahb_hready,
  output logic [63:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,

  // next state for each bus case (take, new, write, ready, wait), chosen outside
  output logic [21:3]             take_address,
  output logic                    take_allowed,
  output logic [4:0][DECISION_BITS-1:0] decision_cases,
  input  logic [DECISION_BITS-1:0] decision_chosen,
  // {load, served_buffer, enter_waiting} for a taken beat and for any other bus case, chosen outside,
  // and the read-data clock gate's enable as chosen
  output logic [2:0]              late_take,
  output logic [2:0]              late_other,
  input  logic                    read_data_load,
  // the beat and lookup addresses are chosen here: whether the expected beat is taken, from a compare
  // of its own, and the other bus cases (new, write, ready, wait) without the compare
  input  logic                    address_taken,
  input  logic [4:1]              other_case,

  // request register
  output logic                    lookup_valid,
  output logic                    lookup_accepted,
  output logic [21:3]             lookup_address,
  input  logic                    lookup_granted,
  output logic [5:0]              stage1_set,
  input  logic [3:0]              stage1_valid_bits,

  // read registers
  input  logic [63:0]             tag_read_data,
  output logic [3:0]              way_select,
  input  logic [63:0]             pair_data [2],

  // beat in its data phase, or the expected beat
  output logic [16:0]             beat_line,
  output logic [1:0]              beat_word,
  output logic                    beat_waiting,
  input  logic                    beat_buffered,
  input  logic [63:0]             beat_buffer_data,
  input  logic                    beat_buffer_error,

  output logic                    miss_valid,
  output logic [16:0]             miss_line,
  output logic                    hit_valid,
  output logic [5:0]              hit_set,
  output logic [1:0]              hit_way,

  input  logic                    cache_enable,
  input  logic                    invalidating,
  input  logic [7:0]              invalidate_sector,
  input  logic                    invalidate_start,
  input  logic                    mbist_active
);

  typedef struct packed {
    logic [21:3] address;
    logic [3:0]  wrap_mask;
    logic [3:0]  remaining;
  } beat_t;

  typedef enum logic [2:0] {
    BEAT_IDLE,
    BEAT_LOOKUP,
    BEAT_WAITING,
    BEAT_HELD,
    BEAT_DONE,
    BEAT_ERROR_FIRST,
    BEAT_ERROR_SECOND
  } beat_state_t;

  // Next beat of a burst. Within a wrapping burst the low address bits wrap, and after its last beat
  // the sequence goes on from the beat after the highest address of the wrap block.
  function automatic beat_t successor_with(input beat_t beat, input logic [21:7] next_block);
    beat_t      result;
    logic [3:0] low;
    logic [4:0] past_wrap;
    low       = beat.address[6:3] + 4'd1;
    past_wrap = {1'b0, beat.address[6:3] | beat.wrap_mask} + 5'd1;
    if (beat.remaining != 4'd0) begin
      result.address   = {beat.address[21:7], (beat.address[6:3] & ~beat.wrap_mask) | (low & beat.wrap_mask)};
      result.wrap_mask = beat.wrap_mask;
      result.remaining = beat.remaining - 4'd1;
    end else begin
      result.address   = {past_wrap[4] ? next_block : beat.address[21:7], past_wrap[3:0]};
      result.wrap_mask = 4'd0;
      result.remaining = 4'd0;
    end
    return result;
  endfunction

  function automatic beat_t successor(input beat_t beat);
    beat_t      result;
    logic [3:0] low;
    low = beat.address[6:3] + 4'd1;
    if (beat.remaining != 4'd0) begin
      result.address   = {beat.address[21:7], (beat.address[6:3] & ~beat.wrap_mask) | (low & beat.wrap_mask)};
      result.wrap_mask = beat.wrap_mask;
      result.remaining = beat.remaining - 4'd1;
    end else begin
      result.address   = (beat.address | {15'd0, beat.wrap_mask}) + 19'd1;
      result.wrap_mask = 4'd0;
      result.remaining = 4'd0;
    end
    return result;
  endfunction

  // Beat counted up from the first beat of a burst, moved into that burst's wrap. The issue pointer runs
  // at most four beats ahead, so past the end of a WRAP4 it can only stand on the beat after the wrap block.
  function automatic beat_t reshaped(input beat_t       first,
                                     input logic [21:3] follower,
                                     input logic [3:0]  distance);
    beat_t result;
    if (distance <= first.remaining) begin
      result.address   = {first.address[21:7],
                          (first.address[6:3] & ~first.wrap_mask) | (follower[6:3] & first.wrap_mask)};
      result.wrap_mask = first.wrap_mask;
      result.remaining = first.remaining - distance;
    end else begin
      result.address   = {follower[21:7], follower[6:3] & ~first.wrap_mask};
      result.wrap_mask = 4'd0;
      result.remaining = 4'd0;
    end
    return result;
  endfunction

  // data phase
  logic        phase_open;
  beat_state_t beat_state;
  logic        ready_q;
  logic        response_q;
  logic [63:0] read_data_q;
  beat_t       data_beat;
  beat_t       data_successor;
  beat_t       accepted_beat;

  // predictor
  logic        expected_valid;
  beat_t       expected;
  beat_t       issue;
  logic        running;
  logic        restart;
  beat_t       restart_beat;
  logic        reshape;
  beat_t       shaped_expected;
  beat_t       shaped_issue;
  logic [3:0]  issue_distance;
  logic        first_beat_last;
  logic        expected_usable;
  beat_t       base_expected;
  logic        base_expected_valid;
  beat_t       base_issue;
  logic        base_running;

  // pipeline
  logic                    stage0_valid;
  logic                    stage0_predicted;
  logic                    stage0_bound;
  logic [21:3]             stage0_address;
  logic                    stage1_valid;
  logic                    stage1_predicted;
  logic                    stage1_bound;
  logic                    stage1_granted;
  logic [21:3]             stage1_address;
  logic                    stage2_valid;
  logic                    stage2_predicted;
  logic                    stage2_bound;
  logic                    stage2_granted;
  logic [21:3]             stage2_address;
  logic [3:0]              stage2_valid_bits;

  // bus cases of the coming edge
  // The expected beat is taken when an accepted read's HADDR equals take_address while take_allowed holds.
  logic accept;
  logic beat_free;

  assign accept       = ahb_hready & ahb_hsel & ahb_htrans[1];
  assign beat_free    = (beat_state == BEAT_IDLE) | (beat_state == BEAT_DONE) | (beat_state == BEAT_ERROR_SECOND);
  assign take_address = base_expected.address;
  assign take_allowed = beat_free & base_expected_valid & ~mbist_active;

  // burst position of the accepted beat
  always_comb begin
    accepted_beat.address   = ahb_haddr;
    accepted_beat.wrap_mask = 4'd0;
    accepted_beat.remaining = 4'd0;
    if (!ahb_htrans[0]) begin
      case (ahb_hburst)
        3'd2: begin
          accepted_beat.wrap_mask = 4'd3;
          accepted_beat.remaining = 4'd3;
        end
        3'd4: begin
          accepted_beat.wrap_mask = 4'd7;
          accepted_beat.remaining = 4'd7;
        end
        3'd6: begin
          accepted_beat.wrap_mask = 4'd15;
          accepted_beat.remaining = 4'd15;
        end
        default: begin
          accepted_beat.wrap_mask = 4'd0;
          accepted_beat.remaining = 4'd0;
        end
      endcase
    end else if (data_beat.remaining != 4'd0) begin
      accepted_beat.wrap_mask = data_beat.wrap_mask;
      accepted_beat.remaining = data_beat.remaining - 4'd1;
    end
  end

  // predictor base
  // The cycle after a new lookup is accepted, the expected beat is derived from it directly, so the
  // first prediction enters stage 0 one edge after the accepted address.
  assign restart_beat        = data_successor;
  assign base_expected       = restart ? restart_beat : shaped_expected;
  assign base_expected_valid = restart | expected_usable;
  assign base_issue          = restart ? restart_beat : shaped_issue;
  assign base_running        = restart | running;

  // The predictions ahead of a wrapping burst's first beat count up, since its HBURST is seen only when
  // that beat is accepted. The cycle after, the expected beat takes the burst's shape and the issue
  // pointer is moved into the wrap. A burst that starts on the last beat of its wrap block wraps at once,
  // so its second beat is not expected and takes the four-cycle path.
  assign first_beat_last = (data_beat.address[6:3] & data_beat.wrap_mask) == data_beat.wrap_mask;
  assign expected_usable = expected_valid & ~(reshape & first_beat_last);

  always_comb begin
    shaped_expected = expected;
    if (reshape) begin
      shaped_expected.wrap_mask = data_beat.wrap_mask;
      shaped_expected.remaining = data_beat.remaining - 4'd1;
    end
  end

  assign issue_distance = issue.address[6:3] - data_beat.address[6:3];
  assign shaped_issue   = reshape ? reshaped(data_beat, issue.address, issue_distance) : issue;

  // position of the expected beat in the pipeline
  logic        predicted_in_stage0;
  logic        predicted_in_stage1;
  logic        predicted_in_stage2;
  logic        predictions_in_flight;
  logic [21:3] oldest_prediction;
  logic        prediction_stale;
  logic        expected_at_stage0;
  logic        expected_at_stage1;
  logic        expected_at_stage2;

  assign predicted_in_stage0   = stage0_valid & stage0_predicted;
  assign predicted_in_stage1   = stage1_valid & stage1_predicted;
  assign predicted_in_stage2   = stage2_valid & stage2_predicted;
  assign predictions_in_flight = predicted_in_stage0 | predicted_in_stage1 | predicted_in_stage2;
  assign oldest_prediction     = predicted_in_stage2 ? stage2_address :
                                 predicted_in_stage1 ? stage1_address : stage0_address;
  assign prediction_stale      = predictions_in_flight & ~restart
                               & (~expected_usable | (oldest_prediction != expected.address));
  assign expected_at_stage2    = predicted_in_stage2 & ~prediction_stale;
  assign expected_at_stage1    = ~predicted_in_stage2 & predicted_in_stage1 & ~prediction_stale;
  assign expected_at_stage0    = ~predicted_in_stage2 & ~predicted_in_stage1 & predicted_in_stage0
                               & ~prediction_stale;

  // beat compared with the line buffers and requests
  // The beat's address is the pending beat's, or else the expected one. It is kept in a register loaded
  // with the next state, so that it leaves for the line buffers and the request table straight from a flop.
  logic [21:3] beat_address;

  assign beat_line    = beat_address[21:5];
  assign beat_word    = beat_address[4:3];
  assign beat_waiting = beat_state == BEAT_WAITING;

  logic buffer_hit;

  assign buffer_hit = beat_buffered;

  // tag compare and way select
  // Each pair of ways ORs its own hit-selected data, as the two bands between the SRAM strips do. The
  // line buffers return zero when no buffer holds the beat, so their word is ORed in last and a buffer hit
  // only has to turn off the four way selects.
  logic [3:0]  way_hit;
  logic        stage2_invalidated;
  logic        stage2_cache_usable;
  logic        stage2_hit;
  logic        stage2_miss;
  logic        stage2_failed;
  logic [63:0] cache_data;
  logic [63:0] result_data;

  assign stage2_invalidated  = invalidating & (stage2_address[21:14] == invalidate_sector);
  assign stage2_cache_usable = stage2_valid & stage2_granted & cache_enable & ~stage2_invalidated;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = stage2_cache_usable & stage2_valid_bits[w]
                 & (tag_read_data[16*w +: 11] == stage2_address[21:11]);
    end
  end

  logic [1:0] hit_index;

  always_comb begin
    hit_index = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (way_hit[w]) begin
        hit_index = 2'(w);
      end
    end
  end

  assign stage2_hit      = |way_hit;
  assign stage2_miss     = stage2_valid & stage2_granted & ~stage2_hit;
  assign stage2_failed   = stage2_valid & ~stage2_granted;
  assign way_select      = way_hit & {4{~buffer_hit}};
  assign cache_data      = pair_data[0] | pair_data[1];
  assign result_data     = beat_buffer_data | cache_data;

  // results for the beat in its data phase
  logic beat_lookup;
  logic bound_at_stage2;
  logic bound_anywhere;
  logic pending_buffer;
  logic pending_cache;
  logic pending_miss;
  logic pending_retry;

  assign beat_lookup     = beat_state == BEAT_LOOKUP;
  assign bound_at_stage2 = stage2_valid & stage2_bound;
  assign bound_anywhere  = (stage0_valid & stage0_bound) | (stage1_valid & stage1_bound) | bound_at_stage2;
  assign pending_buffer  = (beat_lookup | beat_waiting) & buffer_hit;
  assign pending_cache   = beat_lookup & ~buffer_hit & bound_at_stage2 & stage2_hit;
  assign pending_miss    = beat_lookup & ~buffer_hit & bound_at_stage2 & stage2_miss;
  assign pending_retry   = beat_lookup & ~buffer_hit & ((bound_at_stage2 & stage2_failed) | ~bound_anywhere);

  // results for the expected beat, taken in the edge that accepts it
  logic expected_cache;
  logic expected_ready;
  logic expected_miss;
  logic expected_bind;

  assign expected_cache = expected_at_stage2 & stage2_hit & ~buffer_hit;
  assign expected_ready = buffer_hit | expected_cache;
  assign expected_miss  = expected_at_stage2 & stage2_miss & ~buffer_hit;
  // A prediction that lost the SRAMs to a write, a tag check or a walk would fail at stage 2, so its beat
  // is looked up again at once instead, which still completes a hit within four cycles.
  assign expected_bind  = ((expected_at_stage1 & stage1_granted) | (expected_at_stage0 & lookup_granted))
                        & ~buffer_hit;

  // next state for each bus case
  // The whole decision is formed from registers once per bus case, and the late AHB inputs only choose
  // among the results. The choice is made in the partition top, outside this block, because synthesis
  // would otherwise fold the late selects deep into the decision logic.
  beat_t expected_successor;
  beat_t issue_successor;
  beat_t skip_successor;

  assign expected_successor = successor(shaped_expected);
  assign issue_successor    = successor(base_issue);
  assign skip_successor     = successor(expected_successor);

  typedef struct packed {
    beat_state_t    state;
    logic           ready;
    logic           response;
    logic           load;
    logic           served_buffer;
    logic           served_cache;
    logic           enter_waiting;
    logic           restart;
    logic           running;
    logic           expected_valid;
    logic           expected_advance;
    beat_t          issue;
    logic           stage0_valid;
    logic           stage0_predicted;
    logic [21:3]    stage0_address;
    logic           stage1_valid;
    logic           stage1_predicted;
    logic           stage1_bound;
    logic           stage2_valid;
    logic           stage2_predicted;
    logic           stage2_bound;
    logic [21:3]    beat_address;
  } decision_t;

  function automatic decision_t decide(input logic accepted, input logic write, input logic take, input logic ready);
    decision_t d;
    logic      lookup_new;
    logic      lookup_expected;
    logic      lookup_again;
    logic      restart_next;
    logic      claimed;
    logic      unconsumed;
    logic      flush;
    logic      issue_now;
    logic      issue_skips;
    logic      consumed_stage0;
    logic      consumed_stage1;
    logic      unbind;

    d               = '0;
    d.state         = beat_state;
    lookup_new      = 1'b0;
    lookup_expected = 1'b0;
    lookup_again    = 1'b0;
    restart_next    = 1'b0;

    // data phase sequence
    if (beat_free) begin
      if (phase_open && beat_state == BEAT_IDLE) begin
        // a data phase left open by a reset
        d.state = BEAT_ERROR_FIRST;
      end else if (accepted) begin
        if (write) begin
          d.state = BEAT_ERROR_FIRST;
        end else if (mbist_active) begin
          d.state = BEAT_HELD;
        end else if (take) begin
          if (expected_ready) begin
            d.served_buffer = buffer_hit;
            d.served_cache  = ~buffer_hit;
            d.load          = ~(buffer_hit & beat_buffer_error);
            d.state         = (buffer_hit & beat_buffer_error) ? BEAT_ERROR_FIRST : BEAT_DONE;
          end else if (expected_miss) begin
            d.enter_waiting = 1'b1;
            d.state         = BEAT_WAITING;
          end else begin
            lookup_expected = ~expected_bind;
            d.state         = BEAT_LOOKUP;
          end
        end else begin
          lookup_new   = 1'b1;
          restart_next = 1'b1;
          d.state      = BEAT_LOOKUP;
        end
      end else if (ready) begin
        d.state = BEAT_IDLE;
      end
    end else begin
      case (beat_state)
        BEAT_ERROR_FIRST: begin
          d.state = BEAT_ERROR_SECOND;
        end

        BEAT_LOOKUP,
        BEAT_WAITING: begin
          if (mbist_active) begin
            d.state = BEAT_HELD;
          end else if (pending_buffer) begin
            d.served_buffer = 1'b1;
            d.load          = ~beat_buffer_error;
            d.state         = beat_buffer_error ? BEAT_ERROR_FIRST : BEAT_DONE;
          end else if (pending_cache) begin
            d.served_cache = 1'b1;
            d.load         = 1'b1;
            d.state        = BEAT_DONE;
          end else if (pending_miss) begin
            d.enter_waiting = 1'b1;
            d.state         = BEAT_WAITING;
          end else if (pending_retry) begin
            lookup_again = 1'b1;
          end
        end

        BEAT_HELD: begin
          if (!mbist_active) begin
            lookup_again = 1'b1;
            restart_next = 1'b1;
            d.state      = BEAT_LOOKUP;
          end
        end

        default: begin
          d.state = BEAT_IDLE;
        end
      endcase
    end

    d.ready    = (d.state == BEAT_IDLE) | (d.state == BEAT_DONE) | (d.state == BEAT_ERROR_SECOND);
    d.response = (d.state == BEAT_ERROR_FIRST) | (d.state == BEAT_ERROR_SECOND);
    d.restart  = restart_next & ~mbist_active;

    // predictions
    claimed    = lookup_new | lookup_expected | lookup_again;
    unconsumed = predicted_in_stage2 & ~(take & expected_at_stage2);
    flush      = unconsumed | prediction_stale | (accepted & ~take) | invalidate_start | mbist_active;
    issue_now  = base_running & base_expected_valid & ~flush & ~claimed
               & (beat_state != BEAT_WAITING) & (beat_state != BEAT_HELD);

    issue_skips = take & ~predictions_in_flight;
    if (flush) begin
      d.issue = take ? expected_successor : base_expected;
    end else if (issue_now) begin
      d.issue = issue_skips ? skip_successor : issue_successor;
    end else if (issue_skips) begin
      d.issue = expected_successor;
    end else begin
      d.issue = base_issue;
    end

    if (mbist_active || (accepted && !take)) begin
      d.expected_valid   = 1'b0;
      d.expected_advance = 1'b0;
    end else begin
      d.expected_valid   = base_expected_valid;
      d.expected_advance = take;
    end

    if (mbist_active || unconsumed || (accepted && !take)) begin
      d.running = 1'b0;
    end else begin
      d.running = take | restart | running;
    end

    // pipeline
    d.stage0_valid     = (claimed | issue_now) & ~mbist_active;
    d.stage0_predicted = ~claimed;
    if (lookup_new) begin
      d.stage0_address = ahb_haddr;
    end else if (lookup_expected) begin
      d.stage0_address = expected.address;
    end else if (lookup_again) begin
      d.stage0_address = data_beat.address;
    end else begin
      d.stage0_address = issue_skips ? expected_successor.address : base_issue.address;
    end

    unbind          = ((beat_state == BEAT_LOOKUP) & (d.state != BEAT_LOOKUP)) | mbist_active;
    consumed_stage0 = take & expected_at_stage0;
    consumed_stage1 = take & expected_at_stage1;

    d.stage1_valid     = stage0_valid & (stage0_predicted ? (consumed_stage0 ? expected_bind : ~flush)
                                                          : (stage0_bound & ~unbind));
    d.stage1_predicted = stage0_predicted & ~consumed_stage0;
    d.stage1_bound     = (stage0_bound & ~unbind) | consumed_stage0;
    d.stage2_valid     = stage1_valid & (stage1_predicted ? (consumed_stage1 ? expected_bind : ~flush)
                                                          : (stage1_bound & ~unbind));
    d.stage2_predicted = stage1_predicted & ~consumed_stage1;
    d.stage2_bound     = (stage1_bound & ~unbind) | consumed_stage1;

    // beat compared in the next cycle
    // A taken beat's HADDR equals the expected address, which is used in its place.
    if ((d.state == BEAT_LOOKUP) || (d.state == BEAT_WAITING) || (d.state == BEAT_HELD)) begin
      if (take) begin
        d.beat_address = base_expected.address;
      end else if (accepted) begin
        d.beat_address = ahb_haddr;
      end else begin
        d.beat_address = data_beat.address;
      end
    end else begin
      d.beat_address = d.expected_advance ? expected_successor.address : base_expected.address;
    end
    return d;
  endfunction

  decision_t decision_take;
  decision_t decision_new;
  decision_t decision_write;
  decision_t decision_ready;
  decision_t decision_wait;
  decision_t decision;

  assign decision_take     = decide(1'b1, 1'b0, 1'b1, 1'b1);
  assign decision_new      = decide(1'b1, 1'b0, 1'b0, 1'b1);
  assign decision_write    = decide(1'b1, 1'b1, 1'b0, 1'b1);
  assign decision_ready    = decide(1'b0, 1'b0, 1'b0, 1'b1);
  assign decision_wait     = decide(1'b0, 1'b0, 1'b0, 1'b0);
  assign decision_cases[0] = decision_take;
  assign decision_cases[1] = decision_new;
  assign decision_cases[2] = decision_write;
  assign decision_cases[3] = decision_ready;
  assign decision_cases[4] = decision_wait;
  assign decision          = decision_chosen;

  // The late bits and the addresses, for a taken beat and for the other bus cases
  // In a free data phase the slave sets load, served_buffer and enter_waiting only for a taken beat;
  // otherwise they come from the beat's state alone and are the same in every bus case but take, so
  // the new-lookup case stands for all four. The addresses differ between the other cases, which
  // other_case chooses without the HADDR compare, and the compare of address_taken chooses last.
  // Chosen among all five cases after the compare, the beat address missed setup by 0.20 ns and the
  // miss that raises the demand by 0.22 ns (run 60).
  logic [21:3] beat_address_other;
  logic [21:3] stage0_address_other;
  logic [21:3] beat_address_next;
  logic [21:3] stage0_address_next;

  assign late_take  = {decision_take.load, decision_take.served_buffer, decision_take.enter_waiting};
  assign late_other = {decision_new.load, decision_new.served_buffer, decision_new.enter_waiting};

  assign beat_address_other   = ({19{other_case[1]}} & decision_new.beat_address)
                              | ({19{other_case[2]}} & decision_write.beat_address)
                              | ({19{other_case[3]}} & decision_ready.beat_address)
                              | ({19{other_case[4]}} & decision_wait.beat_address);
  assign stage0_address_other = ({19{other_case[1]}} & decision_new.stage0_address)
                              | ({19{other_case[2]}} & decision_write.stage0_address)
                              | ({19{other_case[3]}} & decision_ready.stage0_address)
                              | ({19{other_case[4]}} & decision_wait.stage0_address);

  fra_port_late_select #(
    .WIDTH       (38),
    .SELECT_BITS (1)
  ) u_address_select (
    .choices ({{decision_take.beat_address, decision_take.stage0_address},
               {beat_address_other, stage0_address_other}}),
    .select  (address_taken),
    .chosen  ({beat_address_next, stage0_address_next})
  );

  // data phase flag and response registers
  // The flag has no reset, so that a data phase open when the reset came ends with ERROR afterwards.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_open <= ahb_hsel & ahb_htrans[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_state <= BEAT_IDLE;
      ready_q    <= 1'b0;
      response_q <= 1'b0;
      data_beat  <= '0;
    end else begin
      beat_state <= decision.state;
      ready_q    <= decision.ready;
      response_q <= decision.response;
      if (accept) begin
        data_beat <= accepted_beat;
      end
    end
  end

  logic [21:7] accepted_next_block;

  fra_port_block_increment u_next_block (
    .block      (ahb_haddr[21:7]),
    .next_block (accepted_next_block)
  );

  // The beat after the one in its data phase is counted up when that beat is accepted. Counted from
  // data_beat, the 19-bit increment led the predictor's paths into the line buffers and the demand
  // request, which missed setup by 0.23 ns (run 32).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_successor <= successor(beat_t'(0));
    end else if (accept) begin
      data_successor <= successor_with(accepted_beat, accepted_next_block);
    end
  end

  // HRDATA loads on a gated clock, so that its late load enable meets one clock gate and not 64 flops.
  logic read_data_clock;

  fra_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .scan_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data_q <= result_data;
  end

  // While the reset holds ready_q low, HREADYOUT follows the inverted data phase flag.
  assign ahb_hreadyout = ready_q | ~phase_open;
  assign ahb_hresp     = response_q;
  assign ahb_hrdata    = read_data_q;

  // predictor registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_valid <= 1'b0;
      expected       <= '0;
      issue          <= '0;
      running        <= 1'b0;
      restart        <= 1'b0;
      reshape        <= 1'b0;
    end else begin
      expected_valid <= decision.expected_valid;
      expected       <= decision.expected_advance ? expected_successor : base_expected;
      running        <= decision.running;
      restart        <= decision.restart;
      reshape        <= decision.expected_advance & ~ahb_htrans[0] & (accepted_beat.wrap_mask != 4'd0);
      issue          <= decision.issue;
    end
  end

  // beat address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_address <= '0;
    end else begin
      beat_address <= beat_address_next;
    end
  end

  // pipeline registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid        <= 1'b0;
      stage0_predicted    <= 1'b0;
      stage0_bound        <= 1'b0;
      stage1_valid        <= 1'b0;
      stage1_predicted    <= 1'b0;
      stage1_bound        <= 1'b0;
      stage1_granted      <= 1'b0;
      stage2_valid        <= 1'b0;
      stage2_predicted    <= 1'b0;
      stage2_bound        <= 1'b0;
      stage2_granted      <= 1'b0;
      stage2_valid_bits   <= 4'd0;
    end else begin
      stage0_valid        <= decision.stage0_valid;
      stage0_predicted    <= decision.stage0_predicted;
      stage0_bound        <= ~decision.stage0_predicted;
      stage1_valid        <= decision.stage1_valid;
      stage1_predicted    <= decision.stage1_predicted;
      stage1_bound        <= decision.stage1_bound;
      stage1_granted      <= lookup_granted;
      stage2_valid        <= decision.stage2_valid;
      stage2_predicted    <= decision.stage2_predicted;
      stage2_bound        <= decision.stage2_bound;
      stage2_granted      <= stage1_granted;
      stage2_valid_bits   <= stage1_valid_bits;
    end
  end

  always_ff @(posedge clk) begin
    stage0_address <= stage0_address_next;
    stage1_address <= stage0_address;
    stage2_address <= stage1_address;
  end

  assign lookup_valid    = stage0_valid;
  assign lookup_accepted = stage0_bound;
  assign lookup_address  = stage0_address;
  assign stage1_set      = stage1_address[10:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_line  <= 17'd0;
      hit_valid  <= 1'b0;
      hit_set    <= 6'd0;
      hit_way    <= 2'd0;
    end else begin
      // The miss line follows the beat's line every cycle; the stream detector reads it only with
      // miss_valid, which marks the cycle after a miss. Loaded on the miss alone, the late decision
      // from the address phase missed setup by 0.19 ns at global routing (run 37).
      miss_valid <= decision.enter_waiting;
      miss_line  <= beat_line;
      hit_valid <= decision.served_cache;
      if (decision.served_cache) begin
        hit_set <= stage2_address[10:5];
        hit_way <= hit_index;
      end
    end
  end

endmodule
