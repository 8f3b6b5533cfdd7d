// LLR output stage testbench

`timescale 1ns / 1ps

module llr_out_tb;

  localparam int LATENCY = 20480;
  localparam int WORDS = 29;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        burst_last = 1'b0;
  logic [2:0]  burst_slot = 3'd0;
  logic        burst_buffer = 1'b0;
  logic        burst_done = 1'b0;
  logic [1:0]  output_pending;
  logic        write_request = 1'b0;
  logic [7:0]  write_address = 8'd0;
  logic [31:0] write_data = 32'd0;
  logic        write_grant;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic        llr_valid;
  logic        llr_first;
  logic [2:0]  llr_slot;
  logic [23:0] llr_data;
  logic        late;
  logic        clear_late = 1'b0;
  logic [5:0]  bursts_sent;

  always #4.2735 clk = ~clk;

  saic_llr_out dut (.*);

  // memory with the wrapper's two-cycle read
  logic [31:0] memory [256];
  logic [31:0] macro_out;

  always @(posedge clk) begin
    ram_read_data <= macro_out;
    if (ram_enable && ram_write) begin
      memory[ram_address] <= ram_write_data;
    end else if (ram_enable) begin
      macro_out <= memory[ram_address];
    end
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // advance to just after the next edge, where stimulus changes
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // trellis write queue model
  logic [7:0]  pending_address [$];
  logic [31:0] pending_data [$];
  int          writes_done = 0;
  int          grant_low_cycles = 0;
  int          longest_grant_low = 0;
  int          grant_low_run = 0;

  always @(posedge clk) begin
    if (write_request && write_grant) begin
      if (!(ram_enable && ram_write && ram_address == write_address && ram_write_data == write_data)) begin
        fail("granted write not on the memory port");
      end
      writes_done++;
      void'(pending_address.pop_front());
      void'(pending_data.pop_front());
    end
    if (write_request && !write_grant) begin
      grant_low_run++;
      grant_low_cycles++;
      if (grant_low_run > longest_grant_low) begin
        longest_grant_low = grant_low_run;
      end
    end else begin
      grant_low_run = 0;
    end
  end

  always @(posedge clk) begin
    #0.1;
    if (pending_address.size() > 0) begin
      write_request <= 1'b1;
      write_address <= pending_address[0];
      write_data <= pending_data[0];
    end else begin
      write_request <= 1'b0;
    end
  end

  task automatic queue_write(input logic [7:0] address, input logic [31:0] data);
    pending_address.push_back(address);
    pending_data.push_back(data);
  endtask

  task automatic wait_writes_idle();
    while (pending_address.size() > 0 || write_request) begin
      step();
    end
  endtask

  // expected bursts
  int          burst_edge [$];
  logic [2:0]  burst_slot_list [$];
  logic [23:0] burst_words [$][WORDS];
  int          bursts_expected_sent = 0;

  logic [23:0] words [WORDS];

  task automatic make_words(input int seed);
    for (int w = 0; w < WORDS; w++) begin
      words[w] = 24'($urandom(seed + w));
    end
  endtask

  task automatic write_burst_words(input logic buffer);
    for (int w = 0; w < WORDS; w++) begin
      queue_write({2'b00, buffer, 5'(w)}, {8'd0, words[w]});
    end
  endtask

  // pulse burst_last after the next edge, which is the acceptance edge
  task automatic push_burst(input logic [2:0] slot, input logic buffer);
    step();
    burst_last = 1'b1;
    burst_slot = slot;
    burst_buffer = buffer;
    burst_edge.push_back(cycle - 1);
    burst_slot_list.push_back(slot);
    burst_words.push_back(words);
    step();
    burst_last = 1'b0;
    burst_slot = 3'd0;
    burst_buffer = 1'b0;
  endtask

  task automatic pulse_done();
    step();
    burst_done = 1'b1;
    step();
    burst_done = 1'b0;
  endtask

  // port monitor
  int beats_seen = 0;

  always @(posedge clk) begin
    logic        want_valid;
    logic        want_first;
    logic [2:0]  want_slot;
    logic [23:0] want_data;
    int          want_pending;
    int          want_sent;
    want_valid = 1'b0;
    want_first = 1'b0;
    want_slot = 3'd0;
    want_data = 24'd0;
    want_pending = 0;
    want_sent = 0;
    if (rst_n) begin
      for (int k = 0; k < burst_edge.size(); k++) begin
        int offset;
        offset = cycle - burst_edge[k];
        if (offset >= LATENCY && offset < LATENCY + WORDS) begin
          want_valid = 1'b1;
          want_first = (offset == LATENCY);
          want_slot = burst_slot_list[k];
          want_data = burst_words[k][offset - LATENCY];
        end
        if (offset >= 2 && offset < LATENCY) begin
          want_pending++;
        end
        if (offset >= LATENCY + WORDS - 1) begin
          want_sent++;
        end
      end
      if (llr_valid !== want_valid || llr_first !== want_first || llr_slot !== want_slot || llr_data !== want_data) begin
        fail($sformatf("beat %b %b %0d %h, expected %b %b %0d %h", llr_valid, llr_first, llr_slot, llr_data,
                       want_valid, want_first, want_slot, want_data));
      end
      if (output_pending !== 2'(want_pending)) begin
        fail($sformatf("output_pending %0d, expected %0d", output_pending, want_pending));
      end
      if (bursts_sent !== 6'(want_sent)) begin
        fail($sformatf("bursts_sent %0d, expected %0d", bursts_sent, want_sent));
      end
      if (llr_valid) begin
        beats_seen++;
      end
    end
  end

  // late only where the test makes a burst late
  logic late_allowed = 1'b0;

  // edges of late events and of clears, counted as cycle counts them before the edge
  int late_event_edge = -1;
  int late_clear_edge = -1;

  always @(posedge clk) begin
    if (rst_n && dut.due && !dut.head_complete && !dut.mark_head) begin
      late_event_edge = cycle;
    end
    if (rst_n && clear_late) begin
      late_clear_edge = cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && late && !late_allowed) begin
      fail("late set");
    end
  end

  // reads own the port for exactly the 29 read cycles
  int read_cycles = 0;

  always @(posedge clk) begin
    if (ram_enable && !ram_write) begin
      read_cycles++;
      if (write_grant) begin
        fail("grant high during a read");
      end
    end
    if (ram_enable && ram_write && !write_grant) begin
      fail("write without grant");
    end
  end

  initial begin
    logic [23:0] stream_words [WORDS];
    int start_a;
    int offset;
    int same_cycle;

    // reset
    repeat (3) step();
    rst_n = 1'b1;
    repeat (5) step();
    if (llr_valid || output_pending != 0 || late || bursts_sent != 0) begin
      fail("outputs not idle after reset");
    end

    // burst A, written well before it is due
    $display("burst A: single burst, writes one word in four cycles");
    make_words(100);
    push_burst(3'd3, 1'b0);
    start_a = burst_edge[0];
    repeat (2000) step();
    for (int w = 0; w < WORDS; w++) begin
      queue_write({2'b00, 1'b0, 5'(w)}, {8'd0, words[w]});
      wait_writes_idle();
      repeat (3) step();
    end
    pulse_done();

    // burst B queued behind A, its writes a stream across A's reads
    $display("burst B: second queued burst, write stream across the reads of A");
    make_words(200);
    stream_words = words;
    repeat (3000) step();
    push_burst(3'd5, 1'b1);
    repeat (4) step();
    if (output_pending != 2'd2) begin
      fail("two bursts not counted as pending");
    end
    write_burst_words(1'b1);
    wait_writes_idle();

    // mark B complete in the cycle that A leaves the queue
    fork
      begin
        while (cycle < start_a + LATENCY - 2) begin
          step();
        end
        pulse_done();
      end
    join_none
    while (cycle < start_a + LATENCY - 60) begin
      step();
    end
    for (int round = 0; round < 8; round++) begin
      for (int w = 0; w < WORDS; w++) begin
        logic [23:0] value;
        value = (round == 7) ? stream_words[w] : 24'($urandom());
        queue_write({2'b00, 1'b1, 5'(w)}, {8'd0, value});
      end
    end
    wait_writes_idle();
    $display("  grant low in %0d cycles with a write waiting, longest run %0d", grant_low_cycles, longest_grant_low);
    if (longest_grant_low != WORDS) begin
      fail($sformatf("longest grant-low run %0d, expected %0d", longest_grant_low, WORDS));
    end

    // burst C pushed in the cycle that B's first beat leaves, and late
    $display("burst C: pushed as B leaves the queue, done after it is due");
    make_words(300);
    write_burst_words(1'b0);
    wait_writes_idle();
    while (cycle < burst_edge[1] + LATENCY - 2) begin
      step();
    end
    push_burst(3'd1, 1'b0);
    late_allowed = 1'b1;
    if (burst_edge[2] != burst_edge[1] + LATENCY - 2) begin
      fail($sformatf("burst C pushed at offset %0d", burst_edge[2] - burst_edge[1]));
    end
    while (cycle < burst_edge[2] + LATENCY + 10) begin
      step();
    end
    if (!late) begin
      fail("late not set");
    end

    // clear_late for one cycle clears late, which then stays clear
    $display("late cleared by clear_late");
    clear_late = 1'b1;
    step();
    clear_late = 1'b0;
    if (late) begin
      fail("late not cleared by clear_late");
    end
    repeat (40) step();
    if (late) begin
      fail("late set again without a late burst");
    end
    pulse_done();

    // a late head one cycle before, in and one cycle after the cycle of clear_late
    $display("late event against clear_late");
    offset = late_event_edge - burst_edge[2];
    $display("  late event %0d cycles after burst C was pushed", offset);
    same_cycle = 0;
    for (int d = -1; d <= 1; d++) begin
      int index;
      logic expected;
      while (cycle < burst_edge[burst_edge.size() - 1] + LATENCY + WORDS + 10) begin
        step();
      end
      make_words(600 + 100 * d);
      write_burst_words(1'b1);
      wait_writes_idle();
      push_burst(3'd2, 1'b1);
      index = burst_edge.size() - 1;
      late_event_edge = -1;
      late_clear_edge = -1;
      while (cycle < burst_edge[index] + offset + d) begin
        step();
      end
      clear_late = 1'b1;
      step();
      clear_late = 1'b0;
      repeat (3) step();
      expected = late_event_edge >= late_clear_edge;
      same_cycle += (late_event_edge == late_clear_edge && late_event_edge >= 0) ? 1 : 0;
      $display("  late event at edge %0d, clear at edge %0d: late %b, expected %b", late_event_edge,
               late_clear_edge, late, expected);
      if (late_event_edge < 0 || late_clear_edge < 0) begin
        fail("late event or clear not seen");
      end
      if (late !== expected) begin
        fail($sformatf("late %b after an event at edge %0d and a clear at edge %0d", late,
                       late_event_edge, late_clear_edge));
      end
      pulse_done();
      clear_late = 1'b1;
      step();
      clear_late = 1'b0;
      step();
      if (late) begin
        fail("late not cleared by clear_late after the race");
      end
    end
    if (same_cycle != 1) begin
      fail($sformatf("%0d late events in the cycle of their clear, expected 1", same_cycle));
    end
    while (cycle < burst_edge[burst_edge.size() - 1] + LATENCY + WORDS + 10) begin
      step();
    end

    // burst D, reset in the middle of its beats
    $display("burst D: reset of the domain during the beats");
    make_words(400);
    write_burst_words(1'b1);
    wait_writes_idle();
    push_burst(3'd6, 1'b1);
    pulse_done();
    while (cycle < burst_edge[burst_edge.size() - 1] + LATENCY + 10) begin
      step();
    end
    #1;
    rst_n = 1'b0;
    #0.5;
    if (llr_valid || late || output_pending != 0 || bursts_sent != 0) begin
      fail("reset did not clear the outputs at once");
    end
    burst_edge.delete();
    burst_slot_list.delete();
    burst_words.delete();
    repeat (3) step();
    rst_n = 1'b1;

    late_allowed = 1'b0;

    // burst E, pushed in the first cycle after the reset
    $display("burst E: pushed in the first cycle after reset");
    make_words(500);
    write_burst_words(1'b0);
    burst_last = 1'b1;
    burst_slot = 3'd7;
    burst_buffer = 1'b0;
    burst_edge.push_back(cycle - 1);
    burst_slot_list.push_back(3'd7);
    burst_words.push_back(words);
    step();
    burst_last = 1'b0;
    wait_writes_idle();
    pulse_done();
    while (cycle < burst_edge[0] + LATENCY + WORDS + 10) begin
      step();
    end
    if (late || bursts_sent != 1) begin
      fail("state after the burst following reset");
    end

    $display("%0d beats seen, %0d reads, %0d writes", beats_seen, read_cycles, writes_done);
    if (errors == 0) begin
      $display("PASS llr_out");
    end else begin
      $display("FAIL llr_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
