// Four-state reset check of the synthesized netlist
`timescale 1ns/1ps

module xcheck_tb;

  reg         clk_eq = 1'b0;
  reg         clk_ring = 1'b0;
  reg         rst_eq_n = 1'b0;
  reg         rst_ring_n = 1'b0;
  reg         smp_valid = 1'b0;
  reg         smp_first = 1'b0;
  reg  [2:0]  smp_slot = 3'd0;
  reg  [11:0] smp_i = 12'd0;
  reg  [11:0] smp_q = 12'd0;
  reg         frame_strobe = 1'b0;
  reg         ring_si = 1'b0;
  reg         ring_shift = 1'b0;
  reg         ring_update = 1'b0;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire        smp_ready;
  wire        llr_valid;
  wire        llr_first;
  wire [2:0]  llr_slot;
  wire [23:0] llr_data;
  wire        ring_so;
  wire [7:0]  scan_out;
  integer     cycle;
  integer     errors = 0;

  serifos_saic dut (
    .clk_eq(clk_eq), .rst_eq_n(rst_eq_n),
    .smp_valid(smp_valid), .smp_first(smp_first), .smp_slot(smp_slot),
    .smp_i(smp_i), .smp_q(smp_q), .smp_ready(smp_ready), .frame_strobe(frame_strobe),
    .llr_valid(llr_valid), .llr_first(llr_first), .llr_slot(llr_slot), .llr_data(llr_data),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n), .ring_si(ring_si), .ring_shift(ring_shift),
    .ring_update(ring_update), .ring_so(ring_so),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #4.2735 clk_eq = ~clk_eq;
  always #19.2305 clk_ring = ~clk_ring;

  // release both resets, then check every control output on every edge
  initial begin
    #200;
    rst_ring_n = 1'b1;
    #13;
    rst_eq_n = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge clk_eq);
      #1;
      if (cycle >= 3 && ^{smp_ready, llr_valid, llr_first, llr_slot, ring_so} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("cycle %0d: unknown control output smp_ready=%b llr_valid=%b llr_first=%b llr_slot=%b ring_so=%b",
            cycle, smp_ready, llr_valid, llr_first, llr_slot, ring_so);
        end
      end
    end
    if (smp_ready !== 1'b1) begin
      $display("smp_ready did not rise after the configuration fetch: %b", smp_ready);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("XCHECK PASS: no unknown control output in 397 cycles after reset");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
