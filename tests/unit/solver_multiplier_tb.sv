// Solver multiplier array testbench

module solver_multiplier_tb;

  localparam int RANDOM_TRIALS = 200000;

  logic signed [23:0] multiplicand;
  logic signed [24:0] multiplier;
  logic [48:0]        sum;
  logic [48:0]        carry;

  saic_solver_multiplier u_dut (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .sum(sum),
    .carry(carry)
  );

  int errors = 0;

  // compare one product with the exact value
  task automatic check(input logic signed [23:0] x, input logic signed [24:0] y);
    logic signed [48:0] expected;
    logic [48:0]        observed;
    multiplicand = x;
    multiplier = y;
    #1;
    expected = 49'(x) * 49'(y);
    observed = sum + carry;
    if (observed !== expected) begin
      errors++;
      if (errors < 10) begin
        $display("solver_multiplier_tb: %0d * %0d gave %0d", x, y, $signed(observed));
      end
    end
  endtask

  initial begin
    logic signed [23:0] corner_x [6];
    logic signed [24:0] corner_y [8];

    corner_x = '{24'sh800000, 24'sh7fffff, 24'sd0, 24'sd1, -24'sd1, 24'sh400000};
    corner_y = '{25'sh1000000, 25'shffffff, 25'sd0, 25'sd1, -25'sd1, 25'sd65536, 25'sh800000, 25'sh555555};

    // run every corner pair
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 8; j++) begin
        check(corner_x[i], corner_y[j]);
      end
    end

    // run random operands
    for (int t = 0; t < RANDOM_TRIALS; t++) begin
      check(24'($urandom()), 25'($urandom()));
    end

    if (errors == 0) begin
      $display("solver_multiplier_tb: PASS, %0d products", RANDOM_TRIALS + 48);
    end else begin
      $display("solver_multiplier_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
