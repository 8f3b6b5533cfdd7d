// Register ring resets at gate level

`timescale 1ns / 1ps

module ring_gate_tb;

  localparam logic [39:0] DEFAULT_CONFIG = {8{5'b10000}};
  localparam logic [7:0]  STATUS = 8'b1101_0110;
  localparam real         EQ_PERIOD = 8.547;
  localparam real         RING_PERIOD = 38.461;
  localparam real         EQ_RESET = 26.0;
  localparam real         RING_RESET = 116.0;

  // reset fall relative to the edge in ns, and the sweeps to run, one bit
  // each, changeable from the command line
  real        sweep_from = -3.0;
  real        sweep_to = 1.0;
  real        sweep_step = 0.005;
  logic [6:0] chosen = 7'b111_1111;

  logic        clk_eq = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_eq_pin = 1'b0;
  logic        rst_ring_pin = 1'b0;
  logic        ring_si = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        frame_strobe = 1'b0;
  logic [7:0]  status = STATUS;
  wire         ring_so;
  wire         eq_rst_n;
  wire         config_ready;
  wire [39:0]  config_slots;
  wire [1:0]   clear_pulse;

  // registers that predict the edge at which a copy starts or the status loads
  wire ring_registers_reset_n;
  wire crossing_registers_reset_n;
  wire config_request;
  wire config_acknowledge_ring;
  wire update_pending;
  wire fetch_ring;
  wire status_request;
  wire status_acknowledge_eq;

  always #(EQ_PERIOD / 2.0) clk_eq = ~clk_eq;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  ring_gate dut (
    .clk_eq(clk_eq),
    .rst_eq_n(rst_eq_pin),
    .smp_valid(1'b0),
    .smp_first(1'b0),
    .smp_slot(3'd0),
    .smp_i(12'd0),
    .smp_q(12'd0),
    .smp_ready(),
    .frame_strobe(frame_strobe),
    .llr_valid(),
    .llr_first(),
    .llr_slot(),
    .llr_data(),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_pin),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_so(ring_so),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .cut_seen(status[1]),
    .late(status[0]),
    .bursts_sent(status[7:2]),
    .eq_rst_n(eq_rst_n),
    .config_slots(config_slots),
    .config_ready(config_ready),
    .clear_pulse(clear_pulse),
    .probe_ring_rst_n(ring_registers_reset_n),
    .probe_crossing_rst_n(crossing_registers_reset_n),
    .probe_config_request(config_request),
    .probe_config_acknowledge_ring(config_acknowledge_ring),
    .probe_update_pending(update_pending),
    .probe_fetch_ring(fetch_ring),
    .probe_status_request(status_request),
    .probe_status_acknowledge_eq(status_acknowledge_eq)
  );

  initial begin
    $sdf_annotate("ring_gate.sdf", dut);
  end

  wire copy_starts = !config_request && !config_acknowledge_ring && (update_pending || fetch_ring);
  wire status_loads = !status_request && !status_acknowledge_eq;

  // status source of the clk_eq domain, cleared by its reset
  // The clear follows the synchronized reset by one flip-flop's clear delay.
  always @(negedge eq_rst_n) begin
    status <= #0.25 8'd0;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // ring host: inputs change 5 ns after an edge
  task automatic ring_step();
    @(posedge clk_ring);
    #5;
  endtask

  task automatic eq_step();
    @(posedge clk_eq);
    #1;
  endtask

  task automatic shift_in(input logic [47:0] frame);
    ring_step();
    for (int k = 0; k < 48; k++) begin
      ring_si = frame[k];
      ring_shift = 1'b1;
      ring_step();
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  // pulse ring_update and return the time of the edge that samples it
  task automatic update(output realtime sampled);
    ring_update = 1'b1;
    @(posedge clk_ring);
    sampled = $realtime;
    #5;
    ring_update = 1'b0;
  endtask

  // shift the chain out bit 0 first, shifting a frame back in
  // A shift sampled at one edge moves the chain at the next, so each bit is
  // read one edge after the shift that brings it to bit 0 was sampled.
  task automatic shift_out(input logic [47:0] restore, output logic [47:0] frame);
    ring_si = restore[0];
    ring_shift = 1'b1;
    for (int k = 0; k < 48; k++) begin
      ring_step();
      frame[k] = ring_so;
      ring_si = (k < 47) ? restore[k + 1] : 1'b0;
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  task automatic strobe();
    @(posedge clk_eq);
    #1;
    frame_strobe = 1'b1;
    eq_step();
    frame_strobe = 1'b0;
    eq_step();
  endtask

  // wait for the fetch and any copy behind it, then apply what is pending
  task automatic settle();
    int waited;
    waited = 0;
    while (config_ready !== 1'b1 && waited < 200) begin
      eq_step();
      waited++;
    end
    repeat (16) ring_step();
    strobe();
  endtask

  // whole configurations that config_slots may show during a point
  logic [39:0] allowed [3];
  bit          watching = 1'b0;
  logic [39:0] stray;
  bit          stray_seen = 1'b0;

  always @(posedge clk_eq) begin
    if (watching && !stray_seen) begin
      if (config_slots !== allowed[0] && config_slots !== allowed[1] && config_slots !== allowed[2]) begin
        stray = config_slots;
        stray_seen = 1'b1;
      end
    end
  end

  task automatic watch(input logic [39:0] first, input logic [39:0] second, input logic [39:0] third);
    allowed[0] = first;
    allowed[1] = second;
    allowed[2] = third;
    stray_seen = 1'b0;
    watching = 1'b1;
  endtask

  // time and clk_ring edge count at which each register reset acts
  int      ring_edges = 0;
  realtime ring_acted_at;
  realtime crossing_acted_at;
  int      ring_acted_edges;
  int      crossing_acted_edges;

  // edge times and periods as simulated, which round each half cycle to 1 ps
  realtime ring_edge_time = 0;
  realtime ring_period_seen = RING_PERIOD;
  realtime eq_edge_time = 0;
  realtime eq_period_seen = EQ_PERIOD;

  always @(posedge clk_ring) begin
    ring_edges++;
    ring_period_seen = $realtime - ring_edge_time;
    ring_edge_time = $realtime;
  end

  always @(posedge clk_eq) begin
    eq_period_seen = $realtime - eq_edge_time;
    eq_edge_time = $realtime;
  end

  always @(negedge ring_registers_reset_n) begin
    ring_acted_at = $realtime;
    ring_acted_edges = ring_edges;
  end

  always @(negedge crossing_registers_reset_n) begin
    crossing_acted_at = $realtime;
    crossing_acted_edges = ring_edges;
  end

  // pulse the chosen reset pins at a given time, for their least lengths
  int fall_edges;

  task automatic pulse_reset(input bit eq, input bit ring, input realtime at);
    if (at < $realtime) begin
      fail($sformatf("bench fault: reset due at %0.3f ns, in the past", at));
      return;
    end
    #(at - $realtime);
    fall_edges = ring_edges;
    ring_acted_at = -1.0;
    crossing_acted_at = -1.0;
    if (eq) begin
      rst_eq_pin = 1'b0;
    end
    if (ring) begin
      rst_ring_pin = 1'b0;
    end
    if (eq) begin
      #(EQ_RESET);
      rst_eq_pin = 1'b1;
    end
    if (ring) begin
      #(RING_RESET - (eq ? EQ_RESET : 0.0));
      rst_ring_pin = 1'b1;
    end
  endtask

  // results of a sweep
  int points;
  int outcome_first;
  int outcome_second;
  int misses;
  int acted_edges [5];
  string case_name;

  task automatic start_sweep(input string name);
    case_name = name;
    points = 0;
    outcome_first = 0;
    outcome_second = 0;
    misses = 0;
    for (int k = 0; k < 5; k++) begin
      acted_edges[k] = 0;
    end
    $display("%s", name);
  endtask

  // clk_ring edges from the swept edge to the one at which the reset acted
  // A fall before a swept clk_ring edge counts that edge among those after
  // the fall. The status sweep's edge belongs to clk_eq, so there the count
  // runs from the fall.
  task automatic count_acted(input bit crossing, input real offset, input bit ring_edge, output realtime acted);
    int count;
    acted = crossing ? crossing_acted_at : ring_acted_at;
    count = (crossing ? crossing_acted_edges : ring_acted_edges) - fall_edges;
    if (ring_edge && offset < 0) begin
      count--;
    end
    if (acted < 0) begin
      fail($sformatf("%s: the reset never acted", case_name));
      count = 3;
    end
    acted_edges[count < -1 ? 0 : count > 3 ? 4 : count + 1]++;
  endtask

  // judge the final configuration and the values seen on the way
  task automatic judge(input real offset, input logic [39:0] final_value, input logic [39:0] first,
                       input logic [39:0] second, input bit either, input bit expect_second,
                       input string text);
    string label;
    string wanted;
    label = $sformatf("%s, fall %0.3f ns", case_name, offset);
    if (either) begin
      wanted = $sformatf("%h or %h", first, second);
    end else if (expect_second) begin
      wanted = $sformatf("%h", second);
    end else begin
      wanted = $sformatf("%h", first);
    end
    watching = 1'b0;
    points++;
    if (final_value === first && (either || !expect_second)) begin
      outcome_first++;
    end else if (final_value === second && (either || expect_second)) begin
      outcome_second++;
    end else begin
      misses++;
      fail($sformatf("%s: config_slots %h, expected %s%s", label, final_value, wanted, text));
    end
    if (stray_seen) begin
      misses++;
      fail($sformatf("%s: config_slots showed %h, which is no configuration it may hold", label, stray));
    end
  endtask

  task automatic end_sweep(input string first_name, input string second_name);
    if (first_name == second_name) begin
      $display("  %0d points: %s %0d, failed checks %0d", points, first_name, outcome_first, misses);
    end else begin
      $display("  %0d points: %s %0d, %s %0d, failed checks %0d", points, first_name, outcome_first, second_name,
               outcome_second, misses);
    end
    $display("  reset acted before the edge: %0d, at it: %0d, 1 clk_ring edge later: %0d, 2 later: %0d, 3 or more: %0d",
             acted_edges[0], acted_edges[1], acted_edges[2], acted_edges[3], acted_edges[4]);
  endtask

  // start again from both resets when a failed point left an unknown value
  task automatic recover();
    if (^config_slots === 1'bx || ^ring_so === 1'bx) begin
      rst_eq_pin = 1'b0;
      rst_ring_pin = 1'b0;
      #200;
      rst_eq_pin = 1'b1;
      rst_ring_pin = 1'b1;
      settle();
    end
  endtask

  // a configuration distinct in every bit from the one applied, and from the defaults
  function automatic logic [39:0] fresh(input logic [39:0] applied);
    logic [39:0] value;
    value = ~applied;
    if (value === DEFAULT_CONFIG || ^value === 1'bx) begin
      value = {$urandom(), 8'($urandom())};
    end
    return value;
  endfunction

  // ring reset, alone or with the clk_eq reset, across the edge at which an update acts
  task automatic sweep_update(input bit with_eq);
    logic [39:0] previous;
    logic [39:0] value;
    realtime     sampled;
    realtime     acting;
    realtime     fall;
    realtime     acted;
    real         offset;
    bit          acted_first;
    start_sweep(with_eq ? "both resets across the clk_ring edge at which an update acts"
                        : "clk_ring reset across the clk_ring edge at which an update acts");
    for (int n = 0; sweep_from + n * sweep_step <= sweep_to + 0.0001; n++) begin
      offset = sweep_from + n * sweep_step;
      recover();
      previous = config_slots;
      value = fresh(previous);
      shift_in({8'd0, value});
      if (with_eq) begin
        watch(previous, DEFAULT_CONFIG, DEFAULT_CONFIG);
      end else begin
        watch(previous, value, value);
      end
      update(sampled);
      acting = sampled + ring_period_seen;
      fall = acting + offset;
      pulse_reset(with_eq, 1'b1, fall);
      settle();
      count_acted(1'b0, offset, 1'b1, acted);

      // An update acts only if the ring reset has not acted before the edge.
      acted_first = acted < acting - 1.0;
      if (with_eq) begin
        judge(offset, config_slots, DEFAULT_CONFIG, DEFAULT_CONFIG, 1'b0, 1'b0, "");
      end else begin
        judge(offset, config_slots, previous, value, !acted_first && acted < acting + 1.0, !acted_first,
              acted_first ? ", as the reset acted before the update" : ", as the update acted first");
      end
    end
    end_sweep(with_eq ? "defaults" : "previous", with_eq ? "defaults" : "update");
  endtask

  // wait for the edge at which the next copy starts
  task automatic find_copy_start(output realtime start);
    int waited;
    waited = 0;
    start = -1;
    while (start < 0 && waited < 40) begin
      @(posedge clk_ring);
      #1;
      if (copy_starts === 1'b1) begin
        start = ring_edge_time + ring_period_seen;
      end
      waited++;
    end
    if (start < 0) begin
      fail("bench fault: no copy started");
    end
  endtask

  // ring reset, alone or with the clk_eq reset, across the edge at which the fetch starts
  task automatic sweep_fetch(input bit with_eq);
    logic [39:0] value;
    realtime     sampled;
    realtime     start;
    realtime     fall;
    realtime     acted;
    real         offset;
    bit          acted_first;
    start_sweep(with_eq ? "both resets across the clk_ring edge at which the fetch starts"
                        : "clk_ring reset across the clk_ring edge at which the fetch starts");
    for (int n = 0; sweep_from + n * sweep_step <= sweep_to + 0.0001; n++) begin
      offset = sweep_from + n * sweep_step;
      recover();
      value = fresh(config_slots);
      shift_in({8'd0, value});
      update(sampled);
      settle();
      watch(value, DEFAULT_CONFIG, DEFAULT_CONFIG);

      // clk_eq reset, then the ring reset at the fetch
      ring_step();
      rst_eq_pin = 1'b0;
      #(EQ_RESET);
      rst_eq_pin = 1'b1;
      find_copy_start(start);
      fall = start + offset;
      pulse_reset(with_eq, 1'b1, fall);
      settle();
      count_acted(1'b0, offset, 1'b1, acted);

      acted_first = acted < start - 1.0;
      if (with_eq) begin
        judge(offset, config_slots, DEFAULT_CONFIG, DEFAULT_CONFIG, 1'b0, 1'b0, "");
      end else begin
        judge(offset, config_slots, value, DEFAULT_CONFIG, !acted_first && acted < start + 1.0, acted_first,
              acted_first ? ", as the reset acted before the fetch" : ", as the fetch started first");
      end
    end
    end_sweep(with_eq ? "defaults" : "configuration", "defaults");
  endtask

  // clk_eq reset across the edge at which an update acts, with a status read
  task automatic sweep_eq_update();
    logic [39:0] previous;
    logic [39:0] value;
    logic [47:0] frame;
    realtime     sampled;
    realtime     acting;
    realtime     fall;
    realtime     acted;
    real         offset;
    int          reads_old;
    int          reads_cleared;
    start_sweep("clk_eq reset across the clk_ring edge at which an update acts");
    reads_old = 0;
    reads_cleared = 0;
    for (int n = 0; sweep_from + n * sweep_step <= sweep_to + 0.0001; n++) begin
      offset = sweep_from + n * sweep_step;
      recover();
      eq_step();
      status = STATUS;
      previous = config_slots;
      value = fresh(previous);
      shift_in({8'd0, value});
      watch(previous, DEFAULT_CONFIG, value);
      update(sampled);
      acting = sampled + ring_period_seen;
      fall = acting + offset;
      fork
        pulse_reset(1'b1, 1'b0, fall);
        begin
          #(acting + 5.0 - $realtime);
          shift_out({8'd0, value}, frame);
        end
      join
      settle();
      count_acted(1'b1, offset, 1'b1, acted);

      // the read holds the status from before the reset, or the cleared one
      if (frame[47:40] === STATUS) begin
        reads_old++;
      end else if (frame[47:40] === 8'd0) begin
        reads_cleared++;
      end else begin
        misses++;
        fail($sformatf("%s, fall %0.3f ns: status read %b, expected %b or 0", case_name, offset,
                       frame[47:40], STATUS));
      end
      if (frame[39:0] !== value) begin
        misses++;
        fail($sformatf("%s, fall %0.3f ns: chain read %h, expected %h", case_name, offset, frame[39:0], value));
      end
      judge(offset, config_slots, value, value, 1'b0, 1'b0, "");
    end
    end_sweep("fetched", "fetched");
    $display("  status read before the reset %0d, cleared %0d", reads_old, reads_cleared);
  endtask

  // clk_eq reset across the clk_eq edge at which the status copy loads, with a status read
  task automatic sweep_eq_status();
    logic [39:0] value;
    logic [47:0] frame;
    realtime     load;
    realtime     fall;
    realtime     acted;
    real         offset;
    realtime     sampled;
    int          read_edge;
    int          reads_old;
    int          reads_cleared;
    start_sweep("clk_eq reset across the clk_eq edge at which the status copy loads");
    reads_old = 0;
    reads_cleared = 0;
    read_edge = 1;
    for (int n = 0; sweep_from + n * sweep_step <= sweep_to + 0.0001; n++) begin
      offset = sweep_from + n * sweep_step;
      recover();
      eq_step();
      status = STATUS;
      repeat (24) ring_step();
      value = config_slots;
      watch(value, DEFAULT_CONFIG, DEFAULT_CONFIG);

      // find the load, reset across it
      load = -1;
      while (load < 0) begin
        @(posedge clk_eq);
        #0.5;
        if (status_loads === 1'b1) begin
          load = eq_edge_time + eq_period_seen;
        end
      end
      fall = load + offset;
      fork
        pulse_reset(1'b1, 1'b0, fall);
        begin

          // read with an update sampled at clk_ring edge 1 to 5 after the fall
          #(fall - $realtime);
          repeat (read_edge - 1) @(posedge clk_ring);
          #5;
          update(sampled);
          @(posedge clk_ring);
          #5;
          shift_out({8'd0, value}, frame);
        end
      join
      read_edge = read_edge % 5 + 1;
      settle();
      count_acted(1'b1, offset, 1'b0, acted);

      if (frame[47:40] === STATUS) begin
        reads_old++;
      end else if (frame[47:40] === 8'd0) begin
        reads_cleared++;
      end else begin
        misses++;
        fail($sformatf("%s, fall %0.3f ns: status read %b, expected %b or 0", case_name, offset,
                       frame[47:40], STATUS));
      end
      judge(offset, config_slots, value, value, 1'b0, 1'b0, "");
    end
    end_sweep("fetched", "fetched");
    $display("  status read before the reset %0d, cleared %0d", reads_old, reads_cleared);
  endtask

  // clk_eq reset across the edge at which the copy of an update starts
  task automatic sweep_eq_copy();
    logic [39:0] previous;
    logic [39:0] value;
    realtime     sampled;
    realtime     start;
    realtime     fall;
    realtime     acted;
    real         offset;
    start_sweep("clk_eq reset across the clk_ring edge at which the copy of an update starts");
    for (int n = 0; sweep_from + n * sweep_step <= sweep_to + 0.0001; n++) begin
      offset = sweep_from + n * sweep_step;
      recover();
      previous = config_slots;
      value = fresh(previous);
      shift_in({8'd0, value});
      watch(previous, DEFAULT_CONFIG, value);
      update(sampled);
      find_copy_start(start);
      fall = start + offset;
      pulse_reset(1'b1, 1'b0, fall);
      settle();
      count_acted(1'b1, offset, 1'b1, acted);
      judge(offset, config_slots, value, value, 1'b0, 1'b0, "");
    end
    end_sweep("fetched", "fetched");
  endtask

  initial begin
    void'($value$plusargs("from=%f", sweep_from));
    void'($value$plusargs("to=%f", sweep_to));
    void'($value$plusargs("step=%f", sweep_step));
    void'($value$plusargs("sweeps=%b", chosen));
    $display("clk_eq %0.3f ns, clk_ring %0.3f ns, reset falls from %0.3f to %0.3f ns around the edge in steps of %0.3f ns",
             EQ_PERIOD, RING_PERIOD, sweep_from, sweep_to, sweep_step);

    // both resets, then the first fetch
    #200;
    rst_eq_pin = 1'b1;
    rst_ring_pin = 1'b1;
    settle();
    if (config_slots !== DEFAULT_CONFIG) begin
      fail($sformatf("first fetch: config_slots %h", config_slots));
    end

    if (chosen[0]) sweep_update(1'b0);
    if (chosen[1]) sweep_update(1'b1);
    if (chosen[2]) sweep_fetch(1'b0);
    if (chosen[3]) sweep_fetch(1'b1);
    if (chosen[4]) sweep_eq_update();
    if (chosen[5]) sweep_eq_status();
    if (chosen[6]) sweep_eq_copy();

    if (errors == 0) begin
      $display("PASS ring_gate");
    end else begin
      $display("FAIL ring_gate: %0d errors", errors);
    end
    $finish;
  end

endmodule
