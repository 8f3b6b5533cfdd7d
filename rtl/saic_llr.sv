// LLR unit

module saic_llr (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             enable,
  input  logic [1:0]       llr_shift,
  input  logic [15:0][15:0] alpha,
  input  logic [15:0][15:0] backward_metric,
  output logic             raw_negative,
  output logic [5:0]       llr
);

  logic             gated_clk;
  logic [15:0][15:0] total;
  logic [15:0][15:0] total_held;
  logic [7:0][15:0] pair_minimum;
  logic [3:0][15:0] quad_minimum;
  logic [15:0]      even_minimum;
  logic [15:0]      odd_minimum;
  logic [15:0]      raw;
  logic signed [16:0] biased;
  logic signed [12:0] scaled;
  logic [5:0]       clamped;

  // pick the smaller metric modulo 2**16
  function automatic logic [15:0] smaller(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] difference;
    difference = first - second;
    return difference[15] ? first : second;
  endfunction

  saic_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  function automatic int reverse4(input int value);
    return ((value & 1) << 3) | ((value & 2) << 1) | ((value & 4) >> 1) | ((value & 8) >> 3);
  endfunction

  // add forward and backward metrics of each state
  // The backward metric of state s stands in register s with its bits reversed.
  for (genvar s = 0; s < 16; s++) begin : g_total
    assign total[s] = alpha[s] + backward_metric[reverse4(s)];
  end

  // register the sums
  // The backward metrics leave the ACS array and the forward metrics the
  // memory pins on opposite sides of the metric memories, so the wires get
  // a cycle of their own ahead of the compare.
  always_ff @(posedge gated_clk) begin
    total_held <= total;
  end

  // reduce pairs of even and of odd states
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_minimum[2*k] <= smaller(total_held[4*k], total_held[4*k+2]);
      pair_minimum[2*k+1] <= smaller(total_held[4*k+1], total_held[4*k+3]);
    end
  end

  // finish both minimum trees in two steps
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      quad_minimum[k] <= smaller(pair_minimum[k], pair_minimum[k+4]);
    end
  end

  always_ff @(posedge gated_clk) begin
    even_minimum <= smaller(quad_minimum[0], quad_minimum[2]);
    odd_minimum <= smaller(quad_minimum[1], quad_minimum[3]);
  end

  always_ff @(posedge gated_clk) begin
    raw <= odd_minimum - even_minimum;
  end

  assign raw_negative = raw[15];

  // round half away from zero at 4 + llr_shift fraction bits
  // A negative raw takes half minus one and the floor shift, which equals the
  // rounded magnitude negated.
  assign biased = $signed({raw[15], raw}) + $signed({10'd0, 7'd8 << llr_shift}) - $signed({16'd0, raw[15]});

  always_comb begin
    case (llr_shift)
      2'd0: scaled = 13'(biased >>> 4);
      2'd1: scaled = 13'(biased >>> 5);
      2'd2: scaled = 13'(biased >>> 6);
      default: scaled = 13'(biased >>> 7);
    endcase
  end

  // saturate to +-31
  always_comb begin
    if (scaled > 13'sd31) begin
      clamped = 6'd31;
    end else if (scaled < -13'sd31) begin
      clamped = 6'b100001;
    end else begin
      clamped = scaled[5:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    llr <= clamped;
  end

endmodule
