// Trellis unit testbench

`timescale 1ns / 1ps

module trellis_tb;

  localparam int BURST = 148;
  localparam int WORDS = 29;
  localparam int PASS_LIMIT = 2000;

  logic         clk;
  logic         rst_n;
  logic         test_enable;
  logic         start;
  logic [1:0]   pass;
  logic [2:0]   slot;
  logic [2:0]   tsc;
  logic [1:0]   llr_shift;
  logic         llr_buffer;
  logic         done;
  logic         tap_request;
  logic [7:0]   tap_address;
  logic [15:0]  tap_read_data;
  logic         sample_request;
  logic [8:0]   sample_address;
  logic [31:0]  sample_read_data;
  logic         metric_enable;
  logic         metric_write;
  logic [7:0]   metric_address;
  logic [255:0] metric_write_data;
  logic [255:0] metric_read_data;
  logic         decision_write;
  logic [7:0]   decision_index;
  logic         decision_bit;
  logic         llr_write_request;
  logic [7:0]   llr_write_address;
  logic [31:0]  llr_write_data;
  logic         llr_write_grant;

  saic_trellis dut (.*);

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // memories with the wrapper's two-cycle read latency
  logic [15:0]  tap_memory [256];
  logic [31:0]  sample_memory [512];
  logic [255:0] metric_memory [256];
  logic [31:0]  llr_memory [256];
  logic [15:0]  tap_macro;
  logic [31:0]  sample_macro;
  logic [255:0] metric_macro;

  always @(posedge clk) begin
    if (tap_request) begin
      tap_macro <= tap_memory[tap_address];
    end
    tap_read_data <= tap_macro;
  end

  always @(posedge clk) begin
    if (sample_request) begin
      sample_macro <= sample_memory[sample_address];
    end
    sample_read_data <= sample_macro;
  end

  always @(posedge clk) begin
    if (metric_enable && metric_write) begin
      metric_memory[metric_address] <= metric_write_data;
    end else if (metric_enable) begin
      metric_macro <= metric_memory[metric_address];
    end
    metric_read_data <= metric_macro;
  end

  // deny the LLR port for stretches of 1 to 31 cycles, then grant for 16 to 47
  int grant_left;
  int deny_left;
  int llr_writes;
  int errors;

  always @(posedge clk) begin
    if (deny_left > 0) begin
      deny_left <= deny_left - 1;
      if (deny_left == 1) begin
        grant_left <= 16 + $urandom_range(31);
      end
    end else if (grant_left > 0) begin
      grant_left <= grant_left - 1;
    end else begin
      deny_left <= 1 + $urandom_range(30);
    end
  end

  assign llr_write_grant = deny_left == 0;

  always @(posedge clk) begin
    if (llr_write_request && llr_write_grant) begin
      llr_memory[llr_write_address] <= llr_write_data;
      llr_writes = llr_writes + 1;
    end
  end

  // hard decisions and request rules
  logic [BURST-1:0] decision_seen;
  logic [BURST-1:0] decision_value;
  int               busy_run;
  int               done_count;

  function automatic bit data_symbol(int n);
    return (n >= 3 && n <= 60) || (n >= 87 && n <= 144);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (decision_write) begin
        if (!data_symbol(int'(decision_index)) || decision_seen[decision_index]) begin
          $display("ERROR: decision for symbol %0d", decision_index);
          errors = errors + 1;
        end
        decision_seen[decision_index] = 1'b1;
        decision_value[decision_index] = decision_bit;
      end
      busy_run <= sample_request ? busy_run + 1 : 0;
      if (busy_run >= 159) begin
        $display("ERROR: sample memory busy for 160 cycles");
        errors = errors + 1;
      end
      if (sample_request && (sample_address < 9'd323 || sample_address > 9'd467)) begin
        $display("ERROR: sample read at %0d", sample_address);
        errors = errors + 1;
      end
      if (tap_request && (tap_address[7:4] != {1'b0, slot_under_test} || tap_address[3:0] < 4'd8
                          || tap_address[3:0] > 4'd12)) begin
        $display("ERROR: tap read at %0d", tap_address);
        errors = errors + 1;
      end
      if (metric_enable && metric_write && (metric_address < 8'd2 || metric_address > 8'd147)) begin
        $display("ERROR: metric write at %0d", metric_address);
        errors = errors + 1;
      end
      if (llr_write_request && llr_write_address[7:5] != {2'b00, buffer_under_test}) begin
        $display("ERROR: LLR write at %0d", llr_write_address);
        errors = errors + 1;
      end
      if (done) begin
        done_count = done_count + 1;
      end
    end
  end

  // expected values of one case
  logic [15:0]  params [4];
  logic [15:0]  taps [3][13];
  logic [15:0]  whitened [3][BURST];
  logic [255:0] alpha [3][BURST];
  logic [3:0]   expected_decision [3][BURST];
  logic [23:0]  expected_words [WORDS];
  logic [2:0]   slot_under_test;
  logic         buffer_under_test;

  task automatic load_case(input string directory);
    logic [15:0]  tap_file [13];
    logic [15:0]  y_file [BURST];
    logic [255:0] alpha_file [BURST];
    logic [3:0]   decision_file [BURST];
    $readmemh({directory, "/params.hex"}, params);
    for (int p = 0; p < 3; p++) begin
      $readmemh($sformatf("%s/taps_pass%0d.hex", directory, p + 1), tap_file);
      $readmemh($sformatf("%s/y_pass%0d.hex", directory, p + 1), y_file);
      $readmemh($sformatf("%s/alpha_pass%0d.hex", directory, p + 1), alpha_file, 2, BURST - 1);
      $readmemh($sformatf("%s/dec_pass%0d.hex", directory, p + 1), decision_file, 3, BURST - 1);
      taps[p] = tap_file;
      whitened[p] = y_file;
      alpha[p] = alpha_file;
      expected_decision[p] = decision_file;
    end
    $readmemh({directory, "/llr_words.hex"}, expected_words);
  endtask

  // run one pass and compare every write
  task automatic run_pass(input int number, output int cycles);
    int p;
    int mismatches;
    int stale_words;
    p = number - 1;

    // fill the memories around the case with noise
    for (int a = 0; a < 256; a++) begin
      tap_memory[a] = 16'($urandom);
      metric_memory[a] = {8{$urandom}};
    end
    for (int a = 0; a < 512; a++) begin
      sample_memory[a] = $urandom;
    end
    for (int k = 0; k < 13; k++) begin
      tap_memory[16 * slot_under_test + k] = taps[p][k];
    end
    for (int n = 0; n < BURST; n++) begin
      sample_memory[320 + n] = {16'h0000, whitened[p][n]};
    end
    for (int w = 0; w < WORDS; w++) begin
      llr_memory[32 * buffer_under_test + w] = 32'hdead_0000 | w;
    end
    decision_seen = '0;
    llr_writes = 0;
    done_count = 0;

    // start, then scramble the control inputs
    @(negedge clk);
    start = 1'b1;
    pass = 2'(number);
    slot = slot_under_test;
    tsc = 3'(params[1]);
    llr_shift = 2'(params[2]);
    llr_buffer = buffer_under_test;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < PASS_LIMIT) begin
      pass = 2'($urandom);
      slot = 3'($urandom);
      tsc = 3'($urandom);
      llr_shift = 2'($urandom);
      llr_buffer = 1'($urandom);
      @(negedge clk);
      cycles++;
    end
    repeat (4) @(negedge clk);
    if (cycles >= PASS_LIMIT || done_count != 1) begin
      $display("ERROR: pass %0d done count %0d after %0d cycles", number, done_count, cycles);
      errors++;
    end

    // forward metrics
    mismatches = 0;
    for (int n = 2; n < BURST; n++) begin
      if (metric_memory[n] !== alpha[p][n]) begin
        if (mismatches < 3) begin
          $display("ERROR: pass %0d alpha %0d is %h, expected %h", number, n, metric_memory[n], alpha[p][n]);
        end
        mismatches++;
      end
    end

    // hard decisions
    for (int n = 0; n < BURST; n++) begin
      if (data_symbol(n) && (!decision_seen[n] || decision_value[n] !== expected_decision[p][n][0])) begin
        if (mismatches < 6) begin
          $display("ERROR: pass %0d decision %0d seen %0d value %0d, expected %0d", number, n,
                   decision_seen[n], decision_value[n], expected_decision[p][n][0]);
        end
        mismatches++;
      end
    end

    // LLR words, pass 3 only
    stale_words = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (number == 3 && llr_memory[32 * buffer_under_test + w] !== {8'h00, expected_words[w]}) begin
        if (mismatches < 9) begin
          $display("ERROR: word %0d is %h, expected %h", w, llr_memory[32 * buffer_under_test + w],
                   expected_words[w]);
        end
        mismatches++;
      end
      if (number != 3 && llr_memory[32 * buffer_under_test + w] !== (32'hdead_0000 | w)) begin
        stale_words++;
      end
    end
    if (stale_words != 0 || (number == 3 ? WORDS : 0) != llr_writes) begin
      $display("ERROR: pass %0d wrote %0d LLR words", number, llr_writes);
      mismatches++;
    end
    errors += mismatches;
    $display("pass %0d: %0d cycles start to done, %0d mismatches", number, cycles, mismatches);
  endtask

  int case_count;
  int passed;
  int failed;
  int cycles;
  string root;
  logic [15:0] count_file [1];

  initial begin
    rst_n = 1'b0;
    test_enable = 1'b0;
    start = 1'b0;
    pass = 2'd0;
    slot = 3'd0;
    tsc = 3'd0;
    llr_shift = 2'd0;
    llr_buffer = 1'b0;
    errors = 0;
    passed = 0;
    failed = 0;
    grant_left = 0;
    deny_left = 0;
    busy_run = 0;
    if (!$value$plusargs("vectors=%s", root)) begin
      root = "vectors";
    end
    $readmemh({root, "/count.hex"}, count_file);
    case_count = int'(count_file[0]);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int c = 0; c < case_count; c++) begin
      int errors_before;
      string directory;
      directory = $sformatf("%s/case%0d", root, c);
      load_case(directory);
      slot_under_test = 3'(params[0]);
      buffer_under_test = 1'(params[3]);
      $display("case%0d: slot %0d tsc %0d llr_shift %0d buffer %0d", c, params[0], params[1],
               params[2], params[3]);
      for (int number = 1; number <= 3; number++) begin
        errors_before = errors;
        run_pass(number, cycles);
        if (errors == errors_before) begin
          passed++;
        end else begin
          failed++;
        end
        repeat ($urandom_range(5)) @(negedge clk);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
