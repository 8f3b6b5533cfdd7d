// Solver reciprocal divider

module saic_solver_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] pivot,
  output logic        busy,
  output logic [23:0] reciprocal,
  output logic [3:0]  shift
);

  localparam logic [23:0] PIVOT_FLOOR = 24'd256;
  localparam logic [22:0] FIRST_REMAINDER = 23'h3fffff;

  logic        normalizing;
  logic [4:0]  step;
  logic [22:0] divisor;
  logic [22:0] remainder;
  logic [23:0] trial;
  logic [24:0] difference;
  logic        quotient_bit;
  logic [23:0] clamped;

  // clamp the pivot to the floor
  assign clamped = ($signed(pivot) < $signed(PIVOT_FLOOR)) ? PIVOT_FLOOR : pivot;

  // take one quotient bit per restoring step
  // Every dividend bit below the first remainder is one, so a one is shifted in.
  assign trial = {remainder, 1'b1};
  assign difference = {1'b0, trial} - {2'b00, divisor};
  assign quotient_bit = ~difference[24];

  // sequence normalization and division
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      normalizing <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      normalizing <= 1'b1;
      step <= 5'd0;
    end else if (busy && normalizing) begin
      normalizing <= ~divisor[22];
    end else if (busy) begin
      step <= step + 5'd1;
      busy <= (step != 5'd23);
    end
  end

  // shift the divisor up and count
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= clamped[22:0];
      shift <= 4'd0;
    end else if (normalizing && !divisor[22]) begin
      divisor <= {divisor[21:0], 1'b0};
      shift <= shift + 4'd1;
    end
  end

  // subtract and collect quotient bits
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= FIRST_REMAINDER;
    end else if (busy && !normalizing) begin
      remainder <= quotient_bit ? difference[22:0] : trial[22:0];
      reciprocal <= {reciprocal[22:0], quotient_bit};
    end
  end

endmodule
