// Flash read arbiter over the demand and prefetch channels of the four partitions.
//
// Demands win over prefetches, and each class is served round-robin starting after the port it
// served last. A request whose line is in flight (in the array, the flash input register or the
// fill register) or equals the line being launched is merged, that is, acknowledged without a
// launch. Requests into a sector under invalidation are not launched, and are merged only with the
// line on the fill bus. The requests arrive late in the cycle, so the compares between channels
// run in parallel with the selection.
module fra_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  // request channels
  input  logic [3:0]       demand_valid,
  input  logic [3:0][16:0] demand_line,
  input  logic [3:0]       prefetch_valid,
  input  logic [3:0][16:0] prefetch_line,
  output logic [3:0]       demand_ack,
  output logic [3:0]       prefetch_ack,

  // flash read port
  input  logic             launch_enable,
  output logic             launch,
  output logic [16:0]      launch_line,

  // lines in flight
  input  logic             array_busy,
  input  logic [16:0]      array_line,
  input  logic             input_valid,
  input  logic [16:0]      input_line,
  input  logic             fill_valid,
  input  logic [16:0]      fill_line,

  // sector under invalidation
  input  logic             block_valid,
  input  logic [7:0]       block_sector
);

  // channels 0 to 3 are the demands of ports 0 to 3, channels 4 to 7 the prefetches
  logic [7:0]       valid;
  logic [7:0][16:0] line;
  logic [7:0]       ack;
  logic [7:0]       blocked;
  logic [7:0]       in_flight;
  logic [7:0]       on_fill_bus;
  logic [7:0]       merged;
  logic [7:0]       candidate;
  logic [7:0][7:0]  same_line;
  logic [3:0]       demand_pointer;
  logic [3:0]       prefetch_pointer;
  logic [3:0]       demand_grant;
  logic [3:0]       prefetch_grant;
  logic [7:0]       grant;
  logic [7:0]       take;

  assign valid = {prefetch_valid, demand_valid} & ~ack;
  assign line  = {prefetch_line, demand_line};

  // in-flight, sector and pairwise compares
  for (genvar i = 0; i < 8; i++) begin : g_channel
    assign blocked[i]     = block_valid & (line[i][16:9] == block_sector);
    assign on_fill_bus[i] = fill_valid & (line[i] == fill_line);
    assign in_flight[i]   = (array_busy & (line[i] == array_line))
                          | (input_valid & (line[i] == input_line))
                          | on_fill_bus[i];

    for (genvar j = 0; j < 8; j++) begin : g_other
      assign same_line[i][j] = line[i] == line[j];
    end
  end

  // A blocked request still merges with the line on the fill bus, because every partition with an
  // entry for that line captures it at this edge. Left waiting, it would hold its channel, and the
  // port's next demand, until the INVALIDATE word moves.
  assign merged    = valid & ((~blocked & in_flight) | on_fill_bus);
  assign candidate = valid & ~blocked & ~in_flight & {8{launch_enable}};

  // round-robin selection
  // Port i goes before port j when it follows the last grant more closely. The order depends on
  // the pointer flops alone, so each grant is one AND-OR level over the late requests.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] pointer);
    logic [3:0] result;
    logic       precedes;
    for (int i = 0; i < 4; i++) begin
      result[i] = request[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          precedes  = pointer[i] ? (~pointer[j] | (i < j)) : (~pointer[j] & (i < j));
          result[i] = result[i] & (~request[j] | precedes);
        end
      end
    end
    return result;
  endfunction

  assign demand_grant   = round_robin(candidate[3:0], demand_pointer);
  assign prefetch_grant = round_robin(candidate[7:4], prefetch_pointer) & {4{~(|candidate[3:0])}};
  assign grant          = {prefetch_grant, demand_grant};
  assign launch         = |grant;

  always_comb begin
    launch_line = 17'd0;
    for (int i = 0; i < 8; i++) begin
      launch_line = launch_line | (line[i] & {17{grant[i]}});
    end
  end

  // merge with the launched line
  for (genvar i = 0; i < 8; i++) begin : g_take
    assign take[i] = merged[i] | (valid[i] & ~blocked[i] & (|(same_line[i] & grant)));
  end

  // acknowledges and pointers
  // A pointer is a mask of the ports at or after the one following the last grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack              <= 8'b0;
      demand_pointer   <= 4'b1111;
      prefetch_pointer <= 4'b1111;
    end else begin
      ack <= take;
      if (|demand_grant) begin
        demand_pointer <= ~((demand_grant << 1) - 4'd1);
      end
      if (|prefetch_grant) begin
        prefetch_pointer <= ~((prefetch_grant << 1) - 4'd1);
      end
    end
  end

  assign demand_ack   = ack[3:0];
  assign prefetch_ack = ack[7:4];

endmodule
