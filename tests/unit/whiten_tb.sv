// Whitening filter testbench

`timescale 1ns / 1ps

module whiten_tb;

  localparam int BURST = 148;
  localparam int MAX_BURSTS = 64;
  localparam int OUTPUT_BASE = 320;
  localparam int WHITEN_CYCLES = 312;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        bank = 1'b0;
  logic [2:0]  slot = 3'd0;
  logic        done;
  logic        tap_request;
  logic [7:0]  tap_address;
  logic [15:0] tap_read_data;
  logic        sample_request;
  logic        sample_write;
  logic [8:0]  sample_address;
  logic [31:0] sample_write_data;
  logic [31:0] sample_read_data;

  always #4.2735 clk = ~clk;

  saic_whiten dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .start(start),
    .bank(bank),
    .slot(slot),
    .done(done),
    .tap_request(tap_request),
    .tap_address(tap_address),
    .tap_read_data(tap_read_data),
    .sample_request(sample_request),
    .sample_write(sample_write),
    .sample_address(sample_address),
    .sample_write_data(sample_write_data),
    .sample_read_data(sample_read_data)
  );

  // single-port memories with two-cycle read latency
  logic [31:0] sample_memory [512];
  logic [31:0] sample_macro_out;
  int          sample_writes [512];
  logic [15:0] tap_memory [256];
  logic [15:0] tap_macro_out;

  always @(posedge clk) begin
    if (sample_request && sample_write) begin
      sample_memory[sample_address] <= sample_write_data;
      sample_writes[sample_address] <= sample_writes[sample_address] + 1;
    end else if (sample_request) begin
      sample_macro_out <= sample_memory[sample_address];
    end
    sample_read_data <= sample_macro_out;
    if (tap_request) begin
      tap_macro_out <= tap_memory[tap_address];
    end
    tap_read_data <= tap_macro_out;
  end

  // test vectors
  logic [23:0] burst_words [BURST * MAX_BURSTS];
  logic [3:0]  burst_slots [MAX_BURSTS];
  logic [15:0] taps [13];
  logic [15:0] expected [BURST];

  string case_dir;
  string vector_dir;
  int    bursts;
  int    errors = 0;
  int    checked = 0;

  // watch the request rules
  int   busy_run = 0;
  int   longest_busy_run = 0;
  int   low_address = 0;
  int   high_address = 0;
  int   low_tap = 0;
  logic running = 1'b0;

  always @(posedge clk) begin
    if (sample_request) begin
      busy_run <= busy_run + 1;
      if (busy_run + 1 > longest_busy_run) begin
        longest_busy_run <= busy_run + 1;
      end
    end else begin
      busy_run <= 0;
    end
    if (sample_request && !sample_write && (sample_address < low_address || sample_address > high_address)) begin
      errors <= errors + 1;
      $display("ERROR: sample read at %0d outside %0d..%0d", sample_address, low_address, high_address);
    end
    if (tap_request && (tap_address < low_tap || tap_address > low_tap + 7)) begin
      errors <= errors + 1;
      $display("ERROR: tap read at %0d", tap_address);
    end
    if (!running && (sample_request || tap_request)) begin
      errors <= errors + 1;
      $display("ERROR: request while idle");
    end
  end

  task automatic run_pass(input int burst, input int pass_number, input bit burst_bank,
                          input bit reset_at_done, output int cycles);
    string file_name;
    int    burst_slot;
    int    count;

    file_name = $sformatf("%s/burst%0d/taps_pass%0d.hex", vector_dir, burst, pass_number);
    $readmemh(file_name, taps);
    file_name = $sformatf("%s/burst%0d/y_pass%0d.hex", vector_dir, burst, pass_number);
    $readmemh(file_name, expected);
    burst_slot = int'(burst_slots[burst]);

    // Fill the tap memory and clear the output region.
    for (int a = 0; a < 256; a++) begin
      tap_memory[a] = 16'($urandom);
    end
    for (int k = 0; k < 8; k++) begin
      tap_memory[16 * burst_slot + k] = taps[k];
    end
    for (int a = 0; a < 512; a++) begin
      sample_writes[a] = 0;
    end
    for (int n = 0; n < BURST; n++) begin
      sample_memory[OUTPUT_BASE + n] = 32'hdeadbeef;
    end

    // Start the pass, driving inputs on the falling edge.
    @(negedge clk);
    start <= 1'b1;
    bank <= burst_bank;
    slot <= 3'(burst_slot);
    running <= 1'b1;
    low_address = burst_bank ? 160 : 0;
    high_address = low_address + BURST - 1;
    low_tap = 16 * burst_slot;
    @(negedge clk);
    start <= 1'b0;
    bank <= 1'($urandom);
    slot <= 3'($urandom);

    // Wait for done and check that it is one pulse.
    count = 1;
    while (!done) begin
      @(negedge clk);
      count++;
      if (count > 10000) begin
        $display("ERROR: no done");
        $finish;
      end
    end
    cycles = count;

    // Drop the reset halfway through the cycle of done. The reset is
    // asynchronous, so done must fall at once and not wait for an edge.
    if (reset_at_done) begin
      rst_n = 1'b0;
      #0.5;
      if (done !== 1'b0 || sample_request !== 1'b0 || tap_request !== 1'b0) begin
        errors++;
        $display("ERROR: done %b, sample_request %b, tap_request %b 0.5 ns after rst_n fell",
                 done, sample_request, tap_request);
      end
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      $display("reset in the cycle of done: done %b after the reset", done);
    end

    @(negedge clk);
    running <= 1'b0;
    if (done) begin
      errors++;
      $display("ERROR: done longer than one cycle");
    end

    // Compare every output word.
    for (int a = 0; a < 512; a++) begin
      if (a >= OUTPUT_BASE && a < OUTPUT_BASE + BURST) begin
        checked++;
        if (sample_writes[a] != 1 || sample_memory[a] != {16'd0, expected[a - OUTPUT_BASE]}) begin
          errors++;
          $display("ERROR: burst %0d pass %0d y[%0d]: got %h (%0d writes), expected %h",
                   burst, pass_number, a - OUTPUT_BASE, sample_memory[a], sample_writes[a],
                   expected[a - OUTPUT_BASE]);
        end
      end else if (sample_writes[a] != 0) begin
        errors++;
        $display("ERROR: burst %0d pass %0d wrote address %0d", burst, pass_number, a);
      end
    end
  endtask

  initial begin
    int cycles [4];

    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      $display("ERROR: +case_dir not given");
      $finish;
    end
    if (!$value$plusargs("vector_dir=%s", vector_dir)) begin
      $display("ERROR: +vector_dir not given");
      $finish;
    end
    if (!$value$plusargs("bursts=%d", bursts)) begin
      bursts = 1;
    end
    $readmemh({case_dir, "/bursts.hex"}, burst_words);
    $readmemh({case_dir, "/burst_slot.hex"}, burst_slots);
    $display("whiten_tb: %0d bursts", bursts);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int burst = 0; burst < bursts; burst++) begin
      bit burst_bank;

      // Load the burst into one bank and noise into the other.
      burst_bank = 1'(burst);
      for (int a = 0; a < OUTPUT_BASE; a++) begin
        sample_memory[a] = $urandom;
      end
      for (int n = 0; n < BURST; n++) begin
        sample_memory[(burst_bank ? 160 : 0) + n] = {8'd0, burst_words[burst * BURST + n]};
      end

      for (int pass_number = 1; pass_number <= 3; pass_number++) begin
        run_pass(burst, pass_number, burst_bank, burst == 0 && pass_number == 2, cycles[pass_number]);
        if (cycles[pass_number] != WHITEN_CYCLES) begin
          errors++;
          $display("ERROR: burst %0d pass %0d took %0d cycles from start to done, expected %0d",
                   burst, pass_number, cycles[pass_number], WHITEN_CYCLES);
        end
      end

      $display("burst %0d bank %0d slot %0d: cycles %0d %0d %0d, %0d errors so far",
               burst, burst_bank, burst_slots[burst], cycles[1], cycles[2], cycles[3], errors);
    end

    $display("longest run of sample requests %0d cycles", longest_busy_run);
    if (longest_busy_run >= 160) begin
      errors++;
      $display("ERROR: sample memory not left free for 160 cycles");
    end
    if (errors == 0) begin
      $display("PASS whiten_tb: %0d words checked", checked);
    end else begin
      $display("FAIL whiten_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
