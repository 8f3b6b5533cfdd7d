// Serifos-SAIC testbench

`timescale 1ns / 1ps

module serifos_saic_tb;

  localparam int SAMPLES = 148;
  localparam int WORDS = 29;
  localparam int BURSTS = 16;
  localparam int SLOTS = 8;
  localparam int LATENCY = 20480;
  localparam real RING_PERIOD = 38.461;
  localparam logic [39:0] RING_RESET_CONFIG = {8{5'b10000}};
  localparam int SOURCE_SIZE = 65536;
  localparam int QUEUE_SIZE = 64;
  localparam int RECORDS = 1024;
  localparam int EPOCHS = 4096;
  localparam int HISTORY = 8192;
  localparam int CANDIDATES = 4;
  localparam int NEVER = 32'h7fff_ffff;
  localparam real FAR = 1.0e15;

  // device ports
  logic        clk_eq = 1'b0;
  logic        rst_eq_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [2:0]  smp_slot = 3'd0;
  logic [11:0] smp_i = 12'd0;
  logic [11:0] smp_q = 12'd0;
  logic        smp_ready;
  logic        frame_strobe = 1'b0;
  logic        llr_valid;
  logic        llr_first;
  logic [2:0]  llr_slot;
  logic [23:0] llr_data;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b1;
  logic        ring_si = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_so;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  serifos_saic dut (
    .clk_eq(clk_eq),
    .rst_eq_n(rst_eq_n),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_slot(smp_slot),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_ready(smp_ready),
    .frame_strobe(frame_strobe),
    .llr_valid(llr_valid),
    .llr_first(llr_first),
    .llr_slot(llr_slot),
    .llr_data(llr_data),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_so(ring_so),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string       test = "workload";
  string       cases = "tests/cases";
  int unsigned seed = 1;
  real         eq_period = 8.547;
  real         ring_phase = 3.173;
  bit          clocks_on = 1'b0;
  real         watchdog_cycles = 400000.0;
  real         eq_reset_length = 26.0;
  real         ring_reset_length = 116.0;

  // test vectors
  logic [23:0] burst_samples [BURSTS * SAMPLES];
  logic [7:0]  burst_slot [BURSTS];
  int          burst_count = BURSTS;
  logic [7:0]  config0 [SLOTS];
  logic [7:0]  config1 [SLOTS];
  logic [23:0] expected0 [BURSTS * WORDS];
  logic [23:0] expected1 [BURSTS * WORDS];

  // verdict
  int          errors = 0;
  int          checks = 0;
  int          beats_checked = 0;
  string       first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("BENCH FAIL: %s", message);
    $error("%s", message);
  endfunction

  // pseudo-random numbers
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // clocks
  initial begin : eq_clock
    real low;
    real high;
    wait (clocks_on);
    low = $floor(eq_period * 500.0 + 0.5) / 1000.0;
    high = eq_period - low;
    forever begin
      #(low) clk_eq = 1'b1;
      #(high) clk_eq = 1'b0;
    end
  end

  initial begin : ring_clock
    wait (clocks_on);
    #(ring_phase);
    forever begin
      #(19.230) clk_ring = 1'b1;
      #(19.231) clk_ring = 1'b0;
    end
  end

  // configuration frames
  function automatic logic [39:0] frame_of(logic [7:0] mask);
    logic [39:0] frame;
    for (int s = 0; s < SLOTS; s++) begin
      frame[5*s +: 5] = mask[s] ? config1[s][4:0] : config0[s][4:0];
    end
    return frame;
  endfunction

  function automatic bit expected_word(logic [39:0] frame, int slot, int file, int beat,
                                       output logic [23:0] word);
    logic [4:0] field;
    field = frame[5*slot +: 5];
    word = 24'd0;
    if (field == config0[slot][4:0]) begin
      word = expected0[file * WORDS + beat];
      return 1'b1;
    end
    if (field == config1[slot][4:0]) begin
      word = expected1[file * WORDS + beat];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // configuration in force on the clk_eq side
  // A reset that hits a copy leaves the old or the new frame in force, so an
  // epoch may hold two candidates until a burst's LLRs tell them apart.
  int          epoch_count = 1;
  int          epoch_parent [EPOCHS];
  logic [39:0] epoch_frame [EPOCHS];
  bit          epoch_either [EPOCHS];
  bit          epoch_resolved [EPOCHS];
  logic [39:0] epoch_choice [EPOCHS][CANDIDATES];
  int          epoch_choices [EPOCHS];
  int          applied_epoch = 0;
  logic [39:0] found [CANDIDATES];
  int          found_count;

  function automatic int new_epoch(int parent, logic [39:0] frame, bit either);
    int e;
    e = epoch_count % EPOCHS;
    epoch_count++;
    epoch_parent[e] = parent;
    epoch_frame[e] = frame;
    epoch_either[e] = either;
    epoch_resolved[e] = 1'b0;
    epoch_choices[e] = 0;
    return e;
  endfunction

  function automatic void add_found(logic [39:0] frame);
    for (int c = 0; c < found_count; c++) begin
      if (found[c] == frame) begin
        return;
      end
    end
    if (found_count < CANDIDATES) begin
      found[found_count] = frame;
      found_count++;
    end
  endfunction

  function automatic void gather(int e);
    int current;
    found_count = 0;
    current = e;
    for (int depth = 0; depth < EPOCHS; depth++) begin
      if (epoch_resolved[current]) begin
        for (int c = 0; c < epoch_choices[current]; c++) begin
          add_found(epoch_choice[current][c]);
        end
        break;
      end
      add_found(epoch_frame[current]);
      if (!epoch_either[current] || epoch_parent[current] < 0) begin
        break;
      end
      current = epoch_parent[current];
    end
  endfunction

  // pending configuration and fetch
  bit          pending_valid = 1'b0;
  bit          pending_either = 1'b0;
  bit          pending_repeat = 1'b0;
  logic [39:0] pending_frame;
  real         pending_ready = 0.0;
  bit          fetch_due = 1'b0;
  real         fetch_time = 0.0;
  int          strobes_applied = 0;
  int          strobe_applied_edge = -1;
  bit          strobe_plan [int];
  bit          strobe_with_first = 1'b0;
  int          strobe_first_edge = -1;

  // clk_eq side state
  int          eq_edge = 0;
  real         eq_edge_time = 0.0;
  bit          eq_in_reset = 1'b0;
  bit          eq_checks = 1'b0;
  int          eq_active_edge = 0;
  int          eq_release_edge = 0;
  real         eq_release_time = -FAR;
  bit          engine_quiet = 1'b1;
  bit          ready_opened = 1'b0;

  // back-pressure stalls at the sample port
  localparam int STALL_LIMIT = 300;
  localparam int RESET_SETTLE = 200;
  int          stall_length = 0;
  int          stall_from = 0;
  int          longest_stall = 0;

  // status and its history
  // Bits in status_loose may hold either value, as a clear may or may not
  // have landed yet.
  int          status_bursts = 0;
  bit          status_cut = 1'b0;
  bit          status_late = 1'b0;
  logic [1:0]  status_loose = 2'b00;
  real         history_time [HISTORY];
  logic [7:0]  history_value [HISTORY];
  logic [1:0]  history_loose [HISTORY];
  int          history_count = 1;

  function automatic logic [7:0] status_value();
    return {6'(status_bursts), status_cut, status_late};
  endfunction

  function automatic void record_status();
    logic [7:0] value;
    int last;
    value = status_value();
    last = (history_count - 1) % HISTORY;
    if (history_value[last] != value || history_loose[last] != status_loose) begin
      history_time[history_count % HISTORY] = $realtime;
      history_value[history_count % HISTORY] = value;
      history_loose[history_count % HISTORY] = status_loose;
      history_count++;
    end
  endfunction

  function automatic void set_status(int bursts, bit cut);
    status_bursts = bursts % 64;
    status_cut = cut;
    record_status();
  endfunction

  // clears in flight, index 0 for late and 1 for cut
  // From a clear update to its bound the clear may land at any time, so a
  // bit that could be set at the update, or is set inside the window, may
  // read either way until then. After the bound it is clear unless an event
  // came inside the window or a ring reset may have dropped the clear, and
  // a read sampled from cleared_from on must show it clear.
  bit          clear_open [2];
  real         clear_end [2];
  bit          clear_prior [2];
  bit          clear_event [2];
  bit          clear_sure [2];
  bit          flag_unknown [2];
  real         cleared_from [2] = '{FAR, FAR};
  int          clear_updates = 0;

  function automatic bit flag_value(int b);
    return b == 1 ? status_cut : status_late;
  endfunction

  function automatic void set_flag(int b, bit value);
    if (b == 1) begin
      status_cut = value;
    end else begin
      status_late = value;
    end
  endfunction

  function automatic void update_loose();
    for (int b = 0; b < 2; b++) begin
      status_loose[b] = flag_unknown[b] || (clear_open[b] && (clear_prior[b] || clear_event[b]));
    end
    record_status();
  endfunction

  function automatic void status_event(int b);
    set_flag(b, 1'b1);
    cleared_from[b] = FAR;
    if (clear_open[b]) begin
      clear_event[b] = 1'b1;
    end else begin
      flag_unknown[b] = 1'b0;
    end
    update_loose();
  endfunction

  // a request whose value is unknown keeps what the window already holds
  function automatic void clear_requested(int b, bit sure, real bound);
    bit possible;
    possible = flag_value(b) || status_loose[b];
    if (sure || !clear_open[b]) begin
      clear_prior[b] = possible;
      clear_event[b] = 1'b0;
      clear_sure[b] = sure;
    end else begin
      clear_prior[b] = clear_prior[b] || possible;
    end
    clear_open[b] = 1'b1;
    clear_end[b] = $realtime + bound;
    update_loose();
  endfunction

  function automatic void close_clears();
    for (int b = 0; b < 2; b++) begin
      if (clear_open[b] && $realtime >= clear_end[b]) begin
        clear_open[b] = 1'b0;
        if (clear_event[b] || (clear_prior[b] && !clear_sure[b])) begin
          flag_unknown[b] = 1'b1;
        end else begin
          set_flag(b, 1'b0);
          flag_unknown[b] = 1'b0;
          if (cleared_from[b] == FAR) begin
            cleared_from[b] = clear_end[b];
          end
        end
        update_loose();
      end
    end
  endfunction

  function automatic void drop_clears();
    for (int b = 0; b < 2; b++) begin
      clear_sure[b] = 1'b0;
    end
  endfunction

  function automatic void reset_status();
    for (int b = 0; b < 2; b++) begin
      clear_open[b] = 1'b0;
      flag_unknown[b] = 1'b0;
      cleared_from[b] = FAR;
    end
    status_late = 1'b0;
    status_loose = 2'b00;
    set_status(0, 1'b0);
  endfunction

  function automatic bit status_seen(logic [7:0] value, real from_time, real to_time);
    int first;
    real stop;
    first = history_count > HISTORY ? history_count - HISTORY : 0;
    for (int i = first; i < history_count; i++) begin
      stop = (i + 1 < history_count) ? history_time[(i + 1) % HISTORY] : FAR;
      if (history_time[i % HISTORY] <= to_time && stop >= from_time
          && ((history_value[i % HISTORY] ^ value) & ~{6'd0, history_loose[i % HISTORY]}) == 8'd0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // sample source
  logic [23:0] source_data [SOURCE_SIZE];
  bit          source_first [SOURCE_SIZE];
  logic [2:0]  source_slot [SOURCE_SIZE];
  int          source_file [SOURCE_SIZE];
  int          source_index [SOURCE_SIZE];
  int          source_head = 0;
  int          source_tail = 0;
  int          source_idle_percent = 0;
  bit          source_withdraw = 1'b0;
  int          source_gap = 0;
  int          offered_position = -1;
  int          offered_file = -1;
  int          offered_index = -1;

  function automatic void push_sample(logic [23:0] data, bit first, logic [2:0] slot,
                                      int file, int index);
    int k;
    k = source_tail % SOURCE_SIZE;
    source_data[k] = data;
    source_first[k] = first;
    source_slot[k] = slot;
    source_file[k] = file;
    source_index[k] = index;
    source_tail++;
  endfunction

  // intake model
  bit          open_burst = 1'b0;
  bit          open_whole = 1'b0;
  int          open_count = 0;
  int          open_file = -1;
  int          open_slot = 0;
  int          open_epoch = 0;
  int          open_edge = 0;
  int          bursts_opened = 0;
  int          bursts_completed = 0;
  int          bursts_sent = 0;
  int          opened_file [RECORDS];
  int          opened_edge [RECORDS];
  int          last_sample_edge [RECORDS];
  int          completed_start [RECORDS];
  int          completed_file [RECORDS];
  int          cuts = 0;
  int          orphans = 0;
  int          dropped = 0;

  // scheduled output bursts
  int          queue_head = 0;
  int          queue_tail = 0;
  int          queue_start [QUEUE_SIZE];
  int          queue_slot [QUEUE_SIZE];
  int          queue_file [QUEUE_SIZE];
  int          queue_epoch [QUEUE_SIZE];
  logic [39:0] queue_choice [QUEUE_SIZE][CANDIDATES];
  int          queue_choices [QUEUE_SIZE];
  logic [CANDIDATES-1:0] queue_alive [QUEUE_SIZE];

  function automatic string config_name(logic [39:0] frame, int slot);
    if (frame[5*slot +: 5] == config0[slot][4:0]) begin
      return "config0";
    end
    if (frame[5*slot +: 5] == config1[slot][4:0]) begin
      return "config1";
    end
    return "no vector set";
  endfunction

  function automatic void take_sample(bit first, logic [2:0] slot);
    if (first) begin
      if (open_burst) begin
        cuts++;
        status_event(1);
        $display("[edge %0d] burst of file burst %0d cut after %0d samples", eq_edge,
                 open_file, open_count);
      end
      open_burst = 1'b1;
      open_count = 1;
      open_file = offered_file;
      open_whole = offered_file >= 0 && offered_index == 0;
      open_slot = int'(slot);
      open_epoch = applied_epoch;
      open_edge = eq_edge;
      opened_file[bursts_opened % RECORDS] = offered_file;
      opened_edge[bursts_opened % RECORDS] = eq_edge;
      bursts_opened++;
      return;
    end
    if (!open_burst) begin
      orphans++;
      return;
    end
    open_count++;
    if (offered_file != open_file || offered_index != open_count - 1) begin
      open_whole = 1'b0;
    end
    if (open_count == SAMPLES) begin
      int q;
      if (!open_whole) begin
        fail($sformatf("bench fault: burst completed at edge %0d has no expected LLRs", eq_edge));
      end
      if (queue_tail - queue_head >= QUEUE_SIZE) begin
        fail("bench fault: output queue overflow");
      end
      q = queue_tail % QUEUE_SIZE;
      queue_start[q] = eq_edge + LATENCY;
      queue_slot[q] = open_slot;
      queue_file[q] = open_file;
      queue_epoch[q] = open_epoch;
      queue_choices[q] = 0;
      queue_alive[q] = '0;
      queue_tail++;
      last_sample_edge[bursts_completed % RECORDS] = eq_edge;
      engine_quiet = 1'b0;
      completed_start[bursts_completed % RECORDS] = eq_edge + LATENCY;
      completed_file[bursts_completed % RECORDS] = open_file;
      bursts_completed++;
      open_burst = 1'b0;
    end
  endfunction

  function automatic void finish_output(int q);
    int e;
    int alive_count;
    int c;
    e = queue_epoch[q];
    alive_count = 0;
    for (c = 0; c < queue_choices[q]; c++) begin
      alive_count += queue_alive[q][c] ? 1 : 0;
    end
    if (alive_count > 0 && alive_count < queue_choices[q]) begin
      epoch_choices[e] = 0;
      for (c = 0; c < queue_choices[q]; c++) begin
        if (queue_alive[q][c]) begin
          epoch_choice[e][epoch_choices[e]] = queue_choice[q][c];
          epoch_choices[e]++;
        end
      end
      epoch_resolved[e] = 1'b1;
    end
    for (c = 0; c < queue_choices[q]; c++) begin
      if (queue_alive[q][c]) begin
        break;
      end
    end
    bursts_sent++;
    set_status(status_bursts + 1, status_cut);
    $display("[edge %0d] burst %0d (file burst %0d, slot %0d) left bit-exact with %s",
             eq_edge, bursts_sent, queue_file[q], queue_slot[q],
             config_name(queue_choice[q][c], queue_slot[q]));
  endfunction

  function automatic void check_stream();
    int q;
    int beat;
    bit known;
    logic [23:0] word;
    logic [23:0] first_word;
    logic [CANDIDATES-1:0] alive;
    string alternatives;
    q = queue_head % QUEUE_SIZE;
    if (queue_head != queue_tail && eq_edge >= queue_start[q]) begin
      beat = eq_edge - queue_start[q];
      if (beat == 0) begin
        gather(queue_epoch[q]);
        queue_choices[q] = found_count;
        for (int c = 0; c < found_count; c++) begin
          queue_choice[q][c] = found[c];
        end
        queue_alive[q] = CANDIDATES'((1 << found_count) - 1);
      end
      if (llr_valid !== 1'b1 || llr_first !== (beat == 0) || llr_slot !== 3'(queue_slot[q])) begin
        fail($sformatf("edge %0d: beat %0d of file burst %0d (last sample at edge %0d) shows valid %b first %b slot %0d, expected 1 %b %0d",
                       eq_edge, beat, queue_file[q], queue_start[q] - LATENCY,
                       llr_valid, llr_first, llr_slot, beat == 0, queue_slot[q]));
      end
      alive = queue_alive[q];
      first_word = 24'd0;
      for (int c = queue_choices[q] - 1; c >= 0; c--) begin
        if (alive[c]) begin
          known = expected_word(queue_choice[q][c], queue_slot[q], queue_file[q], beat, word);
          if (!known) begin
            fail($sformatf("bench fault: slot %0d configuration %h has no vector set",
                           queue_slot[q], queue_choice[q][c][5*queue_slot[q] +: 5]));
          end
          first_word = word;
          if (word !== llr_data) begin
            alive[c] = 1'b0;
          end
        end
      end
      if (alive == '0) begin
        alternatives = "";
        if (queue_choices[q] > 1) begin
          alternatives = " or another candidate configuration's word";
        end
        fail($sformatf("edge %0d: beat %0d of file burst %0d (slot %0d, last sample at edge %0d) carries llr_data %h, expected %h%s",
                       eq_edge, beat, queue_file[q], queue_slot[q], queue_start[q] - LATENCY, llr_data,
                       first_word, alternatives));
      end
      queue_alive[q] = alive;
      checks++;
      beats_checked++;
      if (beat == WORDS - 1) begin
        finish_output(q);
        queue_head++;
      end
      return;
    end
    if (llr_valid !== 1'b0 || llr_first !== 1'b0 || llr_slot !== 3'd0 || llr_data !== 24'd0) begin
      fail($sformatf("edge %0d: LLR stream not idle (valid %b first %b slot %0d data %h) with no beat due",
                     eq_edge, llr_valid, llr_first, llr_slot, llr_data));
    end
    checks++;
  endfunction

  function automatic void apply_strobe();
    strobe_applied_edge = eq_edge;
    if (!pending_valid) begin
      return;
    end
    if (eq_edge_time < pending_ready) begin
      fail($sformatf("bench fault: strobe at edge %0d before the pending configuration is due", eq_edge));
    end
    applied_epoch = new_epoch(applied_epoch, pending_frame, pending_either);
    pending_valid = 1'b0;
    pending_either = 1'b0;
    strobes_applied++;
  endfunction

  // Count a stall only while a sample is offered that is not the 148th of the
  // open burst and no clk_eq reset or fetch is recent, because only the sample
  // queue may then hold smp_ready low. A 148th is excluded whatever its
  // smp_first, as the block cannot see the sample before it decides on ready.
  function automatic void check_stall();
    bit counted;
    counted = smp_valid === 1'b1 && smp_ready === 1'b0
              && !(open_burst && open_count == SAMPLES - 1)
              && !eq_in_reset && !fetch_due && eq_edge > eq_release_edge + RESET_SETTLE;
    if (!counted) begin
      stall_length = 0;
      return;
    end
    if (stall_length == 0) begin
      stall_from = eq_edge;
    end
    stall_length++;
    if (stall_length > longest_stall) begin
      longest_stall = stall_length;
    end
    if (stall_length == STALL_LIMIT + 1) begin
      fail($sformatf("edge %0d: smp_ready low for more than %0d cycles since edge %0d with a sample offered that is not the last of a burst",
                     eq_edge, STALL_LIMIT, stall_from));
    end
    checks++;
  endfunction

  function automatic void eq_step();
    bit acting;

    close_clears();

    // take the configuration fetched after a reset
    if (fetch_due && eq_edge_time >= fetch_time) begin
      applied_epoch = new_epoch(-1, ring_config, 1'b0);
      pending_valid = 1'b0;
      pending_either = 1'b0;
      fetch_due = 1'b0;
    end

    acting = !eq_in_reset && eq_edge >= eq_active_edge;

    // check ready around resets and the LLR stream
    if (eq_checks) begin
      if (eq_in_reset || eq_edge_time < eq_release_time + 2.0 * RING_PERIOD
          || eq_edge <= eq_release_edge + 4) begin
        if (smp_ready !== 1'b0) begin
          fail($sformatf("edge %0d: smp_ready is %b during or just after a clk_eq reset",
                         eq_edge, smp_ready));
        end
        checks++;
      end else if (smp_ready !== 1'b0 && smp_ready !== 1'b1) begin
        fail($sformatf("edge %0d: smp_ready is unknown", eq_edge));
      end else if (engine_quiet && ready_opened && smp_ready !== 1'b1) begin
        // With no burst in the engine no phase holds the sample memory, so
        // the queue drains every cycle and ready has no reason to fall.
        fail($sformatf("edge %0d: smp_ready fell with no burst in the engine since the clk_eq reset",
                       eq_edge));
      end else if (engine_quiet && smp_ready === 1'b1) begin
        ready_opened = 1'b1;
      end
      check_stall();
      check_stream();
    end

    // apply a strobe ahead of a first sample at the same edge
    if (acting && frame_strobe) begin
      apply_strobe();
    end

    // accept a sample
    if (smp_valid && smp_ready === 1'b1 && acting) begin
      take_sample(smp_first, smp_slot);
      if (source_head == offered_position && source_head != source_tail) begin
        source_head++;
      end
    end
  endfunction

  always @(posedge clk_eq) begin
    bit offer;
    bit strobe_next;
    int k;

    eq_edge = eq_edge + 1;
    eq_edge_time = $realtime;
    eq_step();

    // drive the next sample and strobe
    strobe_next = strobe_plan.exists(eq_edge + 1);
    if (source_gap > 0) begin
      source_gap--;
    end
    offer = source_head != source_tail && source_gap == 0;
    if (offer && source_idle_percent > 0 && random_below(100) < source_idle_percent) begin
      offer = 1'b0;
      source_gap = random_below(10) == 0 ? random_below(600) : random_below(4);
    end
    if (offer && source_withdraw && smp_valid && smp_ready !== 1'b1 && random_below(3) == 0) begin
      offer = 1'b0;
    end
    if (offer) begin
      k = source_head % SOURCE_SIZE;
      offered_position = source_head;
      offered_file = source_file[k];
      offered_index = source_index[k];
      smp_valid <= 1'b1;
      smp_first <= source_first[k];
      smp_slot <= source_slot[k];
      smp_i <= source_data[k][11:0];
      smp_q <= source_data[k][23:12];
      if (strobe_with_first && source_first[k]) begin
        strobe_next = 1'b1;
        strobe_with_first = 1'b0;
        strobe_first_edge = eq_edge + 1;
      end
    end else begin
      offered_position = -1;
      smp_valid <= 1'b0;
      smp_first <= 1'(random_word());
      smp_slot <= 3'(random_word());
      smp_i <= 12'(random_word());
      smp_q <= 12'(random_word());
    end
    frame_strobe <= strobe_next;
  end

  // clk_eq reset pin
  always @(negedge rst_eq_n) begin
    eq_in_reset = 1'b1;
    ready_opened = 1'b0;
    eq_checks = 1'b1;
    eq_active_edge = NEVER;
    dropped += queue_tail - queue_head + (open_burst ? 1 : 0);
    queue_head = queue_tail;
    open_burst = 1'b0;
    pending_valid = 1'b0;
    pending_either = 1'b0;
    fetch_due = 1'b0;
    reset_status();
  end

  always @(posedge rst_eq_n) begin
    if (eq_checks) begin
      eq_in_reset = 1'b0;
      engine_quiet = 1'b1;
      eq_release_edge = eq_edge;
      eq_release_time = $realtime;
      eq_active_edge = eq_edge + 3;
      fetch_due = 1'b1;
      fetch_time = $realtime + 2.0 * eq_period + 2.0 * RING_PERIOD;
    end
  end

  // register ring model
  typedef enum int {RING_IDLE, RING_SHIFT, RING_UPDATE} ring_action_t;

  int           ring_edge = 0;
  real          ring_edge_time = 0.0;
  bit           ring_in_reset = 1'b0;
  bit           ring_checks = 1'b0;
  int           ring_active_edge = 0;
  logic [47:0]  chain = {8'd0, RING_RESET_CONFIG};
  int           chain_tag [48];
  logic [39:0]  ring_config = RING_RESET_CONFIG;
  ring_action_t ring_action = RING_IDLE;
  logic         ring_action_bit = 1'b0;
  real          ring_action_time = 0.0;
  int           updates_sampled = 0;
  real          update_sample_time = 0.0;
  logic [7:0]   capture = 8'd0;
  logic [7:0]   capture_mask = 8'd0;
  real          capture_from = 0.0;
  real          capture_update = 0.0;
  bit           loaded_known [8];
  bit           loaded_value [8];
  real          capture_to = 0.0;
  int           status_reads = 0;
  logic [7:0]   last_status = 8'd0;

  initial begin
    for (int i = 0; i < 48; i++) begin
      chain_tag[i] = -1;
    end
  end

  function automatic void config_update(logic [39:0] frame, real sampled);
    if (eq_in_reset || fetch_due) begin
      return;
    end
    pending_valid = 1'b1;
    pending_either = 1'b0;
    pending_repeat = 1'b0;
    pending_frame = frame;
    pending_ready = sampled + 4.0 * RING_PERIOD + 4.0 * eq_period;
  endfunction

  function automatic void check_status_read();
    status_reads++;
    last_status = capture;
    if (!status_seen(capture, capture_from, capture_to)) begin
      fail($sformatf("ring edge %0d: status %b (bursts %0d cut %b late %b) was not held within 8 clk_ring plus 8 clk_eq cycles before the update",
                     ring_edge, capture, capture[7:2], capture[1], capture[0]));
    end
    if (capture[0]) begin
      fail($sformatf("ring edge %0d: status bit late is set", ring_edge));
    end
    for (int b = 0; b < 2; b++) begin
      if (capture[b] && capture_update >= cleared_from[b] - 0.01) begin
        fail($sformatf("ring edge %0d: status bit %s read set by an update sampled %0.1f ns after the bound of its clear",
                       ring_edge, b == 1 ? "cut" : "late", capture_update - cleared_from[b]));
      end
    end
    checks++;
  endfunction

  // bounds from a clear update to the read that must show the bit cleared
  function automatic real clear_bound(bit copy_in_flight);
    if (copy_in_flight) begin
      return 18.0 * RING_PERIOD + 19.0 * eq_period;
    end
    return 16.0 * RING_PERIOD + 14.0 * eq_period;
  endfunction

  function automatic real copy_span();
    return 8.0 * RING_PERIOD + 8.0 * eq_period;
  endfunction

  // value of a status bit through a time window, if it held one value
  function automatic bit status_settled(int index, real from_time, real to_time, output bit value);
    int first;
    bit seen;
    real stop;
    first = history_count > HISTORY ? history_count - HISTORY : 0;
    seen = 1'b0;
    value = 1'b0;
    for (int i = first; i < history_count; i++) begin
      stop = (i + 1 < history_count) ? history_time[(i + 1) % HISTORY] : FAR;
      if (history_time[i % HISTORY] <= to_time && stop >= from_time) begin
        if (index < 2 && history_loose[i % HISTORY][index]) begin
          return 1'b0;
        end
        if (seen && history_value[i % HISTORY][index] != value) begin
          return 1'b0;
        end
        seen = 1'b1;
        value = history_value[i % HISTORY][index];
      end
    end
    return seen;
  endfunction

  // take a clear update's request from bits 41 and 40 of the chain
  // Bits that an update loaded hold the status, which is known where it
  // held still through the window of the status copy. A clear sampled while
  // the clk_eq domain is in reset or fetching lands before smp_ready rises,
  // so no event can follow it. A copy counts as in flight for eight cycles
  // of each clock after an update or a fetch.
  function automatic void take_clear(bit in_flight);
    real bound;
    bit sure;
    bit value;
    if (eq_in_reset || fetch_due) begin
      return;
    end
    clear_updates++;
    bound = in_flight ? clear_bound(1'b1) : clear_bound(1'b0);
    for (int b = 0; b < 2; b++) begin
      if (chain_tag[40 + b] >= 0) begin
        sure = loaded_known[chain_tag[40 + b]];
        value = loaded_value[chain_tag[40 + b]];
      end else begin
        sure = 1'b1;
        value = chain[40 + b];
      end
      if (value || !sure) begin
        clear_requested(b, sure, bound);
      end
    end
  endfunction

  function automatic void ring_step();
    bit in_flight;
    close_clears();

    // check ring_so against the chain
    if (ring_checks) begin
      if (chain_tag[0] < 0) begin
        if (ring_so !== chain[0]) begin
          fail($sformatf("ring edge %0d: ring_so is %b, chain[0] should be %b", ring_edge,
                         ring_so, chain[0]));
        end
        checks++;
      end else begin
        capture[chain_tag[0]] = ring_so;
        capture_mask[chain_tag[0]] = 1'b1;
        if (capture_mask == 8'hff) begin
          capture_mask = 8'd0;
          check_status_read();
        end
      end
    end

    // apply the action sampled at the previous edge
    if (ring_action == RING_UPDATE) begin
      ring_config = chain[39:0];
      for (int i = 40; i < 48; i++) begin
        chain_tag[i] = i - 40;
        chain[i] = 1'b0;
      end
      capture_mask = 8'd0;
      capture_from = ring_action_time - 8.0 * RING_PERIOD - 8.0 * eq_period;
      capture_update = ring_action_time;
      for (int i = 0; i < 8; i++) begin
        loaded_known[i] = status_settled(i, capture_from, ring_edge_time, loaded_value[i]);
      end
      capture_to = ring_edge_time;
      config_update(chain[39:0], ring_action_time);
    end else if (ring_action == RING_SHIFT) begin
      chain = {ring_action_bit, chain[47:1]};
      for (int i = 0; i < 47; i++) begin
        chain_tag[i] = chain_tag[i + 1];
      end
      chain_tag[47] = -1;
    end

    // sample this edge's inputs
    ring_action = RING_IDLE;
    if (!ring_in_reset && ring_edge >= ring_active_edge) begin
      if (ring_update) begin
        ring_action = RING_UPDATE;
        in_flight = (updates_sampled > 0 && ring_edge_time < update_sample_time + copy_span())
                    || ring_edge_time < fetch_time + copy_span();
        updates_sampled++;
        update_sample_time = ring_edge_time;
        if (ring_shift) begin
          take_clear(in_flight);
        end
      end else if (ring_shift) begin
        ring_action = RING_SHIFT;
      end
      ring_action_bit = ring_si;
      ring_action_time = ring_edge_time;
    end
  endfunction

  always @(posedge clk_ring) begin
    ring_edge = ring_edge + 1;
    ring_edge_time = $realtime;
    ring_step();
  end

  // clk_ring reset pin
  always @(negedge rst_ring_n) begin
    ring_in_reset = 1'b1;
    ring_checks = 1'b1;
    ring_active_edge = NEVER;
    // An update that has acted is copied after the reset, so it must still arrive. One
    // sampled at the last edge has not acted and may be dropped.
    if (pending_valid && $realtime < pending_ready) begin
      pending_repeat = 1'b1;
      pending_ready = FAR;
    end else if (ring_action == RING_UPDATE && !eq_in_reset && !fetch_due) begin
      pending_valid = 1'b1;
      pending_either = 1'b1;
      pending_frame = chain[39:0];
      pending_ready = FAR;
    end
    ring_action = RING_IDLE;
    drop_clears();
    chain = {8'd0, RING_RESET_CONFIG};
    for (int i = 0; i < 48; i++) begin
      chain_tag[i] = -1;
    end
    capture_mask = 8'd0;
    ring_config = RING_RESET_CONFIG;
  end

  always @(posedge rst_ring_n) begin
    if (ring_checks) begin
      ring_in_reset = 1'b0;
      ring_active_edge = ring_edge + 3;
      if (pending_valid && (pending_either || pending_repeat)) begin
        pending_ready = $realtime + 8.0 * RING_PERIOD + 9.0 * eq_period;
      end
      pending_repeat = 1'b0;
    end
  end

  // watchdog
  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_cycles * eq_period);
    fail($sformatf("watchdog: test %s still running after %0.0f clk_eq cycles", test,
                   watchdog_cycles));
    $finish;
  end

  // source helpers
  task automatic push_burst(int file);
    @(negedge clk_eq);
    for (int n = 0; n < SAMPLES; n++) begin
      push_sample(burst_samples[file * SAMPLES + n], n == 0, 3'(burst_slot[file]), file, n);
    end
  endtask

  task automatic push_part(int file, int from, int count);
    @(negedge clk_eq);
    for (int n = from; n < from + count; n++) begin
      push_sample(burst_samples[file * SAMPLES + n], n == 0, 3'(burst_slot[file]), file, n);
    end
  endtask

  task automatic push_orphans(int count);
    @(negedge clk_eq);
    for (int n = 0; n < count; n++) begin
      push_sample(24'(random_word()), 1'b0, 3'(random_word()), -1, -1);
    end
  endtask

  task automatic wait_until_edge(int target);
    while (eq_edge < target) begin
      @(negedge clk_eq);
    end
  endtask

  task automatic wait_source_empty();
    @(negedge clk_eq);
    while (source_head != source_tail) begin
      @(negedge clk_eq);
    end
  endtask

  task automatic wait_opened(int count);
    @(negedge clk_eq);
    while (bursts_opened < count) begin
      @(negedge clk_eq);
    end
  endtask

  task automatic wait_completed(int count);
    @(negedge clk_eq);
    while (bursts_completed < count) begin
      @(negedge clk_eq);
    end
  endtask

  task automatic wait_sent(int count);
    @(negedge clk_eq);
    while (bursts_sent < count) begin
      @(negedge clk_eq);
    end
  endtask

  task automatic wait_drained();
    @(negedge clk_eq);
    while (source_head != source_tail || queue_head != queue_tail) begin
      @(negedge clk_eq);
    end
    repeat (4) @(negedge clk_eq);
  endtask

  task automatic wait_ready_steady(int count);
    int run;
    run = 0;
    while (run < count) begin
      @(posedge clk_eq);
      run = smp_ready === 1'b1 ? run + 1 : 0;
    end
    @(negedge clk_eq);
  endtask

  // strobe helpers
  task automatic strobe();
    int target;
    @(negedge clk_eq);
    while (pending_valid && $realtime + 1.5 * eq_period < pending_ready) begin
      @(negedge clk_eq);
    end
    target = eq_edge + 2;
    strobe_plan[target] = 1'b1;
    wait_until_edge(target);
  endtask

  task automatic strobe_at(int target);
    @(negedge clk_eq);
    while (eq_edge + 2 < target) begin
      @(negedge clk_eq);
    end
    if (eq_edge + 2 > target) begin
      fail($sformatf("bench fault: strobe for edge %0d placed too late", target));
    end
    strobe_plan[target] = 1'b1;
    wait_until_edge(target);
  endtask

  // register ring host
  logic [39:0] host_config = RING_RESET_CONFIG;
  bit          ring_abort = 1'b0;
  bit          ordinary_updates = 1'b0;

  task automatic ring_idle(int count);
    repeat (count) begin
      @(posedge clk_ring);
      ring_shift <= 1'b0;
      ring_update <= 1'b0;
      ring_si <= 1'(random_word());
    end
  endtask

  task automatic ring_shift_frame(logic [39:0] frame);
    logic [47:0] bits;
    bits = {8'(random_word()), frame};
    for (int k = 0; k < 48 && !ring_abort; k++) begin
      @(posedge clk_ring);
      ring_shift <= 1'b1;
      ring_update <= 1'b0;
      ring_si <= bits[k];
    end
  endtask

  task automatic ring_pulse_update();
    if (ring_abort) begin
      return;
    end
    @(posedge clk_ring);
    ring_update <= 1'b1;
    ring_shift <= ordinary_updates ? 1'b0 : 1'(random_word());
    ring_si <= 1'(random_word());
  endtask

  // return once the model has taken the update
  task automatic ring_apply();
    ring_pulse_update();
    ring_idle(2);
    @(negedge clk_ring);
  endtask

  task automatic ring_write(logic [39:0] frame);
    ring_shift_frame(frame);
    host_config = frame;
    ring_apply();
  endtask

  task automatic ring_read();
    int reads;
    reads = status_reads;
    ring_pulse_update();
    ring_shift_frame(host_config);
    ring_idle(2);
    for (int k = 0; k < 8 && status_reads == reads && !ring_abort; k++) begin
      @(posedge clk_ring);
    end
    if (status_reads == reads && !ring_abort) begin
      fail("bench fault: status read did not complete");
    end
  endtask

  task automatic show_status(string when);
    $display("[edge %0d] status %s: bursts %0d cut %b late %b", eq_edge, when, last_status[7:2],
             last_status[1], last_status[0]);
  endtask

  // reset helpers
  function automatic bit near_ring_edge(real at);
    real phase;
    phase = at - ring_edge_time;
    while (phase >= RING_PERIOD) begin
      phase -= RING_PERIOD;
    end
    return phase < 0.1 || phase > RING_PERIOD - 0.1;
  endfunction

  // keep a reset edge that is asynchronous to clk_ring clear of its rising edges
  function automatic real ring_safe(real delay);
    real shifted;
    shifted = delay;
    while (near_ring_edge($realtime + shifted) || near_ring_edge($realtime + shifted + ring_reset_length)) begin
      shifted += 0.25;
    end
    return shifted;
  endfunction

  task automatic pulse_eq_reset(real length);
    @(posedge clk_eq);
    #(0.37 * eq_period);
    rst_eq_n = 1'b0;
    #(length);
    rst_eq_n = 1'b1;
  endtask

  task automatic start_up(logic [39:0] frame);
    #(2.0);
    rst_eq_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    #(ring_safe(5.0));
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    ring_write(frame);
    ring_idle(2);
    @(posedge clk_eq);
    #(0.37 * eq_period);
    rst_eq_n = 1'b1;
    @(negedge clk_eq);
    while (smp_ready !== 1'b1) begin
      @(negedge clk_eq);
    end
    $display("[edge %0d] out of reset, smp_ready high", eq_edge);
  endtask

  // drain, read the status and compare it with the model
  task automatic check_end(string when);
    wait_drained();
    ring_idle(12);
    ring_read();
    show_status(when);
    if (((last_status ^ status_value()) & ~{6'd0, status_loose}) != 8'd0) begin
      fail($sformatf("status %s is %b, expected bursts %0d cut %s late %s", when, last_status,
                     status_bursts, status_loose[1] ? "x" : (status_cut ? "1" : "0"),
                     status_loose[0] ? "x" : (status_late ? "1" : "0")));
    end
  endtask

  // end of the run, after the phases that follow its checked first part
  task automatic finish_run();
    check_end("at the end");
    if (has_phases()) begin
      $display("[edge %0d] first part of test %s passed its checks with %0d errors", eq_edge, test, errors);
      run_phases();
      check_end("after the clear phases");
    end
    $display("%0d checks, %0d beats, %0d bursts sent, %0d dropped, %0d cut, %0d orphan samples, %0d strobes applied",
             checks, beats_checked, bursts_sent, dropped, cuts, orphans, strobes_applied);
    $display("longest smp_ready stall %0d cycles with a sample offered (limit %0d)", longest_stall,
             STALL_LIMIT);
    if (errors == 0 && checks > 0 && beats_checked > 0) begin
      $display("BENCH PASS");
    end else if (errors == 0) begin
      $display("BENCH FAIL: nothing was checked");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  function automatic int measured_burst_cycles(int first, int last);
    return (last_sample_edge[last] - last_sample_edge[first] + (last - first) / 2) / (last - first);
  endfunction

  // engine phase placement
  // Phases are placed by time after the last sample, from the correlation
  // length of the default lane count and the measured processing time.
  localparam int LANES = 6;
  localparam int WHITEN_CYCLES = 312;
  localparam int TRELLIS_CYCLES = 345;

  function automatic int correlation_cycles(int positions);
    int sweeps;
    int last_lanes;
    sweeps = (91 + LANES - 1) / LANES;
    last_lanes = 91 - (sweeps - 1) * LANES;
    return (sweeps - 1) * (positions + LANES - 5) + positions + last_lanes + 8;
  endfunction

  function automatic int solve_estimate(int processing);
    return (processing - correlation_cycles(26) - 2 * correlation_cycles(148)
            - 3 * (WHITEN_CYCLES + TRELLIS_CYCLES)) / 3;
  endfunction

  function automatic int whitening_start(int pass, int solve_cycles);
    int start;
    start = 1 + correlation_cycles(26) + 1 + solve_cycles;
    for (int p = 2; p <= pass; p++) begin
      start += WHITEN_CYCLES + TRELLIS_CYCLES + correlation_cycles(148) + 1 + solve_cycles;
    end
    return start;
  endfunction

  // +test=workload, sustained throughput
  task automatic run_workload();
    int processing;
    int solve_cycles;
    int last;
    int file;

    start_up(frame_of(8'h00));
    for (int b = 0; b < BURSTS; b++) begin
      push_burst(b);
    end
    wait_drained();
    processing = measured_burst_cycles(0, BURSTS - 1);
    $display("FIGURE burst_cycles %0d", processing);

    // offer a whole burst while whitening holds the sample memory
    // The source stays busy through the phase, so the queue fills and every
    // back-pressure stall of the whitening filter shows at smp_ready.
    solve_cycles = solve_estimate(processing);
    file = 3;
    push_burst(file);
    for (int pass = 1; pass <= 3; pass++) begin
      wait_completed(bursts_completed + 1);
      last = last_sample_edge[(bursts_completed - 1) % RECORDS];
      wait_until_edge(last + whitening_start(pass, solve_cycles) + 8);
      $display("[edge %0d] burst offered in the whitening of pass %0d", eq_edge, pass);
      file = (file + 5) % burst_count;
      push_burst(file);
    end
    finish_run();
  endtask

  // +test=stalls, idle gaps and withdrawn samples
  task automatic run_stalls();
    logic [7:0] mask;
    mask = 8'(random_word());
    $display("configuration mask %h", mask);
    start_up(frame_of(mask));
    source_idle_percent = 25;
    source_withdraw = 1'b1;
    for (int n = 0; n < 10; n++) begin
      push_burst(random_below(burst_count));
      if (random_below(3) == 0) begin
        wait_source_empty();
        repeat (random_below(3000)) @(negedge clk_eq);
      end
      if (random_below(4) == 0) begin
        strobe();
      end
    end
    finish_run();
  endtask

  // +test=cuts, bursts cut short or started twice, stray samples
  task automatic run_cuts();
    start_up(frame_of(8'h00));
    push_orphans(25);
    wait_source_empty();
    ring_read();
    show_status("after stray samples");
    push_part(3, 0, 60);
    push_burst(1);
    push_orphans(30);
    push_part(2, 0, 100);
    push_burst(2);
    push_part(6, 0, 147);
    push_burst(7);
    wait_source_empty();
    ring_read();
    show_status("after three cuts");
    if (cuts != 3) begin
      fail($sformatf("bench fault: %0d cuts instead of 3", cuts));
    end
    push_orphans(5);
    push_burst(9);
    finish_run();
  endtask

  // +test=config, configuration changes under bursts in flight
  task automatic run_config();
    logic [7:0] mask;
    logic [7:0] first_mask;
    logic [7:0] second_mask;
    int files [7] = '{2, 9, 14, 10, 6, 1, 15};
    int offsets [6];
    string phases [6] = '{"intake", "early", "mid", "late", "output pending", "output"};
    int processing;
    int last;
    int target;
    int tries;

    mask = 8'h00;
    start_up(frame_of(mask));

    // measure the processing time
    push_burst(1);
    push_burst(15);
    wait_completed(2);
    processing = last_sample_edge[1] - last_sample_edge[0];
    $display("processing time about %0d cycles", processing);
    offsets = '{0, 20, processing / 2, processing - 300, (processing + LATENCY) / 2, LATENCY + 14};

    // strobe in each phase of a burst in flight
    for (int p = 0; p < 6; p++) begin
      mask = ~mask;
      ring_write(frame_of(mask));
      if (p == 0) begin
        while ($realtime < pending_ready + 2.0 * eq_period) begin
          @(negedge clk_eq);
        end
        push_burst(files[0]);
        @(negedge clk_eq);
        while (!(open_burst && open_file == files[0] && open_count >= 70)) begin
          @(negedge clk_eq);
        end
        strobe();
      end else begin
        wait_completed(bursts_opened);
        last = last_sample_edge[(bursts_completed - 1) % RECORDS];
        target = last + offsets[p];
        strobe_at(target);
      end
      $display("[edge %0d] strobe in the %s phase of file burst %0d", eq_edge, phases[p], files[p]);
      push_burst(files[p + 1]);
      wait_opened(bursts_opened + 1);
    end

    // strobe at the edge of a first sample
    mask = ~mask;
    ring_write(frame_of(mask));
    wait_source_empty();
    tries = 0;
    do begin
      while (pending_valid && $realtime + 1.5 * eq_period < pending_ready) begin
        @(negedge clk_eq);
      end
      wait_ready_steady(4);
      strobe_with_first = 1'b1;
      push_burst(tries == 0 ? 9 : 1);
      wait_opened(bursts_opened + 1);
      tries++;
    end while (strobe_first_edge != opened_edge[(bursts_opened - 1) % RECORDS] && tries < 3);
    if (strobe_first_edge != opened_edge[(bursts_opened - 1) % RECORDS]) begin
      fail("a strobe could not be placed at the edge of a first sample");
    end
    $display("[edge %0d] strobe with the first sample of a burst", strobe_first_edge);

    // two updates before one strobe
    first_mask = mask ^ 8'h80;
    second_mask = mask ^ 8'h02;
    ring_write(frame_of(first_mask));
    ring_idle(3);
    ring_write(frame_of(second_mask));
    strobe();
    mask = second_mask;
    push_burst(9);
    push_burst(7);
    wait_opened(bursts_opened + 2);
    $display("[edge %0d] two updates before one strobe", eq_edge);

    // strobe with nothing pending
    strobe();
    push_burst(2);
    finish_run();
  endtask

  // +test=eq_reset, clk_eq reset alone in mid-traffic
  task automatic run_eq_reset();
    int q;
    int release_edge;
    start_up(frame_of(8'h00));
    push_part(0, 0, 50);
    push_burst(1);
    push_burst(15);
    push_burst(2);
    push_part(6, 0, 80);
    ring_write(frame_of(8'hff));
    wait_sent(1);
    ring_idle(20);
    ring_read();
    show_status("before the reset");

    // reset in the middle of the second burst's beats
    @(negedge clk_eq);
    q = queue_head % QUEUE_SIZE;
    while (!(queue_head != queue_tail && queue_file[q] == 15 && eq_edge >= queue_start[q] + 14)) begin
      @(negedge clk_eq);
      q = queue_head % QUEUE_SIZE;
    end
    push_part(6, 80, SAMPLES - 80);
    $display("[edge %0d] clk_eq reset during beats, processing and intake", eq_edge);
    @(posedge clk_eq);
    #(0.37 * eq_period);
    rst_eq_n = 1'b0;
    #(eq_reset_length);
    rst_eq_n = 1'b1;
    release_edge = eq_edge;
    strobe_plan[release_edge + 2] = 1'b1;
    strobe_plan[release_edge + 3] = 1'b1;
    wait_source_empty();
    ring_idle(20);
    ring_read();
    show_status("after the reset");

    // the fetched configuration applies at once
    push_burst(7);
    push_burst(9);
    finish_run();
  endtask

  // +test=ring_reset, clk_ring reset alone in mid-traffic
  task automatic run_ring_reset();
    start_up(frame_of(8'h00));
    ring_write(frame_of(8'hff));
    strobe();
    push_burst(1);
    push_burst(15);
    push_burst(14);
    wait_opened(2);

    // reset while a frame is being shifted in
    fork
      ring_shift_frame(frame_of(8'h3c));
      begin
        repeat (20) @(posedge clk_ring);
        ring_abort = 1'b1;
        @(posedge clk_ring);
        #(ring_safe(0.37 * RING_PERIOD));
        rst_ring_n = 1'b0;
        #(ring_reset_length);
        rst_ring_n = 1'b1;
      end
    join
    ring_abort = 1'b0;
    host_config = RING_RESET_CONFIG;
    $display("[edge %0d] clk_ring reset during a frame shift", eq_edge);

    // shift at the second edge after release is ignored, from the third on taken
    @(posedge clk_ring);
    ring_shift <= 1'b1;
    ring_si <= 1'b1;
    ring_shift_frame(frame_of(8'h5a));
    ring_idle(1);
    host_config = frame_of(8'h5a);

    // nothing is pending after the reset, so a strobe changes nothing
    strobe();
    push_burst(2);
    wait_opened(bursts_opened + 1);
    $display("[edge %0d] strobe with nothing pending after the clk_ring reset", eq_edge);

    // apply the shifted frame
    ring_apply();
    strobe();
    push_burst(6);
    push_burst(10);
    push_burst(7);
    finish_run();
  endtask

  // +test=both_resets, both resets together from a random state
  bit stop_random = 1'b0;

  task automatic random_source();
    int choice;
    while (!stop_random) begin
      choice = random_below(20);
      if (choice < 14) begin
        push_burst(random_below(BURSTS));
      end else if (choice < 17) begin
        push_part(random_below(BURSTS), 0, 1 + random_below(SAMPLES - 1));
      end else begin
        push_orphans(1 + random_below(40));
      end
      for (int n = random_below(4000); n > 0 && !stop_random; n--) begin
        @(negedge clk_eq);
      end
      while (source_tail - source_head > 200 && !stop_random) begin
        @(negedge clk_eq);
      end
    end
  endtask

  task automatic random_ring();
    int choice;
    while (!stop_random) begin
      choice = random_below(10);
      if (choice < 4) begin
        ring_write(frame_of(8'(random_word())));
      end else if (choice < 6) begin
        ring_read();
      end else if (choice < 8) begin
        strobe();
      end else begin
        for (int n = random_below(200); n > 0 && !stop_random; n--) begin
          @(posedge clk_ring);
        end
      end
    end
  endtask

  task automatic run_both_resets();
    int duration;
    real phase;
    start_up(frame_of(8'(random_word())));
    duration = 3000 + random_below(30000);
    phase = 0.05 + 0.9 * real'(random_below(1000)) / 1000.0;
    source_idle_percent = random_below(2) * 20;
    fork
      random_source();
      random_ring();
      begin
        repeat (duration) @(posedge clk_eq);
        stop_random = 1'b1;
        ring_abort = 1'b1;
        #(ring_safe(phase * eq_period));
        $display("[edge %0d] both resets together", eq_edge);
        rst_eq_n = 1'b0;
        rst_ring_n = 1'b0;
        #(eq_reset_length);
        rst_eq_n = 1'b1;
        #(ring_reset_length - eq_reset_length);
        rst_ring_n = 1'b1;
      end
    join
    ring_abort = 1'b0;
    source_idle_percent = 0;
    @(negedge clk_eq);
    source_tail = source_head;
    host_config = RING_RESET_CONFIG;
    ring_idle(4);

    // slot 0 runs on the reset configuration
    push_burst(random_below(2) * 8);
    ring_write(frame_of(8'(random_word())));
    strobe();
    push_burst(random_below(BURSTS));
    push_burst(random_below(BURSTS));
    finish_run();
  endtask

  // +test=transfer_ring, clk_ring reset in each cycle of a configuration copy
  task automatic run_transfer_ring();
    int pairs [8] = '{1, 15, 2, 14, 9, 7, 10, 6};
    int points;
    logic [7:0] mask;
    int sampled;
    mask = 8'h00;
    start_up(frame_of(mask));
    points = int'($ceil((4.0 * RING_PERIOD + 6.0 * eq_period) / eq_period)) + 1;
    for (int k = 0; k < points; k++) begin
      mask = ~mask;
      sampled = updates_sampled;
      fork
        ring_write(frame_of(mask));
        begin
          wait (updates_sampled > sampled);
          repeat (k) @(posedge clk_eq);
          #(ring_safe(0.37 * eq_period));
          rst_ring_n = 1'b0;
          #(ring_reset_length);
          rst_ring_n = 1'b1;
        end
      join
      host_config = RING_RESET_CONFIG;
      $display("[edge %0d] clk_ring reset %0d clk_eq cycles after update %0d", eq_edge, k,
               updates_sampled);
      ring_idle(4);
      strobe();
      push_burst(pairs[(2 * k) % 8]);
      push_burst(pairs[(2 * k + 1) % 8]);
      wait_opened(bursts_opened + 2);
    end
    finish_run();
  endtask

  // +test=transfer_eq, clk_eq reset in each cycle of a configuration and status copy
  task automatic run_transfer_eq();
    int observers [8] = '{1, 15, 2, 14, 9, 7, 10, 6};
    int points;
    logic [7:0] mask;
    logic [7:0] other;
    int sampled;
    int offset;
    real beat_time;
    real target;
    mask = 8'h00;
    start_up(frame_of(mask));
    points = int'($ceil((4.0 * RING_PERIOD + 6.0 * eq_period) / eq_period)) + 1;
    for (int k = 0; k < points; k++) begin
      // rebuild a status with several bits set
      push_part(3, 0, 10);
      push_burst(observers[k % 8]);
      wait_completed(bursts_completed + 1);
      beat_time = eq_edge_time + real'(completed_start[(bursts_completed - 1) % RECORDS] + WORDS - 1 - eq_edge) * eq_period;

      // land the update so that the reset also falls in the status copy
      offset = 1 + (7 * k) % 40;
      target = beat_time + real'(offset - k) * eq_period;
      while ($realtime + 50.0 * RING_PERIOD < target) begin
        @(posedge clk_ring);
      end
      mask = ~mask;
      sampled = updates_sampled;
      fork
        begin
          ring_write(frame_of(mask));
          ring_shift_frame(frame_of(mask));
          ring_idle(2);
        end
        begin
          wait (updates_sampled > sampled);
          repeat (k) @(posedge clk_eq);
          #(0.37 * eq_period);
          rst_eq_n = 1'b0;
          #(eq_reset_length);
          rst_eq_n = 1'b1;
        end
      join
      $display("[edge %0d] clk_eq reset %0d clk_eq cycles after update %0d, %0.1f after the last beat",
               eq_edge, k, updates_sampled, (eq_release_time - eq_reset_length - beat_time) / eq_period);
      ring_idle(4);
      ring_read();
    end

    // two updates while the clk_eq domain is in reset
    push_burst(observers[points % 8]);
    wait_sent(bursts_sent + 1);
    mask = 8'h0f;
    other = 8'hf0;
    @(posedge clk_eq);
    #(0.37 * eq_period);
    rst_eq_n = 1'b0;
    ring_write(frame_of(mask));
    ring_write(frame_of(other));
    @(posedge clk_eq);
    #(0.37 * eq_period);
    rst_eq_n = 1'b1;
    $display("[edge %0d] two updates during a clk_eq reset", eq_edge);
    push_burst(9);
    push_burst(15);
    wait_sent(bursts_sent + 2);

    // update sampled while the fetch after a reset is in progress
    mask = 8'h3c;
    fork
      ring_write(frame_of(mask));
      begin
        repeat (48) @(posedge clk_ring);
        pulse_eq_reset(eq_reset_length);
      end
    join
    $display("[edge %0d] update %0d sampled %0.1f clk_eq cycles after a clk_eq reset ended", eq_edge,
             updates_sampled, (update_sample_time - eq_release_time) / eq_period);
    wait_ready_steady(2);
    ring_idle(8);
    strobe();
    push_burst(2);
    push_burst(6);
    finish_run();
  endtask

  // +test=phase_resets, clk_eq reset in the middle of every engine phase
  task automatic run_phase_resets();
    string names [5] = '{"correlation", "solve", "whitening", "forward recursion", "backward recursion"};
    int offsets [16];
    string labels [16];
    int processing;
    int solve_cycles;
    int start;
    int length;
    int points;
    int file;
    int last;

    start_up(frame_of(8'h00));
    file = 0;

    // measure the processing time
    push_burst(file % burst_count);
    push_burst((file + 1) % burst_count);
    file += 2;
    wait_completed(2);
    processing = last_sample_edge[1] - last_sample_edge[0];
    solve_cycles = solve_estimate(processing);
    $display("processing time %0d cycles, solve about %0d cycles a pass", processing, solve_cycles);

    // place a reset in the middle of each phase, and at the end of the LLR writes
    points = 0;
    start = 1;
    for (int p = 1; p <= 3; p++) begin
      for (int phase = 0; phase < 5; phase++) begin
        case (phase)
          0: length = correlation_cycles(p == 1 ? 26 : 148) + 1;
          1: length = solve_cycles;
          2: length = WHITEN_CYCLES;
          default: length = TRELLIS_CYCLES / 2;
        endcase
        offsets[points] = start + length / 2;
        labels[points] = $sformatf("%s of pass %0d", names[phase], p);
        points++;
        start += length;
      end
    end
    offsets[points] = start - 15;
    labels[points] = "last LLR writes of pass 3";
    points++;

    // reset each burst in flight, then send the next one at once
    for (int k = 0; k < points; k++) begin
      last = last_sample_edge[(bursts_completed - 1) % RECORDS];
      wait_until_edge(last + offsets[k] - 1);
      $display("[edge %0d] clk_eq reset %0d cycles after the last sample, in the %s", eq_edge + 1,
               offsets[k], labels[k]);
      pulse_eq_reset(eq_reset_length);
      push_burst(file % burst_count);
      file++;
      wait_completed(bursts_completed + 1);
    end

    // the bursts after the last reset leave bit-exact and on time
    for (int n = 0; n < 2; n++) begin
      push_burst(file % burst_count);
      file++;
    end
    finish_run();
  endtask

  // +test=contention, output reads over the pass-3 LLR writes of the next burst
  // Every burst carries the same file, so every burst takes the same
  // processing time. From the third burst on, the last sample is held back
  // until the burst's processing will end a set overlap after the first beat
  // of the burst before it. Pass 3 writes its LLR words within the last 145
  // cycles of processing, so overlaps from 160 down to 0 cycles move the 29
  // reads of the burst before through every phase of those writes. The engine
  // must be idle at each planned edge, which needs 7 lanes or more.
  localparam int LONGEST_OVERLAP = 160;

  task automatic run_contention();
    int file;
    int processing;
    int last;
    int target;
    int k;

    start_up(frame_of(8'h00));
    file = 4;

    // measure the processing time of the file
    push_burst(file);
    push_burst(file);
    wait_completed(2);
    processing = last_sample_edge[1] - last_sample_edge[0];
    $display("processing time %0d cycles", processing);
    if (2 * processing > LATENCY) begin
      fail($sformatf("processing time %0d cycles: the engine is still busy when the reads of the burst before begin",
                     processing));
      finish_run();
      return;
    end

    // hold each last sample back to its planned edge
    for (int overlap = LONGEST_OVERLAP; overlap >= 0; overlap--) begin
      last = last_sample_edge[(bursts_completed - 1) % RECORDS];
      target = last + LATENCY - processing + overlap;
      push_part(file, 0, SAMPLES - 1);
      wait_source_empty();
      if (eq_edge > target - 2) begin
        fail($sformatf("bench fault: last sample for edge %0d placed too late", target));
      end
      wait_until_edge(target - 2);
      push_sample(burst_samples[file * SAMPLES + SAMPLES - 1], 1'b0, 3'(burst_slot[file]), file,
                  SAMPLES - 1);
      wait_completed(bursts_completed + 1);
      k = (bursts_completed - 1) % RECORDS;
      if (last_sample_edge[k] != target) begin
        fail($sformatf("last sample accepted at edge %0d, planned for edge %0d", last_sample_edge[k], target));
      end
      $display("[edge %0d] last sample accepted, processing to end %0d cycles after the first beat at edge %0d",
               last_sample_edge[k], overlap, last + LATENCY);
    end
    finish_run();
  endtask

  // clear helpers
  // set the ring inputs for the next clk_ring edge
  // Inputs change at the falling edge, so that the rising edge that samples
  // them is known exactly; the tasks above change them at the rising edge.
  task automatic ring_drive(bit update, bit shift, bit serial);
    @(negedge clk_ring);
    ring_update <= update;
    ring_shift <= shift;
    ring_si <= serial;
  endtask

  task automatic ring_shift_bits(logic [47:0] bits);
    for (int k = 0; k < 48 && !ring_abort; k++) begin
      ring_drive(1'b0, 1'b1, bits[k]);
    end
  endtask

  // one update, with ring_shift for a clear update, then idle
  task automatic ring_pulse(bit clear);
    ring_drive(1'b1, clear, 1'(random_word()));
    ring_drive(1'b0, 1'b0, 1'(random_word()));
  endtask

  // shift out the status that the last update loaded
  task automatic ring_collect();
    int reads;
    reads = status_reads;
    ring_shift_frame(host_config);
    ring_idle(2);
    for (int k = 0; k < 8 && status_reads == reads; k++) begin
      @(posedge clk_ring);
    end
    if (status_reads == reads) begin
      fail("bench fault: status read did not complete");
    end
  endtask

  task automatic ring_poll();
    ring_pulse(1'b0);
    ring_collect();
  endtask

  // shift a frame with a clear request, then sample the clear update
  task automatic ring_clear(logic [39:0] frame, logic [1:0] mask);
    ring_shift_bits({6'(random_word()), mask, frame});
    host_config = frame;
    ring_pulse(1'b1);
  endtask

  // clear update that also reads the status it loaded
  task automatic ring_clear_read(logic [39:0] frame, logic [1:0] mask, output real sampled);
    ring_shift_bits({6'(random_word()), mask, frame});
    host_config = frame;
    ring_pulse(1'b1);
    ring_collect();
    sampled = update_sample_time;
  endtask

  // read with its update sampled at the first clk_ring edge at or after a time
  task automatic ring_read_at(real at);
    @(negedge clk_ring);
    while ($realtime + 1.5 * RING_PERIOD < at - 0.01) begin
      @(negedge clk_ring);
    end
    ring_pulse(1'b0);
    ring_collect();
    if (update_sample_time < at - 0.01 || update_sample_time > at + RING_PERIOD - 0.01) begin
      fail($sformatf("bench fault: read sampled at %0.3f ns, planned for %0.3f ns", update_sample_time, at));
    end
  endtask

  function automatic void expect_flags(string label, bit cut, bit late);
    $display("[edge %0d] status %s: bursts %0d cut %b late %b", eq_edge, label, last_status[7:2],
             last_status[1], last_status[0]);
    if (last_status[1] !== cut || last_status[0] !== late) begin
      fail($sformatf("%s: status shows cut %b late %b, expected cut %b late %b", label,
                     last_status[1], last_status[0], cut, late));
    end
    checks++;
  endfunction

  function automatic void expect_bursts(string label);
    if (last_status[7:2] !== 6'(status_bursts)) begin
      fail($sformatf("%s: status shows bursts %0d, expected %0d", label, last_status[7:2],
                     status_bursts % 64));
    end
    checks++;
  endfunction

  // open a short burst, which cuts the one still open
  task automatic push_cut(int file);
    push_part(file, 0, 20);
    wait_source_empty();
  endtask

  // index of the first clk_eq edge after a time
  function automatic int eq_edge_after(real at);
    return eq_edge + int'($floor((at - eq_edge_time) / eq_period)) + 1;
  endfunction

  // likely edge at which a clear sampled at a time lands, with no copy in flight
  // The interface does not define this edge. It only aims the cuts of the
  // race phase at the cycles around the landing; no check depends on it.
  function automatic int clear_landing(real sampled);
    return eq_edge_after(sampled + 2.0 * RING_PERIOD) + 3;
  endfunction

  // start of a phase appended to a run
  task automatic phase_start(string name);
    $display("[edge %0d] phase: %s", eq_edge, name);
    ordinary_updates = 1'b1;
  endtask

  // clear both bits and read them clear at the bound
  task automatic clear_both(string label);
    ring_idle(30);
    ring_clear(host_config, 2'b11);
    ring_read_at(update_sample_time + clear_bound(1'b1));
    expect_flags(label, 1'b0, 1'b0);
  endtask

  // each clear mask against a set cut
  // The ports cannot make a burst late, so late stays 0 and a request for
  // it must leave cut alone; the unit bench of saic_llr_out clears late.
  task automatic phase_clear_masks();
    logic [1:0] masks [4] = '{2'b00, 2'b01, 2'b10, 2'b11};
    int files [4] = '{9, 2, 14, 7};
    logic [7:0] mask;
    logic [39:0] frame;
    real sampled;

    phase_start("clear masks");
    clear_both("before the clear masks");
    mask = 8'h00;
    push_part(3, 0, 40);
    for (int m = 0; m < 4; m++) begin
      push_cut(4 + m);
      ring_idle(30);

      // clear, and read the status loaded by the clear update itself
      mask = mask ^ (8'h1 << (int'(burst_slot[files[m]]) % SLOTS));
      frame = frame_of(mask);
      ring_clear_read(frame, masks[m], sampled);
      $display("[edge %0d] clear update with mask %b", eq_edge, masks[m]);
      expect_flags($sformatf("loaded by the clear update with mask %b", masks[m]), 1'b1, 1'b0);
      expect_bursts("loaded by the clear update");

      // the shift-out took longer than the bound, so read again at once
      ring_poll();
      if (update_sample_time < sampled + clear_bound(1'b1)) begin
        fail("bench fault: the read after the clear came before the bound");
      end
      expect_flags($sformatf("after the clear with mask %b", masks[m]), !masks[m][1], 1'b0);
      expect_bursts("after the clear");

      // the clear update's frame is the pending configuration
      strobe();
      push_burst(files[m]);
      push_part(3, 0, 40);
    end
  endtask

  // polling and read-modify-write leave cut set
  task automatic phase_clear_polling();
    logic [47:0] frame;
    logic [39:0] value;
    logic [39:0] expected;
    int slot;

    phase_start("polling and read-modify-write");
    clear_both("before polling");
    push_part(3, 0, 40);
    push_cut(4);
    ring_idle(30);

    // poll with the request bits shifted in
    for (int n = 0; n < 12; n++) begin
      ring_shift_bits({8'hff, host_config});
      ring_idle(random_below(3));
      ring_poll();
      if (n % 4 == 3) begin
        expect_flags($sformatf("poll %0d", n), 1'b1, 1'b0);
      end
    end

    // poll with no shift between updates, so the chain holds the status
    for (int n = 0; n < 8; n++) begin
      ring_pulse(1'b0);
      ring_idle(1 + random_below(24));
    end
    ring_poll();
    expect_flags("after updates back to back", 1'b1, 1'b0);

    // read-modify-write of tsc, then of llr_shift, of one slot
    slot = 5;
    ring_poll();
    expected = host_config;
    expected[5 * slot +: 5] = config1[slot][4:0];
    frame = {last_status, host_config};
    frame[5 * slot +: 3] = config1[slot][2:0];
    ring_shift_bits(frame);
    host_config = frame[39:0];
    ring_pulse(1'b0);
    ring_collect();
    expect_flags("after a read-modify-write of tsc", 1'b1, 1'b0);
    frame = {last_status, host_config};
    frame[5 * slot + 3 +: 2] = config1[slot][4:3];
    ring_shift_bits(frame);
    host_config = frame[39:0];
    value = host_config;
    ring_pulse(1'b0);
    ring_collect();
    expect_flags("after a read-modify-write of llr_shift", 1'b1, 1'b0);
    if (value != expected) begin
      fail("bench fault: the read-modify-write did not change exactly the slot's fields");
    end

    // long after the last update cut is still set
    strobe();
    push_burst(5);
    push_burst(13);
    wait_source_empty();
    ring_idle(40);
    ring_poll();
    expect_flags("long after polling", 1'b1, 1'b0);
  endtask

  // reads at the bound show cut cleared
  task automatic phase_clear_bound();
    real sampled;
    int file;

    phase_start("reads at the bound");
    file = 0;
    push_part(3, 0, 40);

    // no copy in flight at the clear update
    for (int n = 0; n < 8; n++) begin
      push_cut(file);
      file = (file + 1) % burst_count;
      ring_idle(24 + n);
      ring_clear(host_config, n % 2 == 0 ? 2'b10 : 2'b11);
      sampled = update_sample_time;
      ring_read_at(sampled + clear_bound(1'b0));
      expect_flags($sformatf("at the bound, phase %0d", n), 1'b0, 1'b0);
    end

    // another copy in flight: an update d edges before the clear update
    for (int d = 1; d <= 8; d++) begin
      push_cut(file);
      file = (file + 1) % burst_count;
      ring_idle(30);
      ring_shift_bits({8'(random_word()), 6'(random_word()), 2'b10, frame_of(8'(d))});
      host_config = frame_of(8'(d));
      ring_drive(1'b1, 1'b0, 1'b0);
      repeat (d - 1) ring_drive(1'b0, 1'b0, 1'b0);
      ring_pulse(1'b1);
      sampled = update_sample_time;
      ring_read_at(sampled + clear_bound(1'b1));
      expect_flags($sformatf("at the bound, clear %0d edges after an update", d), 1'b0, 1'b0);
    end

    // the configuration written with the clears is in force
    strobe();
    push_burst(8);
    push_burst(9);
  endtask

  // cuts before, around and after the landing of their clear
  // A cut accepted before the clear update is cleared; one accepted between
  // the update and the bound may read either way; one after the bound stays.
  task automatic phase_cut_races();
    int target;
    int file;
    int next;
    real sampled;
    real planned;
    bit earlier;

    phase_start("cuts against their clear");
    clear_both("before the cut races");
    push_part(3, 0, 40);
    for (int n = 0; n < 17; n++) begin
      int d;
      d = n - 14;
      file = n % burst_count;
      next = (n + 1) % burst_count;
      push_cut(file);
      ring_idle(30 + n % 3);
      ring_shift_bits({6'(random_word()), 2'b10, host_config});

      // the update is driven at the next falling edge and sampled half a period later
      @(negedge clk_eq);
      planned = ring_edge_time + 2.0 * RING_PERIOD;
      while (planned < $realtime + 0.6 * RING_PERIOD) begin
        planned += RING_PERIOD;
      end
      target = clear_landing(planned) - 1 + d;
      fork
        ring_pulse(1'b1);
        begin
          wait_until_edge(target - 2);
          for (int k = 0; k < 20; k++) begin
            push_sample(burst_samples[next * SAMPLES + k], k == 0, 3'(burst_slot[next]), next, k);
          end
        end
      join
      sampled = update_sample_time;
      if (sampled < planned - 0.01 || sampled > planned + 0.01) begin
        fail($sformatf("bench fault: clear update sampled at %0.3f ns, planned for %0.3f ns", sampled, planned));
      end
      wait_until_edge(target + 20);
      if (opened_edge[(bursts_opened - 1) % RECORDS] != target) begin
        fail($sformatf("bench fault: first sample accepted at edge %0d, planned for edge %0d",
                       opened_edge[(bursts_opened - 1) % RECORDS], target));
      end
      earlier = eq_edge_time - real'(eq_edge - target) * eq_period < sampled;
      ring_read_at(sampled + clear_bound(1'b0));
      $display("[edge %0d] cut %0d clk_eq edges from the likely landing, %s the clear update: cut %b",
               eq_edge, d + 1, earlier ? "before" : "after", last_status[1]);
      if (earlier) begin
        expect_flags("cut accepted before its clear update", 1'b0, 1'b0);
      end else if (((last_status ^ status_value()) & ~{6'd0, status_loose}) != 8'd0) begin
        fail($sformatf("cut race: status %b, expected cut %s", last_status,
                       status_loose[1] ? "x" : (status_cut ? "1" : "0")));
      end
    end

    // a cut after the bound stays set
    push_cut(3);
    ring_idle(30);
    ring_poll();
    expect_flags("cut after the bound of the last clear", 1'b1, 1'b0);
  endtask

  // clears during a copy, and two clear updates before one copy
  task automatic phase_copy_clears();
    logic [7:0] mask;
    real sampled;
    int count;

    phase_start("clears during a copy");
    mask = 8'h00;
    push_part(3, 0, 40);

    // clear update at the edge at which a copy starts, then during the copy
    for (int d = 1; d <= 6; d++) begin
      push_cut(d);
      ring_idle(30);
      mask = ~mask;
      ring_shift_bits({8'(random_word()), 6'(random_word()), 2'b11, frame_of(mask)});
      host_config = frame_of(mask);
      ring_drive(1'b1, 1'b0, 1'b0);
      repeat (d - 1) ring_drive(1'b0, 1'b0, 1'b0);
      ring_pulse(1'b1);
      sampled = update_sample_time;
      ring_read_at(sampled + clear_bound(1'b1));
      expect_flags($sformatf("clear update %0d edges after an update", d), 1'b0, 1'b0);
    end

    // two clear updates before one copy, whose requests are the loaded status
    phase_start("two clear updates before one copy");
    push_cut(9);
    ring_idle(30);
    ring_drive(1'b1, 1'b0, 1'b0);
    ring_drive(1'b1, 1'b1, 1'b0);
    ring_drive(1'b0, 1'b0, 1'b0);
    ring_pulse(1'b1);
    ring_read_at(update_sample_time + clear_bound(1'b1));
    expect_flags("after two clear updates before one copy", 1'b0, 1'b0);

    // two clear updates before one copy, only the first for cut
    // Shifts after an update move the loaded status down the chain: two
    // leave bursts[1:0] in bits 41 and 40, one leaves {bursts[0], cut}. With
    // bursts[1:0] = 2 the first requests cut and the second only late.
    count = (6 - status_bursts % 4) % 4;
    for (int n = 0; n < count; n++) begin
      push_burst(n);
    end
    wait_drained();
    $display("[edge %0d] bursts %0d before the requests from the status", eq_edge, status_bursts % 64);
    push_part(3, 0, 40);
    push_cut(4);
    ring_idle(30);
    ring_drive(1'b1, 1'b0, 1'b0);
    ring_drive(1'b0, 1'b1, 1'b0);
    ring_drive(1'b0, 1'b1, 1'b0);
    ring_drive(1'b1, 1'b1, 1'b0);
    ring_drive(1'b0, 1'b1, 1'b0);
    ring_pulse(1'b1);
    sampled = update_sample_time;
    ring_idle(12);
    ring_read_at(sampled + clear_bound(1'b1));
    expect_flags("after a cut clear and a late clear before one copy", 1'b0, 1'b0);

    // the shifts moved the configuration too, so write it again
    ring_write(host_config);
    strobe();
    push_burst(10);
    push_burst(6);
  endtask

  // a clear against each reset
  task automatic phase_clear_resets();
    int points;
    int sampled_count;
    int file;
    logic [7:0] mask;

    phase_start("clears against resets");
    mask = 8'h00;
    file = 0;
    push_part(3, 0, 40);
    points = int'($ceil((4.0 * RING_PERIOD + 6.0 * eq_period) / eq_period)) + 1;

    // clk_ring reset in each clk_eq cycle of the copy that carries the clear
    for (int k = 0; k < points; k++) begin
      push_cut(file);
      file = (file + 1) % burst_count;
      ring_idle(24);
      mask = ~mask;
      sampled_count = updates_sampled;
      fork
        ring_clear(frame_of(mask), 2'b10);
        begin
          wait (updates_sampled > sampled_count);
          repeat (k) @(posedge clk_eq);
          #(ring_safe(0.37 * eq_period));
          rst_ring_n = 1'b0;
          #(ring_reset_length);
          rst_ring_n = 1'b1;
        end
      join
      host_config = RING_RESET_CONFIG;
      ring_idle(4);

      // the clear may be dropped, so repeat it
      mask = ~mask;
      ring_clear(frame_of(mask), 2'b10);
      ring_read_at(update_sample_time + clear_bound(1'b0));
      expect_flags($sformatf("clear repeated after a clk_ring reset %0d cycles into the copy", k),
                   1'b0, 1'b0);
      if (k % 6 == 5) begin
        strobe();
        push_burst(file);
        file = (file + 1) % burst_count;
        push_part(3, 0, 40);
      end
    end

    // clk_eq reset in each clk_eq cycle of the copy that carries the clear
    for (int k = 0; k < points; k++) begin
      push_cut(file);
      file = (file + 1) % burst_count;
      ring_idle(24);
      mask = ~mask;
      sampled_count = updates_sampled;
      fork
        ring_clear(frame_of(mask), 2'b11);
        begin
          wait (updates_sampled > sampled_count);
          repeat (k) @(posedge clk_eq);
          #(0.37 * eq_period);
          rst_eq_n = 1'b0;
          #(eq_reset_length);
          rst_eq_n = 1'b1;
        end
      join
      check_after_eq_reset($sformatf("clk_eq reset %0d cycles into the copy", k), k % 2 == 0, file);
      file = (file + 2) % burst_count;
      if (k % 6 == 5) begin
        push_burst(file);
        file = (file + 1) % burst_count;
        push_part(3, 0, 40);
      end
    end

    // both resets in the copy that carries the clear
    for (int k = 0; k < points; k += 4) begin
      push_cut(file);
      file = (file + 1) % burst_count;
      ring_idle(24);
      sampled_count = updates_sampled;
      fork
        ring_clear(frame_of(~mask), 2'b11);
        begin
          wait (updates_sampled > sampled_count);
          repeat (k) @(posedge clk_eq);
          #(ring_safe(0.37 * eq_period));
          rst_eq_n = 1'b0;
          rst_ring_n = 1'b0;
          #(eq_reset_length);
          rst_eq_n = 1'b1;
          #(ring_reset_length - eq_reset_length);
          rst_ring_n = 1'b1;
        end
      join
      host_config = RING_RESET_CONFIG;
      check_after_eq_reset($sformatf("both resets %0d cycles into the copy", k), k % 8 == 0, file);
      file = (file + 2) % burst_count;
    end

    // slot 0 runs on the reset configuration
    strobe();
    push_burst(0);
    mask = 8'hff;
    ring_write(frame_of(mask));
    strobe();

    // clear updates at the first edges after a clk_ring reset
    for (int n = 1; n <= 3; n++) begin
      push_cut(file);
      file = (file + 1) % burst_count;
      ring_idle(30);
      ring_reset_update(n, 1'b1, 1'b0);
      ring_idle(4);
      strobe();
      push_burst(8);
      wait_drained();
      ring_poll();
      expect_flags($sformatf("clear update at edge %0d after a clk_ring reset", n), 1'b1, 1'b0);
      ring_write(frame_of(mask));
      strobe();
      push_part(3, 0, 40);
    end

    // clear updates at the first edges after a clk_eq reset
    for (int n = 0; n <= 3; n++) begin
      push_cut(file);
      file = (file + 1) % burst_count;
      ring_idle(30);
      ring_shift_bits({8'hff, host_config});
      eq_reset_update(n);
      check_after_eq_reset($sformatf("clear update at edge %0d after a clk_eq reset", n), 1'b1, file);
      file = (file + 2) % burst_count;
    end

    // clear updates at the first edges after both resets
    for (int n = 1; n <= 3; n++) begin
      push_cut(file);
      file = (file + 1) % burst_count;
      ring_idle(30);
      ring_reset_update(n, 1'b1, 1'b1);
      host_config = RING_RESET_CONFIG;
      check_after_eq_reset($sformatf("clear update at edge %0d after both resets", n), 1'b1, file);
      file = (file + 2) % burst_count;
    end

    // a clear after the resets still works
    mask = 8'h5a;
    ring_idle(30);
    ring_clear(frame_of(mask), 2'b10);
    ring_read_at(update_sample_time + clear_bound(1'b0));
    expect_flags("clear after the resets", 1'b0, 1'b0);
    strobe();
    push_burst(3);
    push_burst(12);
  endtask

  // phases appended to the runs of release 1.2
  function automatic bit has_phases();
    return test == "config" || test == "cuts" || (test == "both_resets" && seed == 1)
           || test == "clear_masks" || test == "clear_polling" || test == "clear_bound"
           || test == "clear_races" || test == "clear_resets";
  endfunction

  task automatic run_phases();
    case (test)
      "config": begin
        phase_clear_masks();
        phase_clear_polling();
        phase_clear_bound();
      end
      "cuts": begin
        phase_cut_races();
        phase_copy_clears();
      end
      "both_resets": begin
        if (seed == 1) begin
          phase_clear_resets();
        end
      end
      "clear_masks":   phase_clear_masks();
      "clear_polling": phase_clear_polling();
      "clear_bound":   phase_clear_bound();
      "clear_races": begin
        phase_cut_races();
        phase_copy_clears();
      end
      "clear_resets":  phase_clear_resets();
      default: ;
    endcase
  endtask

  // after a clk_eq reset: both bits clear, and a cut right after smp_ready stays set
  task automatic check_after_eq_reset(string label, bit at_once, int file);
    int ready_edge;
    @(negedge clk_eq);
    source_tail = source_head;
    if (at_once) begin
      // Queue the samples before smp_ready rises, so the cut follows it at once.
      push_part(file, 0, 1);
      push_part((file + 1) % burst_count, 0, 20);
    end
    while (smp_ready !== 1'b1) begin
      @(negedge clk_eq);
    end
    ready_edge = eq_edge;
    if (at_once) begin
      wait_source_empty();
      $display("[edge %0d] %s: cut at edge %0d, smp_ready high from edge %0d", eq_edge, label,
               opened_edge[(bursts_opened - 1) % RECORDS], ready_edge);
      ring_idle(30);
      ring_poll();
      expect_flags({label, ", cut at once"}, 1'b1, 1'b0);
    end else begin
      ring_idle(30);
      ring_poll();
      expect_flags(label, 1'b0, 1'b0);
      push_part(file, 0, 1);
      push_cut((file + 1) % burst_count);
      ring_idle(30);
      ring_poll();
      expect_flags({label, ", then a cut"}, 1'b1, 1'b0);
    end
  endtask

  // update sampled at edge n after a clk_ring reset, alone or with clk_eq
  // Edges 1 and 2 after the rise are ignored and the chain is at its reset
  // value, so none of these updates can carry a clear request.
  task automatic ring_reset_update(int n, bit clear, bit with_eq);
    ring_abort = 1'b0;
    @(posedge clk_ring);
    #(ring_safe(0.37 * RING_PERIOD));
    if (with_eq) begin
      rst_eq_n = 1'b0;
    end
    rst_ring_n = 1'b0;
    if (with_eq) begin
      #(eq_reset_length);
      rst_eq_n = 1'b1;
      #(ring_reset_length - eq_reset_length);
    end else begin
      #(ring_reset_length);
    end
    rst_ring_n = 1'b1;
    host_config = RING_RESET_CONFIG;

    // the rise is clear of the edges, so inputs set now reach edge 1
    if (n == 1) begin
      ring_update <= 1'b1;
      ring_shift <= clear;
      @(posedge clk_ring);
    end else begin
      repeat (n - 1) @(posedge clk_ring);
      ring_drive(1'b1, clear, 1'b0);
      @(posedge clk_ring);
    end
    ring_drive(1'b0, 1'b0, 1'b0);
    $display("[edge %0d] update %s at edge %0d after the clk_ring reset", eq_edge,
             clear ? "with ring_shift" : "alone", n);
  endtask

  // clear update at clk_ring edge n after the rise of rst_eq_n, 0 for the edge before
  task automatic eq_reset_update(int n);
    @(negedge clk_ring);
    rst_eq_n = 1'b0;
    repeat (2) @(negedge clk_ring);

    // release at a falling edge of clk_ring, so edge 1 follows half a period later
    if (n == 0) begin
      ring_drive(1'b1, 1'b1, 1'b0);
      ring_drive(1'b0, 1'b0, 1'b0);
      rst_eq_n = 1'b1;
    end else begin
      @(negedge clk_ring);
      rst_eq_n = 1'b1;
      repeat (n - 1) @(negedge clk_ring);
      ring_update <= 1'b1;
      ring_shift <= 1'b1;
      ring_drive(1'b0, 1'b0, 1'b0);
    end
    $display("[edge %0d] clear update at clk_ring edge %0d after the clk_eq reset", eq_edge, n);
  endtask

  // vectors and run selection
  task automatic load_vectors();
    int handle;
    handle = $fopen({cases, "/bursts.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", cases, "/bursts.hex"});
      $finish;
    end
    $fclose(handle);
    $readmemh({cases, "/bursts.hex"}, burst_samples);
    for (int k = 0; k < BURSTS; k++) begin
      burst_slot[k] = 8'hff;
    end
    $readmemh({cases, "/burst_slot.hex"}, burst_slot);
    burst_count = 0;
    while (burst_count < BURSTS && burst_slot[burst_count] != 8'hff) begin
      burst_count++;
    end
    $readmemh({cases, "/config0.hex"}, config0);
    $readmemh({cases, "/config1.hex"}, config1);
    $readmemh({cases, "/expected_llr_cfg0.hex"}, expected0);
    $readmemh({cases, "/expected_llr_cfg1.hex"}, expected1);
  endtask

  initial begin : run
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%f", eq_period));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);

    // hold each reset for three cycles of its clock, at least the rounded figure
    eq_reset_length = 3.0 * eq_period > 26.0 ? 3.0 * eq_period : 26.0;
    ring_reset_length = 3.0 * RING_PERIOD > 116.0 ? 3.0 * RING_PERIOD : 116.0;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    history_time[0] = 0.0;
    history_value[0] = 8'd0;
    history_loose[0] = 2'b00;
    epoch_parent[0] = -1;
    epoch_frame[0] = RING_RESET_CONFIG;
    epoch_either[0] = 1'b0;
    epoch_resolved[0] = 1'b0;
    if (test == "both_resets") begin
      ring_phase = 0.5 + real'(random_below(37000)) / 1000.0;
    end
    case (test)
      "workload":      watchdog_cycles = 300000.0;
      "stalls":        watchdog_cycles = 300000.0;
      "cuts":          watchdog_cycles = 700000.0;
      "config":        watchdog_cycles = 1100000.0;
      "eq_reset":      watchdog_cycles = 150000.0;
      "ring_reset":    watchdog_cycles = 200000.0;
      "both_resets":   watchdog_cycles = 800000.0;
      "transfer_ring": watchdog_cycles = 900000.0;
      "transfer_eq":   watchdog_cycles = 900000.0;
      "phase_resets":  watchdog_cycles = 300000.0;
      "contention":    watchdog_cycles = 3000000.0;
      "clear_masks":   watchdog_cycles = 400000.0;
      "clear_polling": watchdog_cycles = 200000.0;
      "clear_bound":   watchdog_cycles = 200000.0;
      "clear_races":   watchdog_cycles = 500000.0;
      "clear_resets":  watchdog_cycles = 600000.0;
      default:         watchdog_cycles = 1000.0;
    endcase
    load_vectors();
    $display("test %s, seed %0d, clk_eq %0.3f ns, clk_ring %0.3f ns from %0.3f ns", test, seed,
             eq_period, RING_PERIOD, ring_phase);
    clocks_on = 1'b1;
    case (test)
      "workload":      run_workload();
      "stalls":        run_stalls();
      "cuts":          run_cuts();
      "config":        run_config();
      "eq_reset":      run_eq_reset();
      "ring_reset":    run_ring_reset();
      "both_resets":   run_both_resets();
      "transfer_ring": run_transfer_ring();
      "transfer_eq":   run_transfer_eq();
      "phase_resets":  run_phase_resets();
      "contention":    run_contention();
      "clear_masks", "clear_polling", "clear_bound", "clear_races", "clear_resets": begin
        start_up(frame_of(8'h00));
        finish_run();
      end
      default: begin
        fail({"unknown test ", test});
        $finish;
      end
    endcase
  end

endmodule
