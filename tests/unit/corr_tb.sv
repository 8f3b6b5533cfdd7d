// Correlation engine testbench

`timescale 1ns / 1ps

module corr_tb;

  parameter int LANES = 8;

  localparam int BURST = 148;
  localparam int ELEMENTS = 91;
  localparam int MAX_BURSTS = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [1:0]  pass = 2'd0;
  logic        bank = 1'b0;
  logic [2:0]  tsc = 3'd0;
  logic        done;
  logic        sample_request;
  logic [8:0]  sample_address;
  logic [31:0] sample_read_data;
  logic        matrix_request;
  logic [7:0]  matrix_address;
  logic [47:0] matrix_write_data;
  logic        decision_write = 1'b0;
  logic [7:0]  decision_index = 8'd0;
  logic        decision_bit = 1'b0;

  always #4.2735 clk = ~clk;

  saic_corr #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .start(start),
    .pass(pass),
    .bank(bank),
    .tsc(tsc),
    .done(done),
    .sample_request(sample_request),
    .sample_address(sample_address),
    .sample_read_data(sample_read_data),
    .matrix_request(matrix_request),
    .matrix_address(matrix_address),
    .matrix_write_data(matrix_write_data),
    .decision_write(decision_write),
    .decision_index(decision_index),
    .decision_bit(decision_bit)
  );

  // sample memory with two-cycle read latency
  logic [31:0] sample_memory [512];
  logic [31:0] sample_macro_out;

  always @(posedge clk) begin
    if (sample_request) begin
      sample_macro_out <= sample_memory[sample_address];
    end
    sample_read_data <= sample_macro_out;
  end

  // matrix memory, written only by the engine
  logic [47:0] matrix_memory [256];
  int          matrix_writes [256];

  always @(posedge clk) begin
    if (matrix_request) begin
      matrix_memory[matrix_address] <= matrix_write_data;
      matrix_writes[matrix_address] <= matrix_writes[matrix_address] + 1;
    end
  end

  // test vectors
  logic [23:0] burst_words [BURST * MAX_BURSTS];
  logic [3:0]  burst_slots [MAX_BURSTS];
  logic [7:0]  slot_config [8];
  logic [39:0] expected [ELEMENTS];
  logic [3:0]  decisions [BURST];

  string case_dir;
  string vector_dir;
  int    bursts;
  int    errors = 0;
  int    checked = 0;

  // watch the request rules
  int  busy_run = 0;
  int  longest_busy_run = 0;
  int  low_address = 0;
  int  high_address = 0;
  int  address_errors = 0;
  logic running = 1'b0;

  always @(posedge clk) begin
    if (sample_request) begin
      busy_run <= busy_run + 1;
      if (busy_run + 1 > longest_busy_run) begin
        longest_busy_run <= busy_run + 1;
      end
      if (sample_address < low_address || sample_address > high_address) begin
        address_errors <= address_errors + 1;
        $display("ERROR: sample read at %0d outside %0d..%0d", sample_address, low_address, high_address);
      end
    end else begin
      busy_run <= 0;
    end
    if (!running && (sample_request || matrix_request)) begin
      address_errors <= address_errors + 1;
      $display("ERROR: request while idle");
    end
  end

  // Write the previous pass's decisions the way the trellis does.
  task automatic write_decisions(input bit use_random);
    for (int n = 3; n <= 144; n++) begin
      if (n >= 61 && n <= 86) begin
        continue;
      end
      @(negedge clk);
      decision_write <= 1'b1;
      decision_index <= 8'(n);
      decision_bit <= use_random ? 1'($urandom) : decisions[n][0];
    end
    @(negedge clk);
    decision_write <= 1'b0;
  endtask

  task automatic run_pass(input int burst, input int pass_number, input bit burst_bank, output int cycles);
    string file_name;
    int    count;

    file_name = $sformatf("%s/burst%0d/R_pass%0d.hex", vector_dir, burst, pass_number);
    $readmemh(file_name, expected);
    for (int e = 0; e < 256; e++) begin
      matrix_writes[e] = 0;
    end

    // Start the pass, driving inputs on the falling edge.
    @(negedge clk);
    start <= 1'b1;
    pass <= 2'(pass_number);
    bank <= burst_bank;
    tsc <= slot_config[burst_slots[burst]][2:0];
    running <= 1'b1;
    low_address = (burst_bank ? 160 : 0) + ((pass_number == 1) ? 62 : 1);
    high_address = (burst_bank ? 160 : 0) + ((pass_number == 1) ? 86 : 147);
    @(negedge clk);
    start <= 1'b0;
    pass <= 2'($urandom);
    bank <= 1'($urandom);
    tsc <= 3'($urandom);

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
    @(negedge clk);
    running <= 1'b0;
    if (done) begin
      errors++;
      $display("ERROR: done longer than one cycle");
    end

    // Compare every element.
    for (int e = 0; e < 256; e++) begin
      if (e < ELEMENTS) begin
        checked++;
        if (matrix_writes[e] != 1 || matrix_memory[e] != {{8{expected[e][39]}}, expected[e]}) begin
          errors++;
          $display("ERROR: burst %0d pass %0d element %0d: got %h (%0d writes), expected %h",
                   burst, pass_number, e, matrix_memory[e], matrix_writes[e], expected[e]);
        end
      end else if (matrix_writes[e] != 0) begin
        errors++;
        $display("ERROR: burst %0d pass %0d wrote address %0d", burst, pass_number, e);
      end
    end
  endtask

  initial begin
    int cycles [4];
    string file_name;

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
    $readmemh({case_dir, "/config0.hex"}, slot_config);
    $display("corr_tb: LANES %0d, %0d bursts", LANES, bursts);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int burst = 0; burst < bursts; burst++) begin
      bit burst_bank;

      // Load the burst into one bank and noise into the other.
      burst_bank = 1'(burst);
      for (int a = 0; a < 512; a++) begin
        sample_memory[a] = $urandom;
      end
      for (int n = 0; n < BURST; n++) begin
        sample_memory[(burst_bank ? 160 : 0) + n] = {8'd0, burst_words[burst * BURST + n]};
      end

      // Stale decisions must not reach pass 1.
      write_decisions(1'b1);
      run_pass(burst, 1, burst_bank, cycles[1]);

      for (int pass_number = 2; pass_number <= 3; pass_number++) begin
        file_name = $sformatf("%s/burst%0d/dec_pass%0d.hex", vector_dir, burst, pass_number - 1);
        $readmemh(file_name, decisions);
        write_decisions(1'b0);
        run_pass(burst, pass_number, burst_bank, cycles[pass_number]);
      end

      $display("burst %0d bank %0d tsc %0d: cycles %0d %0d %0d, %0d errors so far",
               burst, burst_bank, slot_config[burst_slots[burst]][2:0],
               cycles[1], cycles[2], cycles[3], errors);
    end

    $display("longest run of sample requests %0d cycles", longest_busy_run);
    if (longest_busy_run >= 160) begin
      errors++;
      $display("ERROR: sample memory not left free for 160 cycles");
    end
    errors += address_errors;
    if (errors == 0) begin
      $display("PASS corr_tb LANES %0d: %0d elements checked", LANES, checked);
    end else begin
      $display("FAIL corr_tb LANES %0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
