// Correlation lane

module saic_corr_lane #(
  parameter int LANES = 6,
  parameter int LANE = 0,
  localparam int SWEEPS = (91 + LANES - 1) / LANES,
  localparam int SWEEP_BITS = $clog2(SWEEPS)
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     enable,
  input  logic                     accumulate,
  input  logic                     first,
  input  logic [SWEEP_BITS-1:0]    sweep,
  input  logic [12:0][11:0]        regressor,
  output logic [39:0]              accumulator,
  output logic                     carry
);

  localparam int ORDER = 13;

  // Return the row of element e, numbered row by row over the upper triangle.
  function automatic int element_row(int e);
    int row;
    int rest;
    row = 0;
    rest = e;
    while (row < ORDER && rest >= ORDER - row) begin
      rest = rest - (ORDER - row);
      row = row + 1;
    end
    return (row < ORDER) ? row : 0;
  endfunction

  function automatic int element_column(int e);
    int row;
    int rest;
    row = 0;
    rest = e;
    while (row < ORDER && rest >= ORDER - row) begin
      rest = rest - (ORDER - row);
      row = row + 1;
    end
    return (row < ORDER) ? row + rest : 0;
  endfunction

  // element pair of this lane in each sweep
  logic [3:0] rows [SWEEPS];
  logic [3:0] columns [SWEEPS];

  for (genvar k = 0; k < SWEEPS; k++) begin : g_sweep
    assign rows[k] = 4'(element_row(k * LANES + LANE));
    assign columns[k] = 4'(element_column(k * LANES + LANE));
  end

  // lane clocks
  logic lane_clk;
  logic accumulator_clk;

  saic_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  saic_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulate),
    .test_enable(test_enable),
    .gated_clk(accumulator_clk)
  );

  // select the two regressor elements
  // The element pair is looked up one cycle ahead and held in the lane, so
  // that the select lines of the wide multiplexers leave local flip-flops.
  logic [3:0]         row;
  logic [3:0]         column;
  logic signed [11:0] first_operand;
  logic signed [11:0] second_operand;

  always_ff @(posedge lane_clk) begin
    row <= rows[sweep];
    column <= columns[sweep];
    first_operand <= regressor[row];
    second_operand <= regressor[column];
  end

  // multiply
  logic signed [23:0] product;

  always_ff @(posedge lane_clk) begin
    product <= first_operand * second_operand;
  end

  // Keep a local copy of the first-position flag to avoid a control net
  // that fans out to every accumulator bit of every lane.
  logic restart;

  always_ff @(posedge lane_clk) begin
    restart <= first;
  end

  // accumulate
  // Keep the sum as two 20-bit halves with the carry between them
  // registered, so that each half is one short add. The pending carry of
  // the last add is taken in when the lane is drained.
  logic [20:0] low_sum;
  logic [19:0] high_sum;
  logic        carry_in;

  assign carry_in = !restart && carry;
  assign low_sum = {1'b0, restart ? 20'd0 : accumulator[19:0]} + {1'b0, product[19:0]};
  assign high_sum = (restart ? 20'd0 : accumulator[39:20]) + {{16{product[23]}}, product[23:20]} + 20'(carry_in);

  always_ff @(posedge accumulator_clk) begin
    accumulator <= {high_sum, low_sum[19:0]};
    carry <= low_sum[20];
  end

endmodule
