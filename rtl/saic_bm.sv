// Branch-metric magnitude pair

module saic_bm (
  input  logic [15:0] sample,
  input  logic [18:0] expected,
  output logic [4:0]  direct_magnitude,
  output logic [4:0]  mirror_magnitude
);

  logic signed [19:0] scaled;
  logic signed [19:0] direct_error;
  logic signed [19:0] mirror_error;

  // clip the error magnitude to 5 bits
  // For a negative error e, |e| >> 9 equals the inverted upper bits plus one
  // when the lower nine bits are zero, which avoids a second carry chain.
  function automatic logic [4:0] clip(input logic signed [19:0] error);
    logic [10:0] upper;
    logic        exact;
    upper = error[19] ? ~error[19:9] : error[19:9];
    exact = error[19] && error[8:0] == 9'd0;
    if (upper[10:5] != 6'd0 || (exact && upper[4:0] == 5'd31)) begin
      return 5'd31;
    end
    return upper[4:0] + 5'(exact);
  endfunction

  // form 4*y - T and 4*y + T
  assign scaled = {{2{sample[15]}}, sample, 2'b00};
  assign direct_error = scaled - {expected[18], expected};
  assign mirror_error = scaled + {expected[18], expected};

  assign direct_magnitude = clip(direct_error);
  assign mirror_magnitude = clip(mirror_error);

endmodule
