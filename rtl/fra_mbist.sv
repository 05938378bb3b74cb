// March C- engine for the five cache SRAMs of a partition.
//
// While mbist_en is high the engine keeps the SRAMs from functional use, switches them to their
// BIST port with idle guard cycles around the change, and runs March C- on a solid and then on a
// checkerboard background. All five macros follow one sequence over 256 addresses, and the tag
// SRAM takes part only while the address is below 64. Reads are checked on the partition's read
// registers, each by a compare beside it, and when mbist_en falls the engine leaves BIST mode and
// pulses clear.
module fra_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  output logic        active,
  output logic        clear,
  output logic        bist_mode,
  output logic [4:0]  bist_enable,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic [63:0] bist_write_data,
  output logic [63:0] expected,
  input  logic [4:0]  read_mismatch,
  output logic        mbist_done,
  output logic [4:0]  mbist_pass
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    FINISH,
    HOLD,
    LEAVE,
    RELEASE
  } state_t;

  state_t      state;
  logic        mbist_enabled;
  logic [1:0]  wait_count;

  // March position of the access on the BIST port
  logic        background;
  logic [2:0]  element;
  logic        phase;
  logic        data_even;
  logic        data_odd;

  // next access
  logic        descending;
  logic        two_operations;
  logic        address_done;
  logic        last_at_address;
  logic        run_end;
  logic        next_background;
  logic [2:0]  next_element;
  logic        next_phase;
  logic [7:0]  next_address;
  logic        next_write;
  logic        next_value;
  logic        next_descending;

  // compare pipeline
  logic [4:0]  read_sampled;
  logic [4:0]  read_valid;
  logic        expect_even_sampled;
  logic        expect_odd_sampled;
  logic        expect_even;
  logic        expect_odd;
  logic [4:0]  mismatch;
  logic [4:0]  mismatch_seen;

  // element order: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign two_operations  = (element != 3'd0) & (element != 3'd5);
  assign last_at_address = ~two_operations | phase;
  assign address_done    = descending ? (bist_address == 8'h00) : (bist_address == 8'hff);
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);
  assign run_end         = last_at_address & address_done & (element == 3'd5) & background;

  always_comb begin
    next_background = background;
    next_element    = element;
    next_phase      = 1'b0;
    next_address    = bist_address;
    if (!last_at_address) begin
      next_phase = 1'b1;
    end else if (!address_done) begin
      next_address = descending ? bist_address - 8'd1 : bist_address + 8'd1;
    end else if (element != 3'd5) begin
      next_element = element + 3'd1;
      next_address = next_descending ? 8'hff : 8'h00;
    end else begin
      next_background = 1'b1;
      next_element    = 3'd0;
      next_address    = 8'h00;
    end
  end

  // data value of the next access, relative to the background
  always_comb begin
    next_write = (next_element == 3'd0) | next_phase;
    case (next_element)
      3'd1,
      3'd3:    next_value = next_phase;
      3'd2,
      3'd4:    next_value = ~next_phase;
      default: next_value = 1'b0;
    endcase
  end

  // mode sequence and access generation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_enabled <= 1'b0;
      state         <= IDLE;
      wait_count    <= 2'd0;
      active        <= 1'b0;
      clear         <= 1'b0;
      bist_mode     <= 1'b0;
      bist_enable   <= 5'b0;
      bist_write    <= 1'b0;
      bist_address  <= 8'h00;
      background    <= 1'b0;
      element       <= 3'd0;
      phase         <= 1'b0;
      data_even     <= 1'b0;
      data_odd      <= 1'b0;
    end else begin
      mbist_enabled <= mbist_en;
      case (state)
        IDLE: begin
          if (mbist_enabled) begin
            active     <= 1'b1;
            wait_count <= 2'd1;
            state      <= ENTER;
          end
        end

        // Two cycles between active and bist_mode, so a partition that registers its gated
        // enables is idle too at the edge before the change.
        ENTER: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            bist_mode  <= 1'b1;
            wait_count <= 2'd1;
            state      <= SETTLE;
          end
        end

        SETTLE: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            bist_enable  <= 5'b11111;
            bist_write   <= 1'b1;
            bist_address <= 8'h00;
            background   <= 1'b0;
            element      <= 3'd0;
            phase        <= 1'b0;
            data_even    <= 1'b0;
            data_odd     <= 1'b0;
            state        <= RUN;
          end
        end

        RUN: begin
          if (!mbist_enabled) begin
            bist_enable <= 5'b0;
            bist_write  <= 1'b0;
            wait_count  <= 2'd1;
            state       <= LEAVE;
          end else if (run_end) begin
            bist_enable <= 5'b0;
            bist_write  <= 1'b0;
            wait_count  <= 2'd3;
            state       <= FINISH;
          end else begin
            bist_enable  <= {next_address[7:6] == 2'b00, 4'b1111};
            bist_write   <= next_write;
            bist_address <= next_address;
            background   <= next_background;
            element      <= next_element;
            phase        <= next_phase;
            data_even    <= next_value ^ (next_background & ~next_address[0]);
            data_odd     <= next_value ^ (next_background & next_address[0]);
          end
        end

        // last compare reaches mismatch_seen
        FINISH: begin
          if (!mbist_enabled) begin
            wait_count <= 2'd1;
            state      <= LEAVE;
          end else if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            state <= HOLD;
          end
        end

        HOLD: begin
          if (!mbist_enabled) begin
            wait_count <= 2'd1;
            state      <= LEAVE;
          end
        end

        LEAVE: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            bist_mode  <= 1'b0;
            wait_count <= 2'd1;
            state      <= RELEASE;
          end
        end

        // clear is high in the last cycle of active
        RELEASE: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
            clear      <= wait_count == 2'd1;
          end else begin
            clear  <= 1'b0;
            active <= 1'b0;
            state  <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_write_data = {32{data_odd, data_even}};

  // compare pipeline
  // The read registers hold a read one cycle after the macro sampled it, so the expected
  // pattern is delayed by two stages and the compare result is registered before it is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled        <= 5'b0;
      read_valid          <= 5'b0;
      expect_even_sampled <= 1'b0;
      expect_odd_sampled  <= 1'b0;
      expect_even         <= 1'b0;
      expect_odd          <= 1'b0;
      mismatch            <= 5'b0;
    end else begin
      read_sampled        <= bist_enable & {5{~bist_write}};
      expect_even_sampled <= data_even;
      expect_odd_sampled  <= data_odd;
      read_valid          <= read_sampled;
      expect_even         <= expect_even_sampled;
      expect_odd          <= expect_odd_sampled;
      for (int i = 0; i < 5; i++) begin
        mismatch[i] <= read_valid[i] & read_mismatch[i];
      end
    end
  end

  assign expected = {32{expect_odd, expect_even}};

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_seen <= 5'b0;
      mbist_done    <= 1'b0;
      mbist_pass    <= 5'b0;
    end else begin
      if (state == SETTLE) begin
        mismatch_seen <= 5'b0;
      end else begin
        mismatch_seen <= mismatch_seen | mismatch;
      end

      if (!mbist_enabled) begin
        mbist_done <= 1'b0;
        mbist_pass <= 5'b0;
      end else if (state == FINISH && wait_count == 2'd0) begin
        mbist_done <= 1'b1;
        mbist_pass <= ~mismatch_seen;
      end
    end
  end

endmodule
