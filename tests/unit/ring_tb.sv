// Register ring and crossing testbench

`timescale 1ns / 1ps

module ring_tb;

  localparam logic [39:0] DEFAULT_CONFIG = {8{5'b10000}};

  // first clk_ring edge after the release of rst_eq_n at which a ring reset
  // leaves the update of the reset to the fetch, at the functional clocks
  localparam int FETCH_EDGE = 4;

  // periods, changeable from the command line
  real eq_period = 8.547;
  real ring_period = 38.461;

  logic        clk_eq = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_eq_pin = 1'b0;
  logic        rst_ring_pin = 1'b0;
  logic        eq_rst_n;
  logic        ring_rst_n;
  logic        output_rst_n;
  logic        crossing_rst_n;
  logic        ring_si = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_so;
  logic        frame_strobe = 1'b0;
  logic [39:0] config_slots;
  logic        config_ready;
  logic [7:0]  status = 8'd0;
  logic [1:0]  clear_pulse;

  initial begin
    void'($value$plusargs("eq_period=%f", eq_period));
    void'($value$plusargs("ring_period=%f", ring_period));
  end

  always #(eq_period / 2.0) clk_eq = ~clk_eq;

  initial begin
    #3.1;
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // reset synchronizers as the top level has them
  saic_reset_sync u_eq_reset (.clk(clk_eq), .rst_pin_n(rst_eq_pin), .scan_mode(1'b0), .rst_n(eq_rst_n));
  saic_reset_sync #(.ASSERT_AT_EDGE(1'b1)) u_ring_reset (
    .clk(clk_ring), .rst_pin_n(rst_ring_pin), .scan_mode(1'b0), .rst_n(ring_rst_n));
  saic_reset_sync u_output_reset (.clk(clk_ring), .rst_pin_n(rst_ring_pin), .scan_mode(1'b0), .rst_n(output_rst_n));
  saic_reset_sync #(.ASSERT_AT_EDGE(1'b1), .CATCH_PULSE(1'b1)) u_crossing_reset (
    .clk(clk_ring), .rst_pin_n(rst_eq_pin), .scan_mode(1'b0), .rst_n(crossing_rst_n));

  saic_ring dut (.*);

  // clk_eq resets that reached the ring side of the crossings
  int crossing_resets = 0;

  always @(negedge crossing_rst_n) begin
    crossing_resets++;
  end

  // the clear request that a clk_ring reset meets at the edge at which it acts
  bit         watch_clear = 1'b0;
  logic [1:0] clear_at_reset;

  always @(posedge clk_ring) begin
    if (watch_clear && ring_rst_n && !u_ring_reset.first_stage) begin
      clear_at_reset = dut.clear_pending;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic eq_step();
    @(posedge clk_eq);
    #0.5;
  endtask

  task automatic ring_step();
    @(posedge clk_ring);
    #1;
  endtask

  // every configuration that the ring side has held
  logic [39:0] legal_config [$];

  function automatic bit is_legal(input logic [39:0] value);
    foreach (legal_config[k]) begin
      if (legal_config[k] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // transfer registers must stand still around every capture
  realtime config_change = 0;
  realtime config_capture = -1000;
  realtime status_change = 0;
  realtime status_capture = -1000;
  int      config_captures = 0;
  int      status_captures = 0;

  always @(dut.config_transfer) begin
    config_change = $realtime;
    if (eq_rst_n && dut.config_request_eq && !dut.config_acknowledge) begin
      fail("configuration transfer register changed while a capture was enabled");
    end
    if (config_change - config_capture < eq_period) begin
      fail("configuration transfer register changed just after a capture");
    end
  end

  always @(posedge clk_eq) begin
    if (eq_rst_n && dut.copy_capture) begin
      config_captures++;
      config_capture = $realtime;
      if (config_capture - config_change < eq_period) begin
        fail("configuration transfer register changed just before a capture");
      end
      if (!is_legal(dut.config_transfer)) begin
        fail($sformatf("captured configuration %h was never held", dut.config_transfer));
      end
    end
  end

  always @(dut.status_transfer) begin
    status_change = $realtime;
    if (crossing_rst_n && dut.status_request_ring && !dut.status_acknowledge) begin
      fail("status transfer register changed while a capture was enabled");
    end
    if (status_change - status_capture < eq_period) begin
      fail("status transfer register changed just after a capture");
    end
  end

  always @(posedge clk_ring) begin
    if (crossing_rst_n && dut.status_capture) begin
      status_captures++;
      status_capture = $realtime;
      if (status_capture - status_change < eq_period) begin
        fail("status transfer register changed just before a capture");
      end
    end
  end

  // clear pulses, one entry per configuration capture
  // A capture at one clk_eq edge drives clear_pulse from the next edge, so
  // the value seen at the edge after a capture is that copy's clear.
  logic [1:0] copy_clears [$];
  realtime    clear_times [$];
  bit         capture_previous = 1'b0;
  logic [1:0] pulse_previous = 2'b00;

  always @(posedge clk_eq) begin
    if (!eq_rst_n) begin
      capture_previous = 1'b0;
      pulse_previous = 2'b00;
    end else begin
      if (capture_previous) begin
        copy_clears.push_back(clear_pulse);
        clear_times.push_back($realtime);
      end else if (clear_pulse !== 2'b00) begin
        fail($sformatf("clear_pulse %b without a configuration capture", clear_pulse));
      end
      if ((clear_pulse & pulse_previous) != 2'b00) begin
        fail($sformatf("clear_pulse %b high for more than one clk_eq cycle", clear_pulse));
      end
      pulse_previous = clear_pulse;
      capture_previous = dut.copy_capture;
    end
  end

  // clear_transfer stands still around every capture, as config_transfer does
  always @(dut.clear_transfer) begin
    if (eq_rst_n && dut.config_request_eq && !dut.config_acknowledge) begin
      fail("clear transfer register changed while a capture was enabled");
    end
  end

  function automatic string clears_text();
    string text;
    text = "";
    foreach (copy_clears[k]) begin
      if (k == 16) begin
        return $sformatf("%s and %0d more", text, copy_clears.size() - 16);
      end
      text = {text, $sformatf(" %b", copy_clears[k])};
    end
    return text.len() == 0 ? " none" : text;
  endfunction

  // every copy since the last check carried exactly these clears, in order
  task automatic expect_clears(input logic [1:0] expected [$], input string label);
    bit same;
    same = copy_clears.size() == expected.size();
    foreach (expected[k]) begin
      if (same && copy_clears[k] !== expected[k]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      string wanted;
      wanted = "";
      foreach (expected[k]) begin
        wanted = {wanted, $sformatf(" %b", expected[k])};
      end
      fail($sformatf("%s: copies carried clears%s, expected%s", label, clears_text(), wanted));
    end
    copy_clears.delete();
    clear_times.delete();
  endtask

  // every copy since the last check carried no clear; copies may repeat
  task automatic expect_no_clear(input string label);
    foreach (copy_clears[k]) begin
      if (copy_clears[k] !== 2'b00) begin
        fail($sformatf("%s: copies carried clears%s, expected none", label, clears_text()));
        break;
      end
    end
    copy_clears.delete();
    clear_times.delete();
  endtask

  // the port shows only configurations that the ring has held
  always @(posedge clk_eq) begin
    if (eq_rst_n && !is_legal(config_slots)) begin
      fail($sformatf("config_slots %h was never held by the ring", config_slots));
    end
  end

  // status source: a new value in every clk_eq cycle, with its history
  bit          status_running = 1'b0;
  logic [7:0]  status_history [$];
  realtime     status_end [$];
  int          status_counter = 0;

  always @(posedge clk_eq) begin
    if (status_running) begin
      #0.5;
      status_history.push_back(status);
      status_end.push_back($realtime);
      if (status_history.size() > 2000) begin
        void'(status_history.pop_front());
        void'(status_end.pop_front());
      end
      status_counter++;
      status = 8'(status_counter * 37) ^ ((status_counter % 2 == 1) ? 8'hff : 8'h00);
    end
  end

  // age of a status value that the chain loaded at a given time
  function automatic realtime status_age(input logic [7:0] value, input realtime at);
    for (int k = status_history.size() - 1; k >= 0; k--) begin
      if (status_end[k] - eq_period <= at && status_history[k] == value) begin
        return (at > status_end[k]) ? at - status_end[k] : 0;
      end
    end
    return -1;
  endfunction

  // ring host
  logic [47:0] chain_model = {8'd0, DEFAULT_CONFIG};
  logic [39:0] config_model = DEFAULT_CONFIG;
  realtime     update_time = 0;

  task automatic shift_in(input logic [47:0] frame, input int count);
    for (int k = 0; k < count; k++) begin
      ring_si = frame[k];
      ring_shift = 1'b1;
      chain_model = {frame[k], chain_model[47:1]};
      ring_step();
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  // pulse ring_update, record the edge that samples it
  task automatic update(input logic [7:0] status_now);
    ring_update = 1'b1;
    @(posedge clk_ring);
    update_time = $realtime;
    #1;
    ring_update = 1'b0;
    chain_model[47:40] = status_now;
    config_model = chain_model[39:0];
    legal_config.push_back(config_model);
  endtask

  task automatic write_frame(input logic [39:0] value);
    shift_in({8'd0, value}, 48);
    update(status);
  endtask

  // read the frame bit 0 first, shifting the configuration back in
  task automatic read_frame(output logic [47:0] frame, output realtime update_edge);
    logic [47:0] restore;
    restore = {8'd0, config_model};
    ring_update = 1'b1;
    @(posedge clk_ring);
    update_edge = $realtime + ring_period;
    #1;
    ring_update = 1'b0;
    ring_step();
    ring_step();
    for (int k = 0; k < 48; k++) begin
      frame[k] = ring_so;
      ring_si = restore[k];
      ring_shift = 1'b1;
      ring_step();
      ring_shift = 1'b0;
      ring_step();
    end
    ring_si = 1'b0;
    chain_model = restore;
  endtask

  // clear update: ring_update and ring_shift sampled together at one edge
  task automatic clear_update(input logic [7:0] status_now);
    ring_update = 1'b1;
    ring_shift = 1'b1;
    @(posedge clk_ring);
    update_time = $realtime;
    #1;
    ring_update = 1'b0;
    ring_shift = 1'b0;
    chain_model[47:40] = status_now;
    config_model = chain_model[39:0];
    legal_config.push_back(config_model);
  endtask

  task automatic clear_frame(input logic [39:0] value, input logic [1:0] mask);
    shift_in({6'(~$urandom()), mask, value}, 48);
    clear_update(status);
  endtask

  // hold the status port and wait until the ring side holds it too
  task automatic set_status(input logic [7:0] value);
    status = value;
    repeat (16) ring_step();
  endtask

  task automatic strobe();
    frame_strobe = 1'b1;
    eq_step();
    frame_strobe = 1'b0;
  endtask

  // wait long enough for any copy in flight to land
  task automatic settle();
    repeat (40) ring_step();
    repeat (10) eq_step();
  endtask

  task automatic expect_applied(input logic [39:0] value, input string label);
    strobe();
    eq_step();
    if (config_slots !== value) begin
      fail($sformatf("%s: config_slots %h, expected %h", label, config_slots, value));
    end
  endtask

  task automatic pulse_eq_reset(input realtime length);
    rst_eq_pin = 1'b0;
    #(length);
    rst_eq_pin = 1'b1;
  endtask

  task automatic pulse_ring_reset(input realtime length);
    rst_ring_pin = 1'b0;
    #(length);
    rst_ring_pin = 1'b1;
  endtask

  // cycles from the eq reset pin rising to config_ready
  int ready_cycles = 0;
  int ready_cycles_max = 0;

  task automatic measure_ready(input string label);
    ready_cycles = 0;
    while (!config_ready && ready_cycles < 2000) begin
      @(posedge clk_eq);
      ready_cycles++;
    end
    if (!config_ready) begin
      fail($sformatf("%s: config_ready did not rise", label));
    end
    if (ready_cycles > ready_cycles_max) begin
      ready_cycles_max = ready_cycles;
    end
    #0.5;
  endtask

  // configurations that config_slots may show in a ring reset case
  bit          watch_slots = 1'b0;
  logic [39:0] allowed_slots [$];
  logic [39:0] stray_slots;
  realtime     stray_time = -1;

  always @(posedge clk_eq) begin
    if (watch_slots && stray_time < 0) begin
      bit found;
      found = 1'b0;
      foreach (allowed_slots[k]) begin
        if (allowed_slots[k] === config_slots) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        stray_slots = config_slots;
        stray_time = $realtime;
      end
    end
  end

  // stop watching, describe any value outside the allowed ones
  function automatic string end_watch();
    string text;
    text = "";
    watch_slots = 1'b0;
    if (stray_time >= 0) begin
      text = $sformatf(", and showed %h at %0.1f ns", stray_slots, stray_time);
    end
    stray_time = -1;
    return text;
  endfunction

  // count a miss of a reset case, showing its first three
  // Print here rather than through fail, whose limit of 20 for the whole run
  // would hide the later cases.
  task automatic report_miss(inout int misses, input string message);
    misses++;
    errors++;
    if (misses <= 3) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // strobe in every fourth clk_eq cycle until a given time
  task automatic strobe_until(input realtime finish);
    while ($realtime < finish) begin
      strobe();
      repeat (3) eq_step();
    end
  endtask

  // pulse the ring reset at a given time, strobing through it
  task automatic ring_reset_at(input realtime asserted, input realtime length);
    fork
      begin
        #(asserted - $realtime);
        pulse_ring_reset(length);
      end
      strobe_until(asserted + length + 16 * ring_period);
    join
    chain_model = {8'd0, DEFAULT_CONFIG};
    config_model = DEFAULT_CONFIG;
  endtask

  initial begin
    logic [47:0] frame;
    realtime     edge_time;
    realtime     age;
    realtime     reset_time;
    realtime     age_max;
    logic [39:0] value;
    logic [39:0] previous;
    int          pending_ring_max;
    realtime     bound;
    realtime     strobe_edge;
    realtime     pending_max = 0;
    logic [39:0] base;
    int          misses;
    string       stray;

    legal_config.push_back(DEFAULT_CONFIG);
    $display("clk_eq %0.3f ns, clk_ring %0.3f ns", eq_period, ring_period);

    // both resets, then the first fetch
    #100;
    rst_eq_pin = 1'b1;
    rst_ring_pin = 1'b1;
    measure_ready("first fetch");
    $display("reset release to config_ready: %0d clk_eq cycles", ready_cycles);
    if (config_slots !== DEFAULT_CONFIG || ring_so !== 1'b0) begin
      fail("reset values");
    end

    // frame written and read back
    $display("ring frames written and read back");
    status_running = 1'b1;
    age_max = 0;
    for (int n = 0; n < 60; n++) begin
      value = {$urandom(), 8'($urandom())};
      write_frame(value);
      repeat ($urandom_range(0, 7)) eq_step();
      read_frame(frame, edge_time);
      if (frame[39:0] !== value) begin
        fail($sformatf("read back %h, expected %h", frame[39:0], value));
      end
      age = status_age(frame[47:40], edge_time);
      if (age < 0) begin
        fail($sformatf("status %h was never presented", frame[47:40]));
      end
      if (age > age_max) begin
        age_max = age;
      end
      expect_applied(value, "frame");
    end
    status_running = 1'b0;
    // A four-phase loop with two-stage synchronizers bounds the age at
    // 9 clk_ring plus 6 clk_eq cycles, within the interface's 12 plus 8.
    bound = 12 * ring_period + 8 * eq_period;
    $display("  status age up to %0.1f ns, interface bound %0.1f ns", age_max, bound);
    if (age_max > 9 * ring_period + 6 * eq_period) begin
      fail("status older than 9 clk_ring plus 6 clk_eq cycles");
    end

    // pending latency: strobe exactly 4 clk_ring plus 4 clk_eq cycles after the update edge
    $display("strobe at the interface's pending bound, with the bypass");
    for (int n = 0; n < 24; n++) begin
      previous = config_model;
      value = {$urandom(), 8'($urandom())};
      shift_in({8'd0, value}, 48);
      update(status);
      strobe_edge = update_time + 4 * ring_period + 4 * eq_period;
      fork
        begin
          while (!(dut.received_pending && dut.received == value)) begin
            @(posedge clk_eq);
          end
          if ($realtime - update_time > pending_max) begin
            pending_max = $realtime - update_time;
          end
        end
      join_none
      @(posedge clk_eq);
      while ($realtime + eq_period < strobe_edge) begin
        @(posedge clk_eq);
      end
      #0.5;
      frame_strobe = 1'b1;
      @(posedge clk_eq);
      if (config_slots !== previous) begin
        fail("configuration changed previous the strobe");
      end
      #0.5;
      frame_strobe = 1'b0;
      @(posedge clk_eq);
      if (config_slots !== value) begin
        fail($sformatf("strobe bypass: config_slots %h, expected %h", config_slots, value));
      end
      @(posedge clk_eq);
      if (config_slots !== value) begin
        fail("strobe did not apply the pending configuration");
      end
      repeat ($urandom_range(0, 5)) ring_step();
    end

    $display("  update edge to pending at most %0.1f ns, interface bound %0.1f ns", pending_max,
             4 * ring_period + 4 * eq_period);

    // a strobe with nothing pending changes nothing
    value = config_slots;
    strobe();
    strobe();
    if (config_slots !== value) begin
      fail("strobe without a pending configuration");
    end

    // update during a copy, at every ring cycle of the copy
    $display("second update during a copy");
    pending_ring_max = 0;
    for (int gap = 0; gap < 14; gap++) begin
      realtime second_update;
      int waited;
      value = {$urandom(), 8'($urandom())};
      shift_in({8'd0, value}, 48);
      update(status);
      repeat (gap) ring_step();
      shift_in(48'h1, 1);
      update(status);
      second_update = update_time;
      waited = 0;
      while (!(dut.received_pending && dut.received == config_model) && waited < 1000) begin
        @(posedge clk_eq);
        waited++;
      end
      if (($realtime - second_update) > pending_ring_max) begin
        pending_ring_max = int'(($realtime - second_update));
      end
      settle();
      expect_applied(config_model, "second update");
    end
    $display("  later update pending in the clk_eq domain at most %0d ns after its update edge", pending_ring_max);

    // eq reset alone at every clk_eq cycle of a copy
    $display("clk_eq reset in every cycle of a configuration copy");
    for (int offset = 0; offset < 70; offset++) begin
      value = {$urandom(), 8'($urandom())};
      shift_in({8'd0, value}, 48);
      update(status);
      #(offset * eq_period + 0.3);
      misses = crossing_resets;
      pulse_eq_reset(26.0);
      measure_ready("eq reset");
      if (config_slots !== value) begin
        fail($sformatf("eq reset at %0d: fetched %h, expected %h", offset, config_slots, value));
      end
      if (crossing_resets != misses + 1) begin
        fail($sformatf("eq reset at %0d: the ring side of the crossings saw %0d resets", offset,
                       crossing_resets - misses));
      end
      settle();
    end
    $display("  reset pin release to config_ready: up to %0d clk_eq cycles", ready_cycles_max);

    // ring reset alone at every clk_eq cycle of a copy
    $display("clk_ring reset in every clk_eq cycle of a configuration copy");
    for (int offset = 0; offset < 70; offset++) begin
      previous = config_slots;
      value = {$urandom(), 8'($urandom())};
      shift_in({8'd0, value}, 48);
      update(status);
      #(offset * eq_period + 0.3);
      reset_time = $realtime;
      pulse_ring_reset(116.0);
      chain_model = {8'd0, DEFAULT_CONFIG};
      config_model = DEFAULT_CONFIG;
      if (ring_so !== 1'b0) begin
        fail("ring_so not low in ring reset");
      end
      settle();
      strobe();
      eq_step();

      // The update was sampled before the fall, so it acts before the reset does.
      if (config_slots !== value) begin
        fail($sformatf("ring reset at %0d: applied %h, expected %h", offset, config_slots, value));
      end
      if (!config_ready) begin
        fail("config_ready fell on a ring reset");
      end
      read_frame(frame, edge_time);
      if (frame[39:0] !== DEFAULT_CONFIG) begin
        fail("configuration registers not at their reset values");
      end
      expect_applied(DEFAULT_CONFIG, "read after ring reset");
    end

    // both resets together
    $display("both resets during a copy");
    for (int offset = 0; offset < 40; offset++) begin
      value = {$urandom(), 8'($urandom())};
      shift_in({8'd0, value}, 48);
      update(status);
      #(offset * eq_period + 0.3);
      fork
        pulse_eq_reset(26.0);
        pulse_ring_reset(116.0);
      join
      chain_model = {8'd0, DEFAULT_CONFIG};
      config_model = DEFAULT_CONFIG;
      measure_ready("both resets");
      if (config_slots !== DEFAULT_CONFIG) begin
        fail("both resets: fetched configuration is not the default");
      end
      settle();
    end

    // resets in every cycle of the status copy
    $display("resets in every cycle of the status copy");
    status_running = 1'b1;
    for (int offset = 0; offset < 120; offset++) begin
      @(posedge dut.status_request);
      #((offset / 2) * eq_period * 0.5 + 0.3);
      if (offset % 2 == 0) begin
        pulse_eq_reset(26.0);
        measure_ready("status eq reset");
      end else begin
        pulse_ring_reset(116.0);
        chain_model = {8'd0, DEFAULT_CONFIG};
        config_model = DEFAULT_CONFIG;
      end
      repeat (30) ring_step();
      read_frame(frame, edge_time);
      age = status_age(frame[47:40], edge_time);
      if (age < 0 || age > bound * 2) begin
        fail($sformatf("status %h after a reset, age %0.1f", frame[47:40], age));
      end
    end
    status_running = 1'b0;

    // clk_ring reset in the cycle after an update acts
    // The update was sampled before the last edge ahead of the reset, so it
    // has acted and must still arrive, never as the ring's defaults.
    $display("clk_ring reset in the cycle after an update acts");
    set_status(8'h00);
    misses = 0;
    for (int n = 0; n < 15; n++) begin
      realtime delay;
      realtime asserted;
      realtime length;
      string   label;
      delay = (n < 4) ? 0.1 * (1 << n) : (n - 3) * ring_period / 10.0;
      length = (n % 2 == 0) ? 116.0 : 116.0 + 2.7 * ring_period;

      // apply a base frame
      do begin
        base = {$urandom(), 8'($urandom())};
      end while (base == DEFAULT_CONFIG || base == ~DEFAULT_CONFIG);
      write_frame(base);
      settle();
      expect_applied(base, "frame before the clk_ring reset");

      // invert every bit, so that a mixture matches neither frame
      value = ~base;
      repeat (n % 4) eq_step();
      shift_in({8'd0, value}, 48);
      allowed_slots = '{base, value};
      watch_slots = 1'b1;
      update(status);

      // reset the ring, then strobe long after
      asserted = update_time + ring_period + delay;
      label = $sformatf("update sampled at %0.1f ns, acted at %0.1f ns, clk_ring reset from %0.1f to %0.1f ns",
                        update_time, update_time + ring_period, asserted, asserted + length);
      ring_reset_at(asserted, length);
      settle();
      strobe();
      eq_step();
      stray = end_watch();
      if (config_slots !== value || stray.len() != 0) begin
        report_miss(misses, $sformatf("%s: config_slots %h, expected %h%s", label, config_slots, value, stray));
      end
    end
    $display("  update lost or replaced in %0d of 15 resets", misses);

    // clk_ring reset with a second update remembered behind a copy
    $display("clk_ring reset after an update taken during a copy");
    misses = 0;
    for (int n = 0; n < 16; n++) begin
      logic [39:0] first;
      logic [39:0] second;
      realtime     first_update;
      realtime     asserted;
      realtime     length;
      string       label;
      length = (n % 2 == 0) ? 116.0 : 116.0 + 1.6 * ring_period;

      // apply a base frame
      do begin
        base = {$urandom(), 8'($urandom())};
      end while (base == DEFAULT_CONFIG);
      write_frame(base);
      settle();
      expect_applied(base, "frame before the two updates");

      // pick a first frame whose one-bit shift is a third distinct value
      do begin
        first = {$urandom(), 8'($urandom())};
        second = {status[0], first[39:1]};
      end while (first == second || first == base || second == base ||
                 first == DEFAULT_CONFIG || second == DEFAULT_CONFIG);

      // update, shift once, update two edges after the first
      shift_in({8'd0, first}, 48);
      allowed_slots = '{base, first, second};
      watch_slots = 1'b1;
      update(status);
      first_update = update_time;
      shift_in(48'h0, 1);
      update(status);
      if (config_model !== second || update_time - first_update > 2.5 * ring_period) begin
        fail("bench fault: the second update is not two edges after the first");
      end

      // reset the ring 1.25 to 5 cycles after the second update acted
      asserted = update_time + ring_period + (1.25 + 0.25 * n) * ring_period;
      label = $sformatf("updates sampled at %0.1f and %0.1f ns, clk_ring reset from %0.1f to %0.1f ns",
                        first_update, update_time, asserted, asserted + length);
      ring_reset_at(asserted, length);
      settle();
      strobe();
      eq_step();
      stray = end_watch();
      if (config_slots !== second || stray.len() != 0) begin
        report_miss(misses, $sformatf("%s: config_slots %h, expected %h%s", label, config_slots, second, stray));
      end
    end
    $display("  second update lost or replaced in %0d of 16 resets", misses);

    // status read straight after a clk_ring reset
    // The reset pin rises half a clk_ring cycle away from an edge, so that the
    // edge count after the rise is unambiguous.
    $display("status read at the third to fifth clk_ring edge after a ring reset");
    set_status(8'h0a);
    repeat (2000) eq_step();
    misses = 0;
    for (int n = 0; n < 12; n++) begin
      int      edge_count;
      realtime released;
      realtime length;
      edge_count = 3 + n % 3;
      length = ($ceil(116.0 / ring_period) + 0.5 + n / 3) * ring_period;

      // pulse the ring reset from just after an edge
      repeat ($urandom_range(0, 3)) eq_step();
      ring_step();
      pulse_ring_reset(length);
      released = $realtime;
      chain_model = {8'd0, DEFAULT_CONFIG};
      config_model = DEFAULT_CONFIG;

      // sample ring_update at the chosen edge, then shift the frame out
      repeat (edge_count - 1) ring_step();
      read_frame(frame, edge_time);
      edge_time -= ring_period;
      if (edge_time - released < (edge_count - 1) * ring_period ||
          edge_time - released > edge_count * ring_period) begin
        fail($sformatf("bench fault: update sampled %0.1f ns after the reset rose", edge_time - released));
      end
      if (frame[47:40] !== 8'h0a || frame[39:0] !== DEFAULT_CONFIG) begin
        report_miss(misses, $sformatf("clk_ring reset rose at %0.1f ns, update sampled at edge %0d (%0.1f ns): read status %h, configuration %h",
                                      released, edge_count, edge_time, frame[47:40], frame[39:0]));
      end
      settle();
    end
    $display("  wrong frame in %0d of 12 reads", misses);

    // update sampled at the edges around the one at which a clk_ring reset acts
    // The pin falls half a cycle after edge 0 and the reset acts at edge 2, so
    // updates sampled at edges 0 and 1 act first and arrive, and one sampled at
    // edge 2 is dropped. ring_so is low from the fall, while the chain keeps
    // its bits until edge 2.
    $display("update sampled at clk_ring edge 0 to 2 of a ring reset");
    set_status(8'h00);
    misses = 0;
    for (int n = 0; n < 12; n++) begin
      int      sampled_edge;
      realtime asserted;
      logic    held;
      logic    cleared;
      logic [39:0] expected;
      sampled_edge = n % 3;

      // apply a base frame with bit 0 low, then shift in its inverse
      do begin
        base = {$urandom(), 8'($urandom())};
      end while (base[0] || base == DEFAULT_CONFIG || ~base == DEFAULT_CONFIG);
      write_frame(base);
      settle();
      expect_applied(base, "frame before the ring reset");
      value = ~base;
      shift_in({8'd0, value}, 48);
      legal_config.push_back(value);
      allowed_slots = '{base, value};
      watch_slots = 1'b1;

      // raise ring_update for the chosen edge only
      ring_update = sampled_edge == 0;
      @(posedge clk_ring);
      #(ring_period / 2.0);
      rst_ring_pin = 1'b0;
      asserted = $realtime;
      ring_update = sampled_edge == 1;
      #1;
      cleared = ring_so;
      @(posedge clk_ring);
      #1;
      held = dut.chain[0];
      ring_update = sampled_edge == 2;
      @(posedge clk_ring);
      #1;
      ring_update = 1'b0;
      if (dut.chain[0] !== 1'b0) begin
        held = 1'bx;
      end
      #(116.0 - ($realtime - asserted));
      rst_ring_pin = 1'b1;
      chain_model = {8'd0, DEFAULT_CONFIG};
      config_model = DEFAULT_CONFIG;
      settle();
      strobe();
      eq_step();
      stray = end_watch();
      expected = sampled_edge < 2 ? value : base;
      if (config_slots !== expected || stray.len() != 0 || held !== 1'b1 || cleared !== 1'b0) begin
        report_miss(misses, $sformatf("update sampled at edge %0d: config_slots %h, expected %h%s, ring_so %b after the fall, chain[0] %b at edge 1 and cleared at edge 2",
                                      sampled_edge, config_slots, expected, stray, cleared, held));
      end
    end
    $display("  wrong outcome in %0d of 12 resets", misses);

    // update taken during a clk_eq reset, clk_ring reset after the release
    // The update travels only with the fetch, so a ring reset that acts before
    // the fetch starts leaves the defaults. The pins move half a cycle away
    // from the edges, and count k puts the ring reset's fall after edge k
    // of those that follow the rise of rst_eq_n.
    $display("update during a clk_eq reset, clk_ring reset k edges after its release");
    begin
      int  first_arrival;
      bit  ordered;
      string outcomes;
      first_arrival = -1;
      ordered = 1'b1;
      outcomes = "";
      for (int k = 0; k <= 8; k++) begin
        rst_eq_pin = 1'b0;
        value = {$urandom(), 8'($urandom())};
        write_frame(value);
        ring_step();
        @(posedge clk_ring);
        #(ring_period / 2.0);
        rst_eq_pin = 1'b1;
        repeat (k) @(posedge clk_ring);
        if (k > 0) begin
          #(ring_period / 2.0);
        end
        pulse_ring_reset(116.0);
        chain_model = {8'd0, DEFAULT_CONFIG};
        config_model = DEFAULT_CONFIG;
        measure_ready("ring reset after a clk_eq reset");
        settle();
        if (config_slots === value) begin
          outcomes = {outcomes, $sformatf(" %0d:update", k)};
          if (first_arrival < 0) begin
            first_arrival = k;
          end
        end else if (config_slots === DEFAULT_CONFIG) begin
          outcomes = {outcomes, $sformatf(" %0d:defaults", k)};
          if (first_arrival >= 0) begin
            ordered = 1'b0;
          end
        end else begin
          fail($sformatf("ring reset %0d edges after a clk_eq reset: fetched %h", k, config_slots));
        end
      end
      $display("  fetched at each k:%s", outcomes);
      if (!ordered || first_arrival < 0) begin
        fail("the fetch does not bring the update from one edge on");
      end
      if (eq_period == 8.547 && ring_period == 38.461 && first_arrival != FETCH_EDGE) begin
        fail($sformatf("the fetch brings the update from edge %0d on, the interface gives %0d", first_arrival,
                       FETCH_EDGE));
      end
    end

    // ordinary updates never clear
    settle();
    $display("%0d copies before the clear tests, none with a clear", copy_clears.size());
    if (copy_clears.size() < 100) begin
      fail("too few copies before the clear tests");
    end
    expect_no_clear("ordinary writes, reads and resets");

    // clear pulse for each mask, no copy in flight
    // The derived bound is the interface's read bound less the status age.
    $display("clear update with each mask");
    set_status(8'h00);
    age_max = 0;
    for (int n = 0; n < 16; n++) begin
      logic [1:0] mask;
      mask = 2'(n);
      value = {$urandom(), 8'($urandom())};
      repeat ($urandom_range(0, 7)) eq_step();
      clear_frame(value, mask);
      settle();
      if (mask != 2'b00 && clear_times.size() == 1 && clear_times[0] - update_time > age_max) begin
        age_max = clear_times[0] - update_time;
      end
      expect_clears('{mask}, $sformatf("clear update with mask %b", mask));
      expect_applied(value, "clear update frame");
    end
    bound = 4 * ring_period + 6 * eq_period;
    $display("  update edge to clear pulse at most %0.1f ns, bound %0.1f ns", age_max, bound);
    if (age_max > bound) begin
      fail("clear pulse later than 4 clk_ring plus 6 clk_eq cycles after its update edge");
    end

    // request bits with ring_shift low
    $display("updates with request bits set and ring_shift low");
    set_status(8'h03);
    for (int n = 0; n < 6; n++) begin
      shift_in({8'hff, config_model}, 48);
      update(status);
      repeat (n) ring_step();
      read_frame(frame, edge_time);
      if (frame[41:40] !== 2'b11) begin
        fail($sformatf("status bits %b in the chain, expected 11", frame[41:40]));
      end
      settle();
    end
    for (int n = 0; n < 8; n++) begin
      update(status);
      repeat (n % 3) ring_step();
    end
    settle();
    expect_no_clear("updates with ring_shift low");

    // two clear updates in one copy: requests 01 then 10, sent together
    // Status 00000101 loads 01 into bits 41 and 40, one shift then moves
    // 10 there, so the two requests differ without a full frame between.
    $display("two clear updates during one copy");
    set_status(8'h05);
    for (int gap = 0; gap < 3; gap++) begin
      value = {$urandom(), 8'($urandom())};
      shift_in({8'd0, value}, 48);
      update(status);
      ring_step();
      clear_update(status);
      if (dut.config_idle !== 1'b0) begin
        fail("bench fault: first clear update sampled with no copy in flight");
      end
      repeat (gap) ring_step();
      shift_in(48'h0, 1);
      clear_update(status);
      if (dut.config_idle !== 1'b0 || dut.clear_pending !== 2'b01) begin
        fail("bench fault: second clear update sampled with no copy in flight");
      end
      settle();
      expect_clears('{2'b00, 2'b11}, $sformatf("two clear updates %0d edges apart during a copy", gap + 2));
      expect_applied(config_model, "two clear updates");
    end

    // clear update at the edge at which a copy starts
    $display("clear update at the edge at which a copy starts");
    set_status(8'h02);
    for (int n = 0; n < 4; n++) begin
      logic [1:0] first_mask;
      first_mask = 2'(n);
      value = {$urandom(), 8'($urandom())};
      if (n < 2) begin
        shift_in({8'd0, value}, 48);
        update(status);
      end else begin
        clear_frame(value, first_mask);
      end
      ring_update = 1'b1;
      ring_shift = 1'b1;
      @(posedge clk_ring);
      #1;
      if (dut.copy_start !== 1'b1) begin
        fail("bench fault: the second update does not meet the start of a copy");
      end
      ring_update = 1'b0;
      ring_shift = 1'b0;
      chain_model[47:40] = status;
      settle();
      expect_clears('{n < 2 ? 2'b00 : first_mask, 2'b10}, $sformatf("clear update at a copy start, case %0d", n));
    end

    // the pending request is emptied by the copy that takes it
    $display("copies after a clear carry nothing");
    set_status(8'h03);
    clear_frame(config_model, 2'b11);
    settle();
    if (copy_clears.size() != 1 || copy_clears[0] !== 2'b11) begin
      fail($sformatf("clear update with mask 11: copies carried clears%s", clears_text()));
    end
    copy_clears.delete();
    for (int n = 0; n < 4; n++) begin
      update(status);
      repeat (n * 3) ring_step();
    end
    settle();
    if (copy_clears.size() < 2) begin
      fail("bench fault: fewer than two copies after the clear");
    end
    expect_no_clear("updates after a clear");

    // ring reset drops a pending request
    $display("clk_ring reset with a clear pending");
    for (int offset = 0; offset < 12; offset++) begin
      update(status);
      ring_step();
      clear_update(status);
      ring_step();
      if (dut.clear_pending !== 2'b11 || dut.config_idle !== 1'b0) begin
        fail("bench fault: the clear is not pending behind a copy");
      end
      #(offset * eq_period * 0.5);
      clear_at_reset = 2'bxx;
      watch_clear = 1'b1;
      pulse_ring_reset(116.0);
      watch_clear = 1'b0;
      if (clear_at_reset !== 2'b11) begin
        fail($sformatf("bench fault: the clear left before the reset acted at offset %0d", offset));
      end
      chain_model = {8'd0, DEFAULT_CONFIG};
      config_model = DEFAULT_CONFIG;
      settle();
      update(status);
      settle();
      expect_no_clear($sformatf("clk_ring reset %0d half cycles after the clear", offset));
      write_frame({$urandom(), 8'($urandom())});
      settle();
      expect_clears('{2'b00}, "write after the clk_ring reset");
    end

    // clear during a clk_eq reset goes with the fetch, before config_ready
    $display("clear update during a clk_eq reset");
    for (int n = 0; n < 4; n++) begin
      logic [1:0] mask;
      mask = 2'(n);
      rst_eq_pin = 1'b0;
      value = {$urandom(), 8'($urandom())};
      clear_frame(value, mask);
      repeat (n) ring_step();
      rst_eq_pin = 1'b1;
      measure_ready("clear during a clk_eq reset");
      if (clear_times.size() != 1 || clear_times[0] > $realtime) begin
        fail("the fetch after the clk_eq reset was not captured before config_ready");
      end
      expect_clears('{mask}, $sformatf("clear update with mask %b during a clk_eq reset", mask));
      if (config_slots !== value) begin
        fail($sformatf("fetched %h, expected %h", config_slots, value));
      end
      settle();
      expect_clears('{}, "after the fetch");
    end

    $display("%0d configuration captures, %0d status captures", config_captures, status_captures);
    if (errors == 0) begin
      $display("PASS ring");
    end else begin
      $display("FAIL ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
