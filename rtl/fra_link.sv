// Command link decoder for SUSPEND, RESUME, INVALIDATE and CONFIG.
//
// The link pins are registered first and each word is executed from that register. Because the
// sequencer holds a word until link_ready, the register shows an accepted word once more in the
// cycle after the handshake, and that copy is ignored. SUSPEND and INVALIDATE hold their word
// until their condition is met, and INVALIDATE blocks its sector from the cycle it is seen.
module fra_link (
  input  logic        clk,
  input  logic        rst_n,

  // link pins
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_ready,

  // flash read state
  input  logic        array_active,
  input  logic        array_busy,
  input  logic [7:0]  array_sector,
  input  logic        input_valid,
  input  logic [7:0]  input_sector,

  // launch control
  output logic        launch_hold,
  output logic        block_valid,
  output logic [7:0]  block_sector,
  output logic [3:0]  wait_states,

  // partition control
  output logic        ctl_invalidate,
  output logic [7:0]  ctl_sector,
  input  logic [3:0]  ctl_done,
  output logic        ctl_cache_enable,
  output logic [3:0]  ctl_prefetch_enable
);

  localparam logic [3:0] SUSPEND    = 4'd1;
  localparam logic [3:0] RESUME     = 4'd2;
  localparam logic [3:0] INVALIDATE = 4'd3;
  localparam logic [3:0] CONFIG     = 4'd4;

  logic        word_valid;
  logic [3:0]  opcode;
  logic [11:0] field;
  logic        repeat_word;
  logic        pending;
  logic        suspended;
  logic        suspend_pending;
  logic        invalidate_pending;
  logic        sector_in_flight;

  // link register
  // Bits 27 to 12 carry no field of any packet and are not registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      opcode     <= 4'd0;
      field      <= 12'd0;
    end else begin
      word_valid <= link_valid;
      opcode     <= link_data[31:28];
      field      <= link_data[11:0];
    end
  end

  assign pending            = word_valid & ~link_ready & ~repeat_word;
  assign suspend_pending    = pending & (opcode == SUSPEND);
  assign invalidate_pending = pending & (opcode == INVALIDATE);

  assign launch_hold  = suspended | suspend_pending;
  assign block_valid  = invalidate_pending;
  assign block_sector = field[7:0];

  // An in-flight read of the sector that is already in the fill register needs no wait, since
  // the partitions capture it at the edge that raises ctl_invalidate.
  assign sector_in_flight = (array_busy & (array_sector == field[7:0]))
                          | (input_valid & (input_sector == field[7:0]));

  // packet execution
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready          <= 1'b0;
      repeat_word         <= 1'b0;
      suspended           <= 1'b1;
      wait_states         <= 4'd15;
      ctl_cache_enable    <= 1'b1;
      ctl_prefetch_enable <= 4'b1111;
      ctl_invalidate      <= 1'b0;
      ctl_sector          <= 8'd0;
    end else begin
      link_ready  <= 1'b0;
      repeat_word <= link_ready;
      if (pending) begin
        case (opcode)
          // The stand-in for a read cut off by a reset counts here, because that read may still be
          // running in the array although its word is never captured.
          SUSPEND: begin
            if (!array_active) begin
              suspended  <= 1'b1;
              link_ready <= 1'b1;
            end
          end

          RESUME: begin
            suspended  <= 1'b0;
            link_ready <= 1'b1;
          end

          // ctl_done must have fallen from any earlier invalidation before a new one is raised
          INVALIDATE: begin
            if (!ctl_invalidate) begin
              if (!sector_in_flight && ctl_done == 4'b0000) begin
                ctl_invalidate <= 1'b1;
                ctl_sector     <= field[7:0];
              end
            end else if (ctl_done == 4'b1111) begin
              ctl_invalidate <= 1'b0;
              link_ready     <= 1'b1;
            end
          end

          CONFIG: begin
            wait_states         <= field[3:0];
            ctl_cache_enable    <= field[4];
            ctl_prefetch_enable <= field[11:8];
            link_ready          <= 1'b1;
          end

          default: begin
            link_ready <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
