// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int MARGIN = 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int longest;
  int value;
  int errors = 0;
  int checked = 0;
  logic [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] expected;

  // Both clocks from one source at the shift rate
  always #(PERIOD / 2) clock = ~clock;

  serifos_saic dut (
    .clk_eq(clock),
    .rst_eq_n(1'b1),
    .smp_valid(1'b0),
    .smp_first(1'b0),
    .smp_slot(3'd0),
    .smp_i(12'd0),
    .smp_q(12'd0),
    .smp_ready(),
    .frame_strobe(1'b0),
    .llr_valid(),
    .llr_first(),
    .llr_slot(),
    .llr_data(),
    .clk_ring(clock),
    .rst_ring_n(1'b1),
    .ring_si(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_so(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $fatal(1, "scan_shift: no length for chain %0d", k);
      end
      length[k] = value;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    $display("scan_shift: chains of %0d flops at most, %0d shift cycles", longest, longest + MARGIN);

    // Shift a random pattern and compare every bit that has crossed its chain
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          expected = pattern[cycle - length[k]];
          checked++;
          if (scan_out[k] !== expected[k]) begin
            errors++;
            if (errors <= 10) begin
              $display("scan_shift: chain %0d cycle %0d expected %b got %b", k, cycle, expected[k], scan_out[k]);
            end
          end
        end
      end
      scan_in = CHAINS'($urandom);
      pattern.push_back(scan_in);
      if (cycle % 256 == 0) begin
        $display("scan_shift: cycle %0d, %0d bits checked, %0d wrong", cycle, checked, errors);
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("scan_shift: PASS, %0d bits through %0d chains", checked, CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
