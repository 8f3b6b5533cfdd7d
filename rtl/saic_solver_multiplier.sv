// Solver Booth multiplier array

module saic_solver_multiplier (
  input  logic signed [23:0] multiplicand,
  input  logic signed [24:0] multiplier,
  output logic [48:0]        sum,
  output logic [48:0]        carry
);

  localparam int DIGITS = 13;
  localparam int WIDTH = 49;
  localparam int ROWS = DIGITS + 2;
  localparam int LEVELS = 6;
  localparam int COUNT [LEVELS + 1] = '{15, 10, 7, 5, 4, 3, 2};

  // Each row is written as {~sign, low bits}, which is the row plus 2**24, so the
  // constant row takes the 13 offsets away again and no row needs sign extension.
  function automatic logic [WIDTH-1:0] offset_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (24 + 2 * i));
    end
    return total;
  endfunction

  logic [25:0]      extended;
  logic [WIDTH-1:0] negative_row;
  logic [WIDTH-1:0] rows [ROWS];

  assign extended = {multiplier[24], multiplier};

  // recode the multiplier and select the partial products
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic        low;
    logic        one;
    logic        two;
    logic        negative;
    logic [24:0] selected;
    logic [24:0] flipped;

    if (i == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = extended[2 * i - 1];
    end

    assign one = extended[2 * i] ^ low;
    assign two = (extended[2 * i + 1] & ~extended[2 * i] & ~low) | (~extended[2 * i + 1] & extended[2 * i] & low);
    assign negative = extended[2 * i + 1];
    assign selected = one ? {multiplicand[23], multiplicand} : (two ? {multiplicand, 1'b0} : 25'd0);
    assign flipped = selected ^ {25{negative}};
    assign rows[i] = WIDTH'({~flipped[24], flipped[23:0]}) << (2 * i);
    assign negative_row[2 * i] = negative;
    assign negative_row[2 * i + 1] = 1'b0;
  end

  assign negative_row[WIDTH-1:2 * DIGITS] = '0;
  assign rows[DIGITS] = negative_row;
  assign rows[DIGITS + 1] = offset_correction();

  // reduce the rows three to two until two are left
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = COUNT[level] / 3;
    localparam int PASSED = COUNT[level] - 3 * GROUPS;

    logic [WIDTH-1:0] inputs [COUNT[level]];
    logic [WIDTH-1:0] outputs [COUNT[level + 1]];

    for (genvar r = 0; r < COUNT[level]; r++) begin : g_input
      if (level == 0) begin : g_rows
        assign inputs[r] = rows[r];
      end else begin : g_previous
        assign inputs[r] = g_level[level - 1].outputs[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = inputs[3 * g];
      assign b = inputs[3 * g + 1];
      assign c = inputs[3 * g + 2];
      assign outputs[2 * g] = a ^ b ^ c;
      assign outputs[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < PASSED; r++) begin : g_pass
      assign outputs[2 * GROUPS + r] = inputs[3 * GROUPS + r];
    end
  end

  assign sum = g_level[LEVELS - 1].outputs[0];
  assign carry = g_level[LEVELS - 1].outputs[1];

endmodule
