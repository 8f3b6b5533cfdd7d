// Sample intake testbench

`timescale 1ns / 1ps

module intake_tb;

  localparam int PROCESS_CYCLES = 1500;
  localparam int OUTPUT_CYCLES = 6000;
  localparam int DENY_START = 100;
  localparam int DENY_CYCLES = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [2:0]  smp_slot = 3'd0;
  logic [11:0] smp_i = 12'd0;
  logic [11:0] smp_q = 12'd0;
  logic        smp_ready;
  logic [39:0] config_slots = 40'd0;
  logic        config_ready = 1'b0;
  logic        engine_idle = 1'b1;
  logic [1:0]  output_pending = 2'd0;
  logic        write_request;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        write_grant = 1'b1;
  logic        burst_last;
  logic        burst_bank;
  logic [2:0]  burst_slot;
  logic [2:0]  burst_tsc;
  logic [1:0]  burst_llr_shift;
  logic        cut_seen;
  logic        clear_cut = 1'b0;

  always #4.2735 clk = ~clk;

  saic_intake dut (.*);

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  // sample source
  typedef struct packed {
    logic        first;
    logic [2:0]  slot;
    logic [11:0] i;
    logic [11:0] q;
  } sample_t;

  sample_t source [$];
  int      sample_counter = 1;
  bit      never_idle = 1'b1;

  task automatic add_samples(input int count, input bit first, input logic [2:0] slot);
    for (int n = 0; n < count; n++) begin
      sample_t s;
      s.first = first && (n == 0);
      s.slot = first ? slot : 3'($urandom());
      s.i = 12'(sample_counter);
      s.q = 12'(sample_counter >> 12) ^ 12'h5a5;
      sample_counter++;
      source.push_back(s);
    end
  endtask

  // offer the head sample, or withdraw it at random while it waits
  always @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      void'(source.pop_front());
    end
    #1;
    if (source.size() > 0 && rst_n && (never_idle || ($urandom_range(0, 9) < 7))) begin
      smp_valid = 1'b1;
      smp_first = source[0].first;
      smp_slot = source[0].slot;
      smp_i = source[0].i;
      smp_q = source[0].q;
    end else begin
      smp_valid = 1'b0;
      smp_first = 1'($urandom());
      smp_slot = 3'($urandom());
      smp_i = 12'($urandom());
      smp_q = 12'($urandom());
    end
  end

  // configuration changing in every cycle
  always @(posedge clk) begin
    #1;
    config_slots = 40'({$urandom(), $urandom()});
  end

  // engine and output model
  int busy_cycles = 0;
  int output_timer [$];

  always @(posedge clk) begin
    logic start;
    start = burst_last && rst_n;
    if (start && (!engine_idle || output_pending >= 2)) begin
      fail("burst_last while the engine is busy or two bursts wait for output");
    end
    #1;
    if (start) begin
      engine_idle = 1'b0;
      busy_cycles = 0;
      output_timer.push_back(OUTPUT_CYCLES);
    end else if (!engine_idle) begin
      busy_cycles++;
      if (busy_cycles == PROCESS_CYCLES) begin
        engine_idle = 1'b1;
      end
    end
    for (int k = 0; k < output_timer.size(); k++) begin
      output_timer[k]--;
    end
    if (output_timer.size() > 0 && output_timer[0] == 0) begin
      void'(output_timer.pop_front());
    end
    output_pending = 2'(output_timer.size());
    if (!engine_idle && busy_cycles >= DENY_START && busy_cycles < DENY_START + DENY_CYCLES) begin
      write_grant = 1'b0;
    end else if (!engine_idle) begin
      write_grant = (busy_cycles % 20 == 0);
    end else begin
      write_grant = 1'b1;
    end
    if (!rst_n) begin
      engine_idle = 1'b1;
      output_timer.delete();
      output_pending = 2'd0;
      write_grant = 1'b1;
    end
  end

  // sample memory
  logic [31:0] memory [512];

  always @(posedge clk) begin
    if (write_request && write_grant) begin
      memory[write_address] <= write_data;
    end
  end

  // clear_cut pulses at random, while enabled
  bit clear_running = 1'b0;
  int clear_count = 0;
  int clear_races = 0;
  int cut_edge = -10;

  always @(posedge clk) begin
    #1;
    clear_cut = clear_running && ($urandom_range(0, 3) == 0);
  end

  // reference framing model, updated at every acceptance edge
  logic        model_open = 1'b0;
  int          model_position = 0;
  logic        model_bank = 1'b0;
  logic [2:0]  model_slot = 3'd0;
  logic        model_cut = 1'b0;
  logic [8:0]  expected_address [$];
  logic [31:0] expected_data [$];
  int          last_edge = -10;
  logic        last_bank;
  logic [2:0]  last_slot;
  int          first_edge = -10;
  logic [2:0]  context_tsc;
  logic [1:0]  context_llr_shift;
  int          bursts_completed = 0;
  int          samples_accepted = 0;
  int          samples_written = 0;
  int          max_queue = 0;
  int          source_stalled = 0;
  int          idle_to_last = 0;
  int          idle_rise_edge = 0;
  logic        idle_before = 1'b1;
  logic        last_waiting = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_open = 1'b0;
      model_position = 0;
      model_bank = 1'b0;
      model_cut = 1'b0;
      expected_address.delete();
      expected_data.delete();
    end else begin
      // context taken in the cycle after the first sample's edge
      if (cycle == first_edge + 1) begin
        context_tsc = config_slots[5 * model_slot +: 3];
        context_llr_shift = config_slots[5 * model_slot + 3 +: 2];
      end

      // burst_last only in the cycle after the 148th acceptance edge
      if (burst_last !== (cycle == last_edge + 1)) begin
        fail($sformatf("burst_last %b", burst_last));
      end
      if (cycle == last_edge + 1) begin
        if (burst_bank !== last_bank || burst_slot !== last_slot || burst_tsc !== context_tsc
            || burst_llr_shift !== context_llr_shift) begin
          fail($sformatf("burst context %0d %0d %0d %0d, expected %0d %0d %0d %0d", burst_bank, burst_slot,
                         burst_tsc, burst_llr_shift, last_bank, last_slot, context_tsc, context_llr_shift));
        end
      end

      // cut_seen follows one cycle after the restarting sample
      if (cut_seen !== model_cut && cycle != first_edge + 1) begin
        fail("cut_seen");
      end

      // a cut in the cycle of a clear sets cut_seen
      if (clear_cut) begin
        clear_count++;
        if (cycle == cut_edge) begin
          clear_races++;
        end else begin
          model_cut = 1'b0;
        end
      end

      // acceptance rule for the 148th sample
      if (smp_ready && model_open && model_position == 147 && !(engine_idle && output_pending < 2)) begin
        fail("smp_ready high where the 148th sample could be accepted");
      end
      if (engine_idle && output_pending < 2 && !idle_before) begin
        idle_rise_edge = cycle;
        last_waiting = model_open && model_position == 147 && smp_valid && !smp_first;
      end
      idle_before = engine_idle && output_pending < 2;

      // queue occupancy and back-pressure
      if (int'(dut.count) > max_queue) begin
        max_queue = int'(dut.count);
      end
      if (smp_valid && !smp_ready) begin
        source_stalled++;
      end

      if (smp_valid && smp_ready) begin
        samples_accepted++;
        if (smp_first) begin
          if (model_open) begin
            model_cut = 1'b1;
            cut_edge = cycle + 1;
          end
          model_open = 1'b1;
          model_position = 0;
          model_slot = smp_slot;
          first_edge = cycle;
        end
        if (model_open) begin
          expected_address.push_back(9'(model_position + (model_bank ? 160 : 0)));
          expected_data.push_back({8'd0, smp_q, smp_i});
          model_position++;
          if (model_position == 148) begin
            last_edge = cycle;
            last_bank = model_bank;
            last_slot = model_slot;
            model_open = 1'b0;
            model_bank = !model_bank;
            bursts_completed++;
            if (last_waiting && cycle - idle_rise_edge > idle_to_last) begin
              idle_to_last = cycle - idle_rise_edge;
            end
          end
        end
      end

      // writes in acceptance order
      if (write_request && write_grant) begin
        samples_written++;
        if (expected_address.size() == 0) begin
          fail("unexpected write");
        end else begin
          if (write_address !== expected_address[0] || write_data !== expected_data[0]) begin
            fail($sformatf("write %0d %h, expected %0d %h", write_address, write_data, expected_address[0],
                           expected_data[0]));
          end
          void'(expected_address.pop_front());
          void'(expected_data.pop_front());
        end
      end

    end
  end

  // a full burst with slot, a cut burst, and samples outside any burst
  task automatic add_traffic(input int bursts);
    for (int b = 0; b < bursts; b++) begin
      int kind;
      kind = $urandom_range(0, 9);
      if (kind == 0) begin
        add_samples($urandom_range(1, 147), 1'b1, 3'($urandom()));
      end else if (kind == 1) begin
        add_samples($urandom_range(1, 20), 1'b0, 3'd0);
      end else if (kind == 2) begin
        add_samples(147, 1'b1, 3'($urandom()));
      end
      add_samples(148, 1'b1, 3'($urandom()));
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((source.size() > 0 || expected_address.size() > 0 || !engine_idle || output_pending != 0)
           && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      fail("traffic did not drain");
    end
  endtask

  initial begin
    int accepted_before;

    // reset with the source already offering
    $display("reset: samples offered before the configuration is ready");
    add_samples(30, 1'b0, 3'd0);
    add_samples(148, 1'b1, 3'd2);
    repeat (3) step();
    rst_n = 1'b1;
    repeat (40) step();
    if (smp_ready) begin
      fail("smp_ready before config_ready");
    end
    config_ready = 1'b1;
    wait_drained(20000);
    if (cut_seen) begin
      fail("cut_seen set by samples outside a burst");
    end

    $display("never-idle source: %0d bursts so far", bursts_completed);
    never_idle = 1'b1;
    add_traffic(24);
    wait_drained(200000);
    $display("  %0d bursts, queue peak %0d, source stalled in %0d cycles, last sample %0d cycles after the engine freed",
             bursts_completed, max_queue, source_stalled, idle_to_last);
    if (max_queue != 8) begin
      fail($sformatf("queue peak %0d", max_queue));
    end
    if (idle_to_last > 2) begin
      fail("last sample waited after the engine became idle");
    end

    $display("source with gaps and withdrawn samples");
    never_idle = 1'b0;
    add_traffic(12);
    wait_drained(200000);

    $display("clear_cut pulses against cuts");
    never_idle = 1'b1;
    clear_running = 1'b1;
    for (int n = 0; n < 32; n++) begin
      add_samples($urandom_range(1, 40), 1'b1, 3'($urandom()));
      add_samples(148, 1'b1, 3'($urandom()));
      wait_drained(200000);
    end
    clear_running = 1'b0;
    $display("  %0d clears, %0d in the cycle of a cut", clear_count, clear_races);
    if (clear_races == 0) begin
      fail("no clear in the cycle of a cut");
    end

    // reset in the middle of a burst
    $display("reset in the middle of a burst");
    never_idle = 1'b1;
    add_samples(148, 1'b1, 3'd4);
    add_samples(100, 1'b1, 3'd5);
    while (source.size() > 148 - 70) begin
      step();
    end
    rst_n = 1'b0;
    config_ready = 1'b0;
    #0.5;
    if (smp_ready || write_request || cut_seen || burst_last) begin
      fail("reset did not clear the outputs");
    end
    repeat (3) step();
    rst_n = 1'b1;
    source.delete();
    add_samples(50, 1'b0, 3'd0);
    add_samples(148, 1'b1, 3'd6);
    accepted_before = samples_accepted;
    repeat (20) step();
    if (samples_accepted != accepted_before) begin
      fail("sample accepted before config_ready");
    end
    config_ready = 1'b1;
    wait_drained(200000);
    add_traffic(4);
    wait_drained(200000);

    $display("%0d bursts, %0d samples accepted, %0d written", bursts_completed, samples_accepted, samples_written);
    if (errors == 0) begin
      $display("PASS intake");
    end else begin
      $display("FAIL intake: %0d errors", errors);
    end
    $finish;
  end

endmodule
