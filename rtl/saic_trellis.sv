// Max-log-MAP trellis

module saic_trellis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic [1:0]   pass,
  input  logic [2:0]   slot,
  input  logic [2:0]   tsc,
  input  logic [1:0]   llr_shift,
  input  logic         llr_buffer,
  output logic         done,
  output logic         tap_request,
  output logic [7:0]   tap_address,
  input  logic [15:0]  tap_read_data,
  output logic         sample_request,
  output logic [8:0]   sample_address,
  input  logic [31:0]  sample_read_data,
  output logic         metric_enable,
  output logic         metric_write,
  output logic [7:0]   metric_address,
  output logic [255:0] metric_write_data,
  input  logic [255:0] metric_read_data,
  output logic         decision_write,
  output logic [7:0]   decision_index,
  output logic         decision_bit,
  output logic         llr_write_request,
  output logic [7:0]   llr_write_address,
  output logic [31:0]  llr_write_data,
  input  logic         llr_write_grant
);

  // Schedule in cycles after start. Each step below is decoded one cycle ahead
  // of the registered request it drives. The backward table is rebuilt only
  // after the last forward symbol has left the branch-metric stage.
  localparam int TAP_READS = 20;
  localparam int FORWARD_TAPS = 0;
  localparam int BACKWARD_TAPS = 165;
  localparam int SYMBOLS = 145;
  localparam int FORWARD_FETCH = 20;
  localparam int BACKWARD_FETCH = 185;
  localparam int DIRECTION_SWITCH = 175;
  localparam int FINISH = 341;

  // burst context
  logic [2:0]  slot_held;
  logic [2:0]  tsc_held;
  logic [1:0]  shift_held;
  logic        buffer_held;
  logic        llr_pass;

  // sequencing
  logic        running;
  logic [8:0]  step;
  logic        backward;
  logic        tap_window;
  logic        tap_first;
  logic        tap_reverse;
  logic [4:0]  tap_index;
  logic [4:0]  tap_index_next;
  logic [2:0]  tap_pipe;
  logic [4:0]  build_index;
  logic        fetch_forward;
  logic        fetch_backward;
  logic [8:0]  sample_address_next;
  logic [9:0]  fetch_pipe;
  logic [7:0]  fetch_symbol;
  logic [3:0]  known_pipe;
  logic [3:0]  known_bit_pipe;
  logic        symbol_known;
  logic        symbol_bit;
  logic [25:0] training_bits;

  // table and branch metrics
  logic             tap_clk;
  logic             table_clk;
  logic             branch_clk;
  logic [15:0]      tap_data;
  logic [15:0][18:0] expected;
  logic [18:0]      build_base;
  logic [18:0]      build_operand;
  logic [18:0]      build_sum;
  logic             build_double;
  logic             build_subtract;
  logic [15:0]      sample;
  logic [15:0][4:0] direct_magnitude;
  logic [15:0][4:0] mirror_magnitude;
  logic [15:0][4:0] direct_held;
  logic [15:0][4:0] mirror_held;
  logic [31:0][9:0] slot_metric;
  (* keep *) logic [31:0][9:0] branch_metric;
  (* keep *) logic [15:0][10:0] branch_metric_difference;

  // path metrics
  logic             state_clk;
  logic             write_clk;
  logic             state_enable;
  logic             state_clear;
  logic             write_load;
  logic             metric_first;
  (* keep *) logic [15:0][15:0] state_metric;
  logic [15:0][15:0] survivor;

  // LLR output
  logic             llr_enable;
  logic             raw_negative;
  logic [5:0]       llr;
  logic             decision_first;
  logic [7:0]       decision_next;
  logic             pack_valid;
  logic [1:0]       pack_position;
  logic             pack_clk;
  logic [17:0]      pack_word;
  logic             push;
  logic             pop;
  logic [7:0]       queue_valid;
  logic [7:0]       queue_remaining;
  logic [7:0][23:0] queue_word;
  logic [7:0]       queue_load;
  logic [7:0]       queue_move;
  logic [7:0]       queue_clk;
  logic [23:0]      word_complete;
  logic [4:0]       write_word;

  // training sequence codes, first bit in bit 25
  function automatic logic [25:0] training_code(input logic [2:0] code);
    case (code)
      3'd0: return 26'h0970897;
      3'd1: return 26'h0B778B7;
      3'd2: return 26'h10EE90E;
      3'd3: return 26'h11ED11E;
      3'd4: return 26'h06B906B;
      3'd5: return 26'h13AC13A;
      3'd6: return 26'h29F629F;
      default: return 26'h3BC4BBC;
    endcase
  endfunction

  // pick the tap of a build read: five plain reads, then one Gray-code step each
  function automatic logic [2:0] tap_offset(input logic [4:0] index, input logic reverse);
    logic [3:0] gray_step;
    logic [2:0] flipped;
    if (index < 5'd5) begin
      return index[2:0];
    end
    gray_step = 4'(index - 5'd4);
    if (gray_step[0]) begin
      flipped = 3'd0;
    end else if (gray_step[1]) begin
      flipped = 3'd1;
    end else if (gray_step[2]) begin
      flipped = 3'd2;
    end else begin
      flipped = 3'd3;
    end
    return reverse ? 3'd4 - flipped : flipped;
  endfunction

  // subtract when the flipped Gray-code bit turns to one, that is when the bit
  // above the lowest set bit of the step is zero
  function automatic logic tap_negative(input logic [4:0] index);
    logic [4:0] gray_step;
    gray_step = index - 5'd4;
    if (gray_step[0]) begin
      return ~gray_step[1];
    end else if (gray_step[1]) begin
      return ~gray_step[2];
    end else if (gray_step[2]) begin
      return ~gray_step[3];
    end
    return ~gray_step[4];
  endfunction

  // find the table entry of a label, entry k holding Gray code 15 - k
  function automatic int table_entry(input int label);
    int binary;
    binary = 0;
    for (int b = 3; b >= 0; b--) begin
      binary = binary | ((((binary >> (b + 1)) & 1) ^ ((label >> b) & 1)) << b);
    end
    return 15 - binary;
  endfunction

  function automatic logic data_symbol(input logic [7:0] symbol);
    return (symbol >= 8'd3 && symbol <= 8'd60) || (symbol >= 8'd87 && symbol <= 8'd144);
  endfunction

  // capture the context at start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_held <= 3'd0;
      tsc_held <= 3'd0;
      shift_held <= 2'd0;
      buffer_held <= 1'b0;
      llr_pass <= 1'b0;
    end else if (start) begin
      slot_held <= slot;
      tsc_held <= tsc;
      shift_held <= llr_shift;
      buffer_held <= llr_buffer;
      llr_pass <= pass == 2'd3;
    end
  end

  // step counter and done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 9'd0;
      backward <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= 9'd0;
        backward <= 1'b0;
      end else if (running) begin
        if (step == 9'(DIRECTION_SWITCH)) begin
          backward <= 1'b1;
        end
        if (step != 9'(FINISH)) begin
          step <= step + 9'd1;
        end else if (!queue_valid[0]) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // decode the next cycle's requests
  assign tap_first = running && (step == 9'(FORWARD_TAPS) || step == 9'(BACKWARD_TAPS));
  assign tap_reverse = step >= 9'(BACKWARD_TAPS);
  assign tap_window = running && ((step < 9'(FORWARD_TAPS + TAP_READS))
                               || (step >= 9'(BACKWARD_TAPS) && step < 9'(BACKWARD_TAPS + TAP_READS)));
  assign tap_index_next = tap_first ? 5'd0 : tap_index + 5'd1;
  assign fetch_forward = running && step >= 9'(FORWARD_FETCH) && step < 9'(FORWARD_FETCH + SYMBOLS);
  assign fetch_backward = running && step >= 9'(BACKWARD_FETCH) && step < 9'(BACKWARD_FETCH + SYMBOLS);

  always_comb begin
    if (step == 9'(FORWARD_FETCH)) begin
      sample_address_next = 9'd323;
    end else if (step == 9'(BACKWARD_FETCH)) begin
      sample_address_next = 9'd467;
    end else if (fetch_backward) begin
      sample_address_next = sample_address - 9'd1;
    end else begin
      sample_address_next = sample_address + 9'd1;
    end
  end

  // tap reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_request <= 1'b0;
      tap_index <= 5'd0;
      tap_address <= 8'd0;
    end else begin
      tap_request <= tap_window;
      if (tap_window) begin
        tap_index <= tap_index_next;
        tap_address <= {1'b0, slot_held, 1'b1, tap_offset(tap_index_next, tap_reverse)};
      end
    end
  end

  // sample reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_request <= 1'b0;
      sample_address <= 9'd0;
    end else begin
      sample_request <= fetch_forward || fetch_backward;
      if (fetch_forward || fetch_backward) begin
        sample_address <= sample_address_next;
      end
    end
  end

  // known symbols of the fetched sample
  assign fetch_symbol = {sample_address[7:6] - 2'd1, sample_address[5:0]};
  assign training_bits = training_code(tsc_held);

  always_comb begin
    symbol_known = 1'b0;
    symbol_bit = 1'b0;
    if (fetch_symbol >= 8'd145) begin
      symbol_known = 1'b1;
    end else if (fetch_symbol >= 8'd61 && fetch_symbol <= 8'd86) begin
      symbol_known = 1'b1;
      symbol_bit = training_bits[5'(8'd86 - fetch_symbol)];
    end
  end

  // read pipelines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_pipe <= 3'd0;
      build_index <= 5'd0;
      fetch_pipe <= 10'd0;
      known_pipe <= 4'd0;
      known_bit_pipe <= 4'd0;
    end else begin
      tap_pipe <= {tap_pipe[1:0], tap_request};
      build_index <= tap_pipe[2] ? build_index + 5'd1 : 5'd0;
      fetch_pipe <= {fetch_pipe[8:0], sample_request};
      known_pipe <= {known_pipe[2:0], sample_request & symbol_known};
      known_bit_pipe <= {known_bit_pipe[2:0], symbol_bit};
    end
  end

  // expected-value table
  saic_clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_pipe[1]),
    .test_enable(test_enable),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_data <= tap_read_data;
  end

  saic_clock_gate u_table_gate (
    .clk(clk),
    .enable(tap_pipe[2]),
    .test_enable(test_enable),
    .gated_clk(table_clk)
  );

  // Entry 0 accumulates the all-plus sum from the first five reads, then each
  // Gray-code step adds or removes twice one tap. Every step shifts the table,
  // so the sixteen values of the last sixteen steps remain.
  assign build_double = build_index >= 5'd5;
  assign build_subtract = build_double && tap_negative(build_index);
  assign build_base = (build_index == 5'd0) ? 19'd0 : expected[0];
  assign build_operand = build_double ? {{2{tap_data[15]}}, tap_data, 1'b0} : {{3{tap_data[15]}}, tap_data};
  assign build_sum = build_subtract ? build_base - build_operand : build_base + build_operand;

  always_ff @(posedge table_clk) begin
    expected <= {expected[14:0], build_sum};
  end

  // branch metrics
  saic_clock_gate u_branch_gate (
    .clk(clk),
    .enable(|fetch_pipe[3:1]),
    .test_enable(test_enable),
    .gated_clk(branch_clk)
  );

  always_ff @(posedge branch_clk) begin
    sample <= sample_read_data[15:0];
  end

  // clip the errors, then square them a cycle later
  for (genvar label = 0; label < 16; label++) begin : g_branch
    saic_bm u_bm (
      .sample(sample),
      .expected(expected[table_entry(label)]),
      .direct_magnitude(direct_magnitude[label]),
      .mirror_magnitude(mirror_magnitude[label])
    );
  end

  always_ff @(posedge branch_clk) begin
    direct_held <= direct_magnitude;
    mirror_held <= mirror_magnitude;
  end

  // Slot 2r+i feeds input i of the unit that writes state register r. Its
  // hypothesis label is (i, r); label (1, r) is the mirror of table label 15-r.
  // Bit 0 of the hypothesis is label bit 0 forward and label bit 4 backward.
  for (genvar r = 0; r < 16; r++) begin : g_slot
    for (genvar i = 0; i < 2; i++) begin : g_side
      logic [4:0] magnitude;
      logic       hypothesis_bit;
      logic       contradicts;

      assign magnitude = (i == 0) ? direct_held[r] : mirror_held[15 - r];
      assign hypothesis_bit = backward ? 1'(i) : 1'(r % 2);
      assign contradicts = known_pipe[3] && (hypothesis_bit != known_bit_pipe[3]);
      assign slot_metric[2*r+i] = contradicts ? 10'd1023 : 10'(magnitude * magnitude);
    end
  end

  always_ff @(posedge branch_clk) begin
    branch_metric <= slot_metric;
    for (int r = 0; r < 16; r++) begin
      branch_metric_difference[r] <= {1'b0, slot_metric[2*r]} - {1'b0, slot_metric[2*r+1]};
    end
  end

  // ACS array
  // Forward, register s holds state s. Backward, register r holds the state
  // numbered by r with its four bits reversed, so both recursions use the same
  // butterfly wiring. The backward table is built with the taps in reverse
  // order, which gives every slot its hypothesis in that numbering.
  assign state_clear = fetch_pipe[3] & ~fetch_pipe[4];
  assign state_enable = fetch_pipe[3] | fetch_pipe[4];

  saic_clock_gate u_state_gate (
    .clk(clk),
    .enable(state_enable),
    .test_enable(test_enable),
    .gated_clk(state_clk)
  );

  for (genvar r = 0; r < 16; r++) begin : g_acs
    saic_acs u_acs (
      .upper_metric(state_metric[r / 2]),
      .lower_metric(state_metric[r / 2 + 8]),
      .upper_branch(branch_metric[2*r]),
      .lower_branch(branch_metric[2*r+1]),
      .branch_difference(branch_metric_difference[r]),
      .survivor(survivor[r])
    );

    always_ff @(posedge state_clk) begin
      if (state_clear) begin
        state_metric[r] <= (r == 0 || backward) ? 16'd0 : 16'd1023;
      end else begin
        state_metric[r] <= survivor[r];
      end
    end
  end

  // forward metric writes and backward reads
  assign write_load = ~backward & (fetch_pipe[4] | fetch_pipe[5]);
  assign metric_first = backward ? (fetch_pipe[1] & ~fetch_pipe[2]) : (fetch_pipe[4] & ~fetch_pipe[5]);

  saic_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    metric_write_data <= state_metric;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_enable <= 1'b0;
      metric_write <= 1'b0;
      metric_address <= 8'd0;
    end else begin
      metric_enable <= write_load | (backward & fetch_pipe[1]);
      metric_write <= ~backward;
      if (metric_first) begin
        metric_address <= backward ? 8'd147 : 8'd2;
      end else if (write_load | (backward & fetch_pipe[1])) begin
        metric_address <= backward ? metric_address - 8'd1 : metric_address + 8'd1;
      end
    end
  end

  // LLR unit
  assign llr_enable = backward & (|fetch_pipe[9:4]);

  saic_llr u_llr (
    .clk(clk),
    .test_enable(test_enable),
    .enable(llr_enable),
    .llr_shift(shift_held),
    .alpha(metric_read_data),
    .backward_metric(state_metric),
    .raw_negative(raw_negative),
    .llr(llr)
  );

  // hard decisions
  assign decision_first = fetch_pipe[8] & ~fetch_pipe[9];
  assign decision_next = decision_first ? 8'd147 : decision_index - 8'd1;
  assign decision_bit = raw_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_write <= 1'b0;
      decision_index <= 8'd0;
    end else begin
      decision_write <= backward && fetch_pipe[8] && data_symbol(decision_next);
      if (backward && fetch_pipe[8]) begin
        decision_index <= decision_next;
      end
    end
  end

  // pack four LLRs a word, highest index first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_position <= 2'd3;
    end else begin
      pack_valid <= decision_write & llr_pass;
      if (start) begin
        pack_position <= 2'd3;
      end else if (pack_valid) begin
        pack_position <= pack_position - 2'd1;
      end
    end
  end

  saic_clock_gate u_pack_gate (
    .clk(clk),
    .enable(pack_valid),
    .test_enable(test_enable),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_word <= {pack_word[11:0], llr};
  end

  assign word_complete = {pack_word, llr};
  assign push = pack_valid && pack_position == 2'd0;

  // write queue, head in entry 0
  assign pop = queue_valid[0] & llr_write_grant;
  assign queue_remaining = pop ? {1'b0, queue_valid[7:1]} : queue_valid;

  for (genvar e = 0; e < 8; e++) begin : g_queue
    logic [23:0] entry_next;

    if (e == 0) begin : g_head
      assign queue_load[e] = push & ~queue_remaining[e];
    end else begin : g_tail
      assign queue_load[e] = push & ~queue_remaining[e] & queue_remaining[e-1];
    end

    if (e == 7) begin : g_last
      assign queue_move[e] = 1'b0;
      assign entry_next = word_complete;
    end else begin : g_inner
      assign queue_move[e] = pop & queue_valid[e+1];
      assign entry_next = queue_load[e] ? word_complete : queue_word[e+1];
    end

    saic_clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_load[e] | queue_move[e]),
      .test_enable(test_enable),
      .gated_clk(queue_clk[e])
    );

    always_ff @(posedge queue_clk[e]) begin
      queue_word[e] <= entry_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 8'd0;
      write_word <= 5'd0;
    end else begin
      queue_valid <= push ? (queue_remaining | {queue_remaining[6:0], 1'b1}) : queue_remaining;
      if (start) begin
        write_word <= 5'd28;
      end else if (pop) begin
        write_word <= write_word - 5'd1;
      end
    end
  end

  // An entry is never pushed into a full queue: the output stage blocks the
  // port for at most 32 cycles and a word completes at most every 4 cycles.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_remaining[7]));

  assign llr_write_request = queue_valid[0];
  assign llr_write_address = {2'b00, buffer_held, write_word};
  assign llr_write_data = {8'h00, queue_word[0]};

endmodule
