// Solver unit testbench

`timescale 1ns / 1ps

module solver_tb;

  localparam int ELEMENTS = 91;
  localparam int TAPS = 13;
  localparam int ORDER = 12;
  localparam int CASE_WORDS = 1 + ELEMENTS + TAPS;
  localparam int MAX_CASES = 256;
  localparam int CYCLE_LIMIT = 2000;
  localparam int RESET_AFTER = 600;
  localparam int LOG_WORDS = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [2:0]  slot = 3'd0;
  logic        done;
  logic        matrix_request;
  logic        matrix_write;
  logic [7:0]  matrix_address;
  logic [47:0] matrix_write_data;
  logic [47:0] matrix_read_data;
  logic        tap_request;
  logic [7:0]  tap_address;
  logic [15:0] tap_write_data;

  always #4 clk = ~clk;

  saic_solver u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .start(start),
    .slot(slot),
    .done(done),
    .matrix_request(matrix_request),
    .matrix_write(matrix_write),
    .matrix_address(matrix_address),
    .matrix_write_data(matrix_write_data),
    .matrix_read_data(matrix_read_data),
    .tap_request(tap_request),
    .tap_address(tap_address),
    .tap_write_data(tap_write_data)
  );

  // matrix memory, two-cycle read latency
  logic [47:0] matrix [256];
  logic [47:0] matrix_macro_out;
  int          illegal_writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      illegal_writes <= 0;
    end
    if (matrix_request && matrix_write) begin
      matrix[matrix_address] <= matrix_write_data;
      if (matrix_address < 8'd128) begin
        illegal_writes <= illegal_writes + 1;
      end
    end else if (matrix_request) begin
      matrix_macro_out <= matrix[matrix_address];
    end
    matrix_read_data <= matrix_macro_out;
  end

  // tap memory, write only here
  logic [15:0] tap [256];
  int          tap_writes [256];

  always_ff @(posedge clk) begin
    if (tap_request) begin
      tap[tap_address] <= tap_write_data;
      tap_writes[tap_address] <= tap_writes[tap_address] + 1;
    end
  end

  // count done pulses and requests while idle
  logic running = 1'b0;
  int   done_pulses;
  int   idle_requests;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pulses <= 0;
      idle_requests <= 0;
    end else if (done) begin
      done_pulses <= done_pulses + 1;
    end
    if (!running && (matrix_request || tap_request)) begin
      idle_requests <= idle_requests + 1;
    end
  end

  // log every tap write and the cycle of every done pulse
  int          cycle_count = 0;
  int          log_count = 0;
  int          done_cycle = 0;
  int          log_cycle [LOG_WORDS];
  logic [7:0]  log_address [LOG_WORDS];

  always_ff @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (tap_request && log_count < LOG_WORDS) begin
      log_cycle[log_count] <= cycle_count;
      log_address[log_count] <= tap_address;
      log_count <= log_count + 1;
    end
    if (done) begin
      done_cycle <= cycle_count;
    end
  end

  // count divider starts, one for each column's finished pivot
  int divide_starts;
  int busy_starts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_starts <= 0;
      busy_starts <= 0;
    end else if (u_dut.divide_start) begin
      divide_starts <= divide_starts + 1;
      if (u_dut.divider_busy) begin
        busy_starts <= busy_starts + 1;
      end
    end
  end

  logic [47:0] cases [MAX_CASES * CASE_WORDS + 1];
  logic [15:0] tap_before [256];

  initial begin
    string path;
    string dump_path;
    int    dump_case;
    int    count;
    int    failures;
    int    cycles;
    int    most_cycles;
    int    least_cycles;
    int    total_cycles;
    int    base;
    int    case_slot;
    int    case_shift;
    int    case_tap;
    int    tap_cases [5];
    int    log_before;
    int    shift_cases [9];
    int    pulses_before;
    int    starts_before;
    int    busy_before;
    int    mismatches;
    logic [15:0] expected;
    logic [15:0] observed;

    if (!$value$plusargs("dump_case=%d", dump_case)) begin
      dump_case = -1;
    end
    if (!$value$plusargs("dump=%s", dump_path)) begin
      dump_path = "solver_workspace.hex";
    end
    if (!$value$plusargs("cases=%s", path)) begin
      path = "solver_cases.hex";
    end
    $readmemh(path, cases);
    count = int'(cases[0]);
    $display("solver_tb: %0d cases from %s", count, path);

    failures = 0;
    foreach (shift_cases[g]) begin
      shift_cases[g] = 0;
    end
    foreach (tap_cases[m]) begin
      tap_cases[m] = 0;
    end
    most_cycles = 0;
    least_cycles = CYCLE_LIMIT;
    total_cycles = 0;
    for (int a = 0; a < 256; a++) begin
      tap[a] = 16'(a * 977 + 5);
      tap_writes[a] = 0;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int c = 0; c < count; c++) begin
      base = 1 + c * CASE_WORDS;
      case_slot = int'(cases[base][2:0]);
      case_shift = int'(cases[base][11:8]);
      case_tap = int'(cases[base][14:12]);

      // abandon a run by reset before the last case
      if (c == count - 1) begin
        if (illegal_writes != 0 || idle_requests != 0) begin
          failures++;
          $display("solver_tb: %0d writes below the workspace, %0d requests while idle", illegal_writes, idle_requests);
        end
        @(posedge clk);
        start <= 1'b1;
        slot <= 3'(case_slot);
        running <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        repeat (RESET_AFTER) @(posedge clk);
        rst_n <= 1'b0;
        running <= 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        $display("solver_tb: reset after %0d cycles of a run", RESET_AFTER);
      end

      // load the elements and scramble the workspace
      for (int a = 0; a < 256; a++) begin
        if (a < ELEMENTS) begin
          matrix[a] = cases[base + 1 + a];
        end else begin
          matrix[a] = 48'({$urandom(), $urandom()});
        end
        tap_before[a] = tap[a];
        tap_writes[a] = 0;
      end
      pulses_before = done_pulses;
      log_before = log_count;
      starts_before = divide_starts;
      busy_before = busy_starts;

      // start, then move the slot input away
      @(posedge clk);
      start <= 1'b1;
      slot <= 3'(case_slot);
      running <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      slot <= 3'(case_slot + 3);
      cycles = 1;
      while (!done && cycles <= CYCLE_LIMIT + 100) begin
        @(posedge clk);
        cycles++;
      end
      running <= 1'b0;
      repeat (4) @(posedge clk);
      if (c == dump_case) begin
        $writememh(dump_path, matrix);
      end

      // compare every tap and the untouched words
      mismatches = 0;
      for (int a = 0; a < 256; a++) begin
        observed = tap[a];
        if ((a >> 4) == case_slot && (a & 15) < TAPS) begin
          expected = cases[base + 1 + ELEMENTS + (a & 15)][15:0];
          if (observed !== expected || tap_writes[a] != 1) begin
            mismatches++;
            $display("solver_tb: case %0d tap %0d is %h, model %h, %0d writes", c, a & 15, observed, expected, tap_writes[a]);
          end
        end else if (observed !== tap_before[a] || tap_writes[a] != 0) begin
          mismatches++;
          $display("solver_tb: case %0d wrote tap address %0d", c, a);
        end
      end

      // check the tap order, offsets 0 to 12 in consecutive cycles, all before done
      if (log_count - log_before != TAPS) begin
        mismatches++;
        $display("solver_tb: case %0d wrote %0d taps", c, log_count - log_before);
      end else begin
        for (int k = 0; k < TAPS; k++) begin
          if (log_address[log_before + k] != 8'(case_slot * 16 + k) || log_cycle[log_before + k] != log_cycle[log_before] + k) begin
            mismatches++;
            $display("solver_tb: case %0d write %0d went to address %0d in cycle %0d", c, k,
                     log_address[log_before + k], log_cycle[log_before + k] - log_cycle[log_before]);
          end
        end
        if (log_cycle[log_before + TAPS - 1] >= done_cycle) begin
          mismatches++;
          $display("solver_tb: case %0d wrote its last tap %0d cycles after done", c, log_cycle[log_before + TAPS - 1] - done_cycle);
        end
      end

      // check the tap shift g
      if (int'(u_dut.u_datapath.tap_shift) != case_shift) begin
        mismatches++;
        $display("solver_tb: case %0d tap shift is %0d, model %0d", c, u_dut.u_datapath.tap_shift, case_shift);
      end else begin
        shift_cases[case_shift]++;
      end

      // check the constrained tap
      if (int'(u_dut.u_datapath.fixed_tap) != case_tap) begin
        mismatches++;
        $display("solver_tb: case %0d constrains tap %0d, model %0d", c, u_dut.u_datapath.fixed_tap, case_tap);
      end else begin
        tap_cases[case_tap]++;
      end
      if (done_pulses != pulses_before + 1) begin
        mismatches++;
        $display("solver_tb: case %0d gave %0d done pulses", c, done_pulses - pulses_before);
      end
      if (divide_starts - starts_before != ORDER || busy_starts != busy_before) begin
        mismatches++;
        $display("solver_tb: case %0d started the divider %0d times, %0d of them while it was busy, expected %0d and 0",
                 c, divide_starts - starts_before, busy_starts - busy_before, ORDER);
      end
      if (cycles > CYCLE_LIMIT) begin
        mismatches++;
        $display("solver_tb: case %0d took %0d cycles", c, cycles);
      end
      if (mismatches != 0) begin
        failures++;
      end
      most_cycles = (cycles > most_cycles) ? cycles : most_cycles;
      least_cycles = (cycles < least_cycles) ? cycles : least_cycles;
      total_cycles += cycles;
      if (c % 16 == 15 || c == count - 1) begin
        $display("solver_tb: %0d of %0d cases run, %0d failed", c + 1, count, failures);
      end
    end

    if (illegal_writes != 0) begin
      failures++;
      $display("solver_tb: %0d writes below the workspace", illegal_writes);
    end
    if (idle_requests != 0) begin
      failures++;
      $display("solver_tb: %0d requests while idle", idle_requests);
    end
    $display("solver_tb: cases by tap shift g 0 to 8: %0d %0d %0d %0d %0d %0d %0d %0d %0d", shift_cases[0], shift_cases[1],
             shift_cases[2], shift_cases[3], shift_cases[4], shift_cases[5], shift_cases[6], shift_cases[7], shift_cases[8]);
    $display("solver_tb: cases by constrained tap 0 to 4: %0d %0d %0d %0d %0d", tap_cases[0], tap_cases[1], tap_cases[2],
             tap_cases[3], tap_cases[4]);
    $display("solver_tb: cycles from start to done: min %0d, max %0d, mean %0d", least_cycles, most_cycles, total_cycles / count);
    if (failures == 0) begin
      $display("solver_tb: PASS");
    end else begin
      $display("solver_tb: FAIL, %0d failures", failures);
    end
    $finish;
  end

endmodule
