// Cache SRAM wrapper: one IHP single-port macro with its BIST port.
module fra_sram #(
  parameter int WORDS = 256
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // functional port
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask,
  output logic [63:0]              read_data,

  // BIST port
  input  logic                     bist_mode,
  input  logic                     bist_enable,
  input  logic                     bist_write,
  input  logic [$clog2(WORDS)-1:0] bist_address,
  input  logic [63:0]              bist_write_data
);

  // every access is a read or a write, never a write-through
  logic read;
  logic bist_read;

  assign read      = ~write;
  assign bist_read = ~bist_write;

  generate
    if (WORDS == 256) begin : g_way
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_mode),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({64{1'b1}})
      );
    end else begin : g_tag
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_mode),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({64{1'b1}})
      );
    end
  endgenerate

  // The macro allows no access in the cycle before, of or after an A_BIST_EN
  // change. A reset may cut a BIST run short, so reset cycles are not checked.
  logic access;
  logic access_previous;
  logic mode_previous;
  logic mode_changed_previous;
  // armed and checking start cleared in simulation, and only a reset sets armed,
  // so that the check waits for the first reset whatever state a gate-level run
  // powers up in.
  /* verilator lint_off PROCASSINIT */
  logic armed = 1'b0;
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign access = enable | bist_enable;

  always_ff @(posedge clk) begin
    access_previous       <= access;
    mode_previous         <= bist_mode;
    mode_changed_previous <= bist_mode != mode_previous;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed    <= 1'b1;
      checking <= 1'b0;
    end else begin
      checking <= armed;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && bist_mode != mode_previous) begin
      bist_mode_guard : assert (!access && !access_previous);
    end
    if (checking && mode_changed_previous) begin
      bist_mode_after : assert (!access);
    end
  end

endmodule
