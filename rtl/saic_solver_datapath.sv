// Solver datapath

module saic_solver_datapath (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [2:0]  slot,

  // slot issue and phase
  input  logic        issue_valid,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_own,
  input  logic [3:0]  issue_index,
  input  logic [3:0]  issue_dest,
  input  logic        phase_scan,
  input  logic        phase_select,
  input  logic        phase_column,
  input  logic        phase_lower,
  input  logic        phase_forward,
  input  logic        phase_scale,
  input  logic        phase_back,

  // tap issue
  input  logic        tap_issue,
  input  logic [3:0]  tap_offset,

  // sequencer handshakes
  input  logic        solve_begin,
  input  logic        store_reciprocal,
  output logic        pipeline_empty,
  output logic        store_lower,
  output logic [3:0]  store_row,
  output logic [2:0]  fixed_tap,

  // divider
  output logic        divide_start,
  output logic [23:0] pivot,
  input  logic [23:0] reciprocal,
  input  logic [3:0]  reciprocal_shift,

  // memories
  input  logic [47:0] matrix_read_data,
  output logic [47:0] matrix_write_data,
  output logic        tap_request,
  output logic [7:0]  tap_address,
  output logic [15:0] tap_write_data
);

  localparam int STAGES = 8;
  localparam logic [23:0] LOAD = 24'd4096;
  localparam logic signed [24:0] START_SCALE = 25'sd65536;
  localparam logic signed [24:0] OWN_LAG_SCALE = 25'sd24576;
  localparam logic signed [24:0] LAG_SCALE = 25'sd16384;
  localparam logic [3:0] FIRST_CHANNEL_OFFSET = 4'd8;
  localparam logic signed [23:0] FIXED_VALUE = -24'sd32768;

  // delay the slot tags, stage s holds the slot issued s cycles earlier
  logic [STAGES:1] valid;
  logic [6:1]      first;
  logic [STAGES:1] last;
  logic [STAGES:1] own;
  logic [3:0]      index [1:3];
  logic [3:0]      dest [1:STAGES];
  logic [3:0]      extra_shift [4:7];
  logic            finished;
  logic            tap_loaded;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], issue_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    first <= {first[5:1], issue_first};
    last <= {last[STAGES-1:1], issue_last};
    own <= {own[STAGES-1:1], issue_own};
    index[1] <= issue_index;
    dest[1] <= issue_dest;
    for (int s = 2; s <= 3; s++) begin
      index[s] <= index[s-1];
    end
    for (int s = 2; s <= STAGES; s++) begin
      dest[s] <= dest[s-1];
    end
    for (int s = 5; s <= 7; s++) begin
      extra_shift[s] <= extra_shift[s-1];
    end
  end

  assign pipeline_empty = ~issue_valid && (valid == '0) && ~tap_issue && ~tap_loaded;
  assign finished = valid[8] && last[8];

  // capture read data
  logic [47:0] read_word;

  always_ff @(posedge gated_clk) begin
    read_word <= matrix_read_data;
  end

  // collect the magnitude bits that set the block exponent
  logic [39:0] element_value;
  logic [39:0] magnitude;
  logic [17:0] magnitude_top;
  logic [17:0] magnitude_seen;
  logic [4:0]  exponent;

  assign element_value = read_word[39:0];
  assign magnitude = element_value[39] ? (~element_value + 40'd1) : element_value;

  always_ff @(posedge gated_clk) begin
    if (valid[3] && phase_scan) begin
      magnitude_top <= magnitude[39:22];
    end else begin
      magnitude_top <= 18'd0;
    end
    if (solve_begin) begin
      magnitude_seen <= 18'd0;
    end else begin
      magnitude_seen <= magnitude_seen | magnitude_top;
    end
  end

  // take the bit length of the top bits as the exponent
  always_ff @(posedge gated_clk) begin
    exponent <= 5'd0;
    for (int b = 0; b < 18; b++) begin
      if (magnitude_seen[b]) begin
        exponent <= 5'(b + 1);
      end
    end
  end

  // normalize one element into A or b
  logic signed [39:0] shifted_element;
  logic [23:0]        element_operand;

  assign shifted_element = $signed(element_value) >>> exponent;
  assign element_operand = shifted_element[23:0] + (own[3] ? LOAD : 24'd0);

  // take abs(R) >> sh for a score from the same shift
  // A negative R whose bits below the exponent are zero shifts to exactly -(abs(R) >> sh), so
  // it goes to the multiplier as it is, with the weight negated. Any other negative R shifts to
  // -(abs(R) >> sh) - 1, whose complement is the magnitude. No carry chain is needed.
  logic [17:0] shifted_out_mask;
  logic        score_exact;
  logic        score_negate;
  logic [23:0] score_operand;

  always_comb begin
    for (int b = 0; b < 18; b++) begin
      shifted_out_mask[b] = (exponent > 5'(b));
    end
  end

  assign score_exact = (element_value[17:0] & shifted_out_mask) == 18'd0;
  assign score_negate = element_value[39] && score_exact;
  assign score_operand = shifted_element[23:0] ^ {24{element_value[39] && !score_exact}};

  // read the file of 24-bit words
  logic [23:0] file [12];
  logic [3:0]  fixed_offset;
  logic [3:0]  tap_entry;
  logic [3:0]  file_read_index;
  logic [23:0] file_value;

  assign fixed_offset = {1'b1, fixed_tap};
  assign tap_entry = (tap_offset > fixed_offset) ? tap_offset - 4'd1 : tap_offset;

  assign file_read_index = (phase_lower && finished) ? dest[8] : (tap_issue ? tap_entry : index[3]);
  assign file_value = file[file_read_index];

  // select the multiplier operands
  logic               start_slot;
  logic               term_slot;
  logic signed [23:0] operand_x;
  logic signed [24:0] operand_y;
  logic signed [23:0] next_x;
  logic signed [24:0] next_y;
  logic [3:0]         next_shift;

  assign start_slot = first[3] && (phase_column || phase_forward || phase_back);
  assign term_slot = !first[3] && (phase_column || phase_forward || phase_back);

  always_comb begin
    next_x = read_word[23:0];
    if (phase_select) begin
      next_x = score_operand;
    end else if (start_slot && !phase_back) begin
      next_x = element_operand;
    end else if (!term_slot) begin
      next_x = file_value;
    end

    next_y = {file_value[23], file_value};
    // weigh lag m by 3 and the lags before it by 2, at 2**13, so that the result rounds by 3 bits
    if (phase_select) begin
      next_y = own[3] ? OWN_LAG_SCALE : LAG_SCALE;
      if (first[3] == score_negate) begin
        next_y = -next_y;
      end
    end else if (start_slot) begin
      next_y = START_SCALE;
    end else if (phase_lower) begin
      next_y = {1'b0, reciprocal};
    end else if (phase_scale) begin
      next_y = {1'b0, read_word[47:24]};
    end else if (own[3]) begin
      next_y = {read_word[47], read_word[47:24]};
    end

    next_shift = 4'd0;
    if (phase_lower) begin
      next_shift = 4'd14 - reciprocal_shift;
    end else if (phase_scale) begin
      next_shift = 4'd15 - read_word[3:0];
    end
  end

  // zero the x operand of an empty slot
  // A stall bubble inside a sum then subtracts nothing from the accumulator.
  always_ff @(posedge gated_clk) begin
    operand_x <= valid[3] ? next_x : 24'sd0;
    operand_y <= next_y;
    extra_shift[4] <= next_shift;
  end

  // multiply, carry-save result first, then one carry-propagate add
  logic [48:0]        product_sum;
  logic [48:0]        product_carry;
  logic [48:0]        partial_sum;
  logic [48:0]        partial_carry;
  logic signed [48:0] product;

  saic_solver_multiplier u_multiplier (
    .multiplicand(operand_x),
    .multiplier(operand_y),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge gated_clk) begin
    partial_sum <= product_sum;
    partial_carry <= product_carry;
  end

  always_ff @(posedge gated_clk) begin
    product <= partial_sum + partial_carry;
  end

  // accumulate, the first product on top of the rounding constant
  // The rounding constant of a shift by 16 + t is 2**(15 + t), added once with the first product.
  logic signed [51:0] accumulator;
  logic signed [51:0] rounding;
  logic signed [51:0] accumulator_base;
  logic signed [51:0] addend;
  logic               subtract;

  assign subtract = ~first[6];
  assign rounding = 52'sd1 <<< (5'd15 + {1'b0, extra_shift[6]});
  assign accumulator_base = first[6] ? rounding : accumulator;
  assign addend = 52'(product) ^ {52{subtract}};

  // carry the subtraction in through a low extra bit, so one adder is mapped
  logic [52:0] sum;

  saic_solver_adder #(
    .WIDTH(53)
  ) u_accumulate_adder (
    .a({accumulator_base, 1'b1}),
    .b({addend, subtract}),
    .sum(sum)
  );

  always_ff @(posedge gated_clk) begin
    accumulator <= sum[52:1];
  end

  // round by shifting and saturate to 24 bits
  logic signed [35:0] scaled;
  logic signed [23:0] result;
  logic               overflow;

  assign scaled = $signed(accumulator[51:16]) >>> extra_shift[7];
  assign overflow = (scaled[35:23] != {13{scaled[23]}});

  always_ff @(posedge gated_clk) begin
    if (overflow) begin
      result <= scaled[35] ? 24'sh800000 : 24'sh7fffff;
    end else begin
      result <= scaled[23:0];
    end
  end

  // write back the finished sums
  logic        row_load;
  logic        result_to_file;
  logic [3:0]  file_write_index;
  logic [23:0] file_write_data;
  logic [11:0] file_enable;
  logic [11:0] file_clock;

  assign row_load = valid[3] && phase_column && own[3] && !first[3];
  assign result_to_file = finished && !phase_lower && !(phase_column && own[8]);
  assign file_write_index = row_load ? index[3] : dest[8];
  assign file_write_data = row_load ? read_word[47:24] : result;

  always_comb begin
    for (int e = 0; e < 12; e++) begin
      file_enable[e] = (row_load || result_to_file) && (file_write_index == 4'(e));
    end
  end

  for (genvar e = 0; e < 12; e++) begin : g_file
    saic_clock_gate u_gate (
      .clk(clk),
      .enable(file_enable[e]),
      .test_enable(test_enable),
      .gated_clk(file_clock[e])
    );

    logic [23:0] entry;

    always_ff @(posedge file_clock[e]) begin
      entry <= file_write_data;
    end

    assign file[e] = entry;
  end

  // keep the first tap with the highest score
  // Scores are below 2**23, so 23 bits compare. A later tap must score higher to replace the
  // kept one, so ties go to the smallest lag. The kept score has a register of its own: read
  // back from the file through the kept tap's index, the compare missed setup by 0.52 ns
  // after placement.
  logic [22:0] best_score;

  always_ff @(posedge gated_clk) begin
    if (finished && phase_select && ((dest[8] == 4'd0) || (result[22:0] > best_score))) begin
      fixed_tap <= dest[8][2:0];
      best_score <= result[22:0];
    end
  end

  assign divide_start = finished && phase_column && own[8];
  assign pivot = result;
  assign store_lower = finished && phase_lower;
  assign store_row = dest[8];

  // assemble the words stored in the workspace
  always_ff @(posedge gated_clk) begin
    if (store_reciprocal) begin
      matrix_write_data <= {reciprocal, 20'd0, reciprocal_shift};
    end else if (store_lower) begin
      matrix_write_data <= {file_value, result};
    end
  end

  // collect the magnitude bits of the solution
  // Only bits 23 to 16 are kept. The fixed coefficient always has bit 15 set, which makes
  // the tap shift g the bit length of the upper bits.
  logic [7:0] solution_top;
  logic [7:0] solution_seen;
  logic [3:0] tap_shift;

  assign solution_top = 8'((result[23] ? -result : result) >> 16);

  always_ff @(posedge gated_clk) begin
    if (solve_begin) begin
      solution_seen <= 8'd0;
    end else if (finished && phase_back) begin
      solution_seen <= solution_seen | solution_top;
    end
  end

  // take the bit length of the top bits as the tap shift
  always_ff @(posedge gated_clk) begin
    tap_shift <= 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (solution_seen[b]) begin
        tap_shift <= 4'(b + 1);
      end
    end
  end

  // capture a coefficient, the fixed one at the constrained tap
  logic signed [23:0] tap_coefficient;
  logic               tap_negate;
  logic [3:0]         tap_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_loaded <= 1'b0;
    end else begin
      tap_loaded <= tap_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tap_issue) begin
      tap_coefficient <= (tap_offset == fixed_offset) ? FIXED_VALUE : file_value;
      tap_negate <= (tap_offset >= FIRST_CHANNEL_OFFSET);
      tap_word <= tap_offset;
    end
  end

  // round off 1 + g bits, negate the channel taps and saturate to 16 bits
  // A channel tap is taken as the complement of (x - 2**g - 1) >>> (1 + g), which equals
  // rnd(-x, 1 + g) and keeps a second carry chain out of this stage.
  logic signed [24:0] tap_rounding;
  logic signed [24:0] tap_sum;
  logic signed [24:0] tap_shifted;
  logic signed [24:0] tap_rounded;
  logic [15:0]        tap_value;

  assign tap_rounding = 25'sd1 <<< tap_shift;
  assign tap_sum = tap_coefficient + (tap_negate ? ~tap_rounding : tap_rounding);
  assign tap_shifted = tap_sum >>> (tap_shift + 4'd1);
  assign tap_rounded = tap_negate ? ~tap_shifted : tap_shifted;
  assign tap_value = (tap_rounded[24:15] != {10{tap_rounded[15]}}) ? (tap_rounded[24] ? 16'h8000 : 16'h7fff) : tap_rounded[15:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_request <= 1'b0;
    end else begin
      tap_request <= tap_loaded;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tap_loaded) begin
      tap_address <= {1'b0, slot, tap_word};
      tap_write_data <= tap_value;
    end
  end

endmodule

// Accumulator adder
// Kept as a module of its own so that synthesis maps its carry chain for delay. Mapped with the
// rest of the datapath, it came out as a ripple that missed the clock by 0.8 ns after placement.

module saic_solver_adder #(
  parameter int WIDTH = 53
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + b;

endmodule
