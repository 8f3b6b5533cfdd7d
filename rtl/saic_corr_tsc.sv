// Training sequence table

module saic_corr_tsc (
  input  logic [2:0]  code,
  output logic [25:0] bits
);

  // GSM normal burst training sequences, bit 0 sent first
  always_comb begin
    case (code)
      3'd0: bits = 26'b11101001000100001110100100;
      3'd1: bits = 26'b11101101000111101110110100;
      3'd2: bits = 26'b01110000100101110111000010;
      3'd3: bits = 26'b01111000100010110111100010;
      3'd4: bits = 26'b11010110000010011101011000;
      3'd5: bits = 26'b01011100100000110101110010;
      3'd6: bits = 26'b11111001010001101111100101;
      default: bits = 26'b00111101110100100011110111;
    endcase
  end

endmodule
