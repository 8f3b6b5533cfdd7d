// Correlation engine

module saic_corr #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [1:0]  pass,
  input  logic        bank,
  input  logic [2:0]  tsc,
  output logic        done,
  output logic        sample_request,
  output logic [8:0]  sample_address,
  input  logic [31:0] sample_read_data,
  output logic        matrix_request,
  output logic [7:0]  matrix_address,
  output logic [47:0] matrix_write_data,
  input  logic        decision_write,
  input  logic [7:0]  decision_index,
  input  logic        decision_bit
);

  localparam int ELEMENTS = 91;
  localparam int SWEEPS = (ELEMENTS + LANES - 1) / LANES;
  localparam int LAST_LANES = ELEMENTS - (SWEEPS - 1) * LANES;
  localparam int SWEEP_BITS = $clog2(SWEEPS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BURST_STEPS = 148;
  localparam int TRAINING_STEPS = 26;
  localparam int TRAINING_FIRST = 61;
  localparam int BANK_BASE = 160;
  localparam int LEAD = 4;

  // The lanes hold a finished sweep from five cycles after its last step
  // until the next sweep's first position reaches them, so the idle steps
  // between sweeps give the drain one cycle per lane.
  localparam int GAP = (LANES > 5) ? LANES - 5 : 0;

  localparam int BURST_END = BURST_STEPS - 1;
  localparam int TRAINING_END = TRAINING_STEPS - 1;

  // held copy of the pass setup
  logic       training;
  logic [2:0] code;
  logic [8:0] origin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training <= 1'b0;
      code <= 3'd0;
      origin <= 9'd0;
    end else if (start) begin
      training <= (pass == 2'd1);
      code <= tsc;
      origin <= 9'((bank ? BANK_BASE : 0) + ((pass == 2'd1) ? TRAINING_FIRST : 0));
    end
  end

  // step through the sweeps
  logic                  stepping;
  logic [7:0]            step;
  logic [SWEEP_BITS-1:0] sweep_count;
  logic [7:0]            last_step;
  logic [7:0]            period_end;
  logic                  final_sweep;
  logic                  in_burst;

  assign last_step = training ? 8'(TRAINING_END) : 8'(BURST_END);
  assign period_end = training ? 8'(TRAINING_END + GAP) : 8'(BURST_END + GAP);
  assign final_sweep = (sweep_count == SWEEP_BITS'(SWEEPS - 1));
  assign in_burst = stepping && (step <= last_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step <= 8'd0;
      sweep_count <= '0;
    end else if (start) begin
      stepping <= 1'b1;
      step <= 8'd0;
      sweep_count <= '0;
    end else if (stepping) begin
      if (step == period_end || (final_sweep && step == last_step)) begin
        stepping <= !final_sweep;
        step <= 8'd0;
        sweep_count <= sweep_count + 1'b1;
      end else begin
        step <= step + 8'd1;
      end
    end
  end

  // issue the sample reads
  // Step 0 of a sweep only primes the oldest symbol of the window, so it
  // reads nothing and leaves the sample memory to the intake.
  logic [7:0] symbol_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_request <= 1'b0;
      sample_address <= 9'd0;
      symbol_index <= 8'd0;
    end else begin
      sample_request <= in_burst && (step != 8'd0);
      sample_address <= origin + 9'(step);
      symbol_index <= (training ? 8'(TRAINING_FIRST) : 8'd0) + step;
    end
  end

  // track the steps down the pipeline
  // Stage 0 drives the read, the window loads and the lanes look up their
  // element pair at the end of stage 2, the lanes select in stage 3,
  // multiply in stage 4 and accumulate in stage 5.
  logic [2:0] valid;
  logic [5:0] position;
  logic [4:0] first;
  logic [5:0] last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 3'd0;
      position <= 6'd0;
      first <= 5'd0;
      last <= 6'd0;
    end else begin
      valid <= {valid[1:0], in_burst};
      position <= {position[4:0], in_burst && (step >= 8'(LEAD))};
      first <= {first[3:0], in_burst && (step == 8'(LEAD))};
      last <= {last[4:0], in_burst && (step == last_step)};
    end
  end

  // decision register and known symbols
  logic [25:0]  training_bits;
  logic [147:0] symbol_bits;

  saic_corr_tsc u_tsc (
    .code(code),
    .bits(training_bits)
  );

  for (genvar n = 0; n < BURST_STEPS; n++) begin : g_symbol
    if (n < 3 || n > 144) begin : g_tail
      assign symbol_bits[n] = 1'b0;
    end else if (n >= TRAINING_FIRST && n < TRAINING_FIRST + 26) begin : g_training
      assign symbol_bits[n] = training_bits[n - TRAINING_FIRST];
    end else begin : g_data
      logic decision;

      always_ff @(posedge clk) begin
        if (decision_write && decision_index == 8'(n)) begin
          decision <= decision_bit;
        end
      end

      assign symbol_bits[n] = decision;
    end
  end

  // fetch the symbol of each step
  logic [1:0] symbol_delay;

  always_ff @(posedge clk) begin
    symbol_delay <= {symbol_delay[0], symbol_bits[symbol_index]};
  end

  // regressor window
  logic              window_clk;
  logic [3:0][11:0]  in_phase;
  logic [3:0][11:0]  quadrature;
  logic [4:0]        symbols;
  logic [12:0][11:0] regressor;

  saic_clock_gate u_window_gate (
    .clk(clk),
    .enable(valid[2]),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    in_phase <= {in_phase[2:0], sample_read_data[11:0]};
    quadrature <= {quadrature[2:0], sample_read_data[23:12]};
    symbols <= {symbols[3:0], symbol_delay[1]};
  end

  // assemble the regressor
  for (genvar k = 0; k < 4; k++) begin : g_samples
    assign regressor[k] = in_phase[k];
    assign regressor[4 + k] = quadrature[k];
  end

  // Map a symbol bit to +1024 or -1024 as a 12-bit word.
  for (genvar k = 0; k < 5; k++) begin : g_symbols
    assign regressor[8 + k] = {symbols[k], 1'b1, 10'd0};
  end

  // lanes
  logic [SWEEP_BITS-1:0] lane_sweep;
  logic [LANES-1:0]      lane_active;
  logic [39:0]           accumulator [LANES];
  logic [LANES-1:0]      carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sweep <= '0;
    end else if (start) begin
      lane_sweep <= '0;
    end else if (position[5] && last[5]) begin
      lane_sweep <= lane_sweep + 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_active[l] = (lane_sweep != SWEEP_BITS'(SWEEPS - 1)) || (l < LAST_LANES);

    saic_corr_lane #(
      .LANES(LANES),
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .test_enable(test_enable),
      .enable(lane_active[l] && (position[2] || position[3] || position[4])),
      .accumulate(lane_active[l] && position[5]),
      .first(first[4]),
      .sweep(lane_sweep),
      .regressor(regressor),
      .accumulator(accumulator[l]),
      .carry(carry[l])
    );
  end

  // drain the lanes to the matrix memory
  logic                 draining;
  logic [LANE_BITS-1:0] drain_lane;
  logic [6:0]           element;
  logic [39:0]          write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_lane <= '0;
      element <= 7'd0;
      matrix_request <= 1'b0;
      matrix_address <= 8'd0;
    end else begin
      matrix_request <= draining;
      if (start) begin
        element <= 7'd0;
      end
      if (position[5] && last[5]) begin
        draining <= 1'b1;
        drain_lane <= '0;
      end else if (draining) begin
        matrix_address <= {1'b0, element};
        element <= element + 7'd1;
        drain_lane <= drain_lane + 1'b1;
        if (drain_lane == LANE_BITS'(LANES - 1) || element == 7'(ELEMENTS - 1)) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // Take in the pending carry between the halves.
  logic [39:0] drain_total;

  assign drain_total = accumulator[drain_lane];

  always_ff @(posedge clk) begin
    write_value <= {drain_total[39:20] + 20'(carry[drain_lane]), drain_total[19:0]};
  end

  assign matrix_write_data = {{8{write_value[39]}}, write_value};

  // finish after the last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= matrix_request && (matrix_address == 8'(ELEMENTS - 1));
    end
  end

endmodule
