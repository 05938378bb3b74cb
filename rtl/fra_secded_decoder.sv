// SEC-DED (72,64) decoder of one flash codeword.
module fra_secded_decoder
  import fra_secded_pkg::*;
(
  input  logic [71:0] codeword,
  output logic [63:0] data,
  output logic        error
);

  logic [63:0] received;
  logic [7:0]  check;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_bit_error;

  assign received = codeword[63:0];
  assign check    = codeword[71:64];

  // syndrome
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      syndrome[i] = check[i] ^ (^(received & CHECK_ROW[i]));
    end
  end

  // correction of a single data bit
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = syndrome == {CHECK_ROW[7][j], CHECK_ROW[6][j], CHECK_ROW[5][j], CHECK_ROW[4][j],
                             CHECK_ROW[3][j], CHECK_ROW[2][j], CHECK_ROW[1][j], CHECK_ROW[0][j]};
    end
  end

  assign data = received ^ flip;

  // A syndrome of weight one is a check-bit error and needs no correction.
  assign check_bit_error = (syndrome != 8'h00) & ((syndrome & (syndrome - 8'h01)) == 8'h00);
  assign error           = (syndrome != 8'h00) & ~check_bit_error & ~(|flip);

endmodule
