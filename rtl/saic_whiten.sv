// Whitening filter

module saic_whiten (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        bank,
  input  logic [2:0]  slot,
  output logic        done,
  output logic        tap_request,
  output logic [7:0]  tap_address,
  input  logic [15:0] tap_read_data,
  output logic        sample_request,
  output logic        sample_write,
  output logic [8:0]  sample_address,
  output logic [31:0] sample_write_data,
  input  logic [31:0] sample_read_data
);

  localparam int BURST = 148;
  localparam int BANK_BASE = 160;
  localparam int OUTPUT_BASE = 320;

  // read the eight filter taps
  logic [1:0] tap_arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_request <= 1'b0;
      tap_address <= 8'd0;
      tap_arrival <= 2'd0;
    end else begin
      tap_arrival <= {tap_arrival[0], tap_request};
      if (start) begin
        tap_request <= 1'b1;
        tap_address <= {1'b0, slot, 4'd0};
      end else if (tap_request) begin
        tap_address <= tap_address + 8'd1;
        if (tap_address[2:0] == 3'd7) begin
          tap_request <= 1'b0;
        end
      end
    end
  end

  // Shift the taps in as they arrive, so that tap k ends in taps[k].
  logic              tap_clk;
  logic [7:0][15:0]  taps;

  saic_clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_arrival[1]),
    .test_enable(test_enable),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    taps <= {tap_read_data, taps[7:1]};
  end

  // schedule reads and writes on the shared port
  // The first sample read goes out with the last tap read, so every tap is
  // loaded before the first product, and reads then take every other cycle.
  // A result leaves the pipeline seven cycles after its read, which puts
  // every write in a free cycle between two reads. One read turn halfway
  // through is skipped, so that the intake finds the port free at least
  // once in every 160 cycles.
  localparam int PAUSE_AFTER = 73;

  logic       reading;
  logic       read_turn;
  logic       pause;
  logic [8:0] read_address;
  logic [7:0] read_count;
  logic [8:0] write_address;
  logic [5:0] flow;
  logic [15:0] result;
  logic       read_next;

  assign read_next = reading && read_turn && !pause;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_turn <= 1'b0;
      pause <= 1'b0;
      read_address <= 9'd0;
      read_count <= 8'd0;
      write_address <= 9'd0;
    end else begin
      if (start) begin
        read_address <= bank ? 9'(BANK_BASE) : 9'd0;
        read_count <= 8'd0;
        write_address <= 9'(OUTPUT_BASE);
      end
      if (tap_request && tap_address[2:0] == 3'd5) begin
        reading <= 1'b1;
        read_turn <= 1'b1;
      end else if (reading) begin
        read_turn <= !read_turn;
      end
      if (read_next) begin
        read_address <= read_address + 9'd1;
        read_count <= read_count + 8'd1;
        if (read_count == 8'(BURST - 1)) begin
          reading <= 1'b0;
        end
      end
      if (read_next && read_count == 8'(PAUSE_AFTER)) begin
        pause <= 1'b1;
      end else if (read_turn) begin
        pause <= 1'b0;
      end
      if (flow[5]) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_request <= 1'b0;
      sample_write <= 1'b0;
      sample_address <= 9'd0;
      flow <= 6'd0;
      done <= 1'b0;
    end else begin
      sample_request <= flow[5] || read_next;
      sample_write <= flow[5];
      sample_address <= flow[5] ? write_address : read_address;
      flow <= {flow[4:0], sample_request && !sample_write};
      done <= sample_request && sample_write && (sample_address == 9'(OUTPUT_BASE + BURST - 1));
    end
  end

  always_ff @(posedge clk) begin
    sample_write_data <= {16'd0, result};
  end

  // sample window
  // Clear it at the start, because samples before the burst read as zero.
  logic             window_clk;
  logic [3:0][11:0] in_phase;
  logic [3:0][11:0] quadrature;

  saic_clock_gate u_window_gate (
    .clk(clk),
    .enable(start || flow[1]),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (start) begin
      in_phase <= '0;
      quadrature <= '0;
    end else begin
      in_phase <= {in_phase[2:0], sample_read_data[11:0]};
      quadrature <= {quadrature[2:0], sample_read_data[23:12]};
    end
  end

  // select the operands
  // Four multipliers serve both branches, because the shared port delivers
  // a sample only every other cycle. The in-phase operands are taken in the
  // cycle after the window loads, the quadrature operands one cycle later.
  logic               operand_clk;
  logic signed [15:0] tap_operands [4];
  logic signed [11:0] sample_operands [4];

  saic_clock_gate u_operand_gate (
    .clk(clk),
    .enable(flow[2] || flow[3]),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_operand
    always_ff @(posedge operand_clk) begin
      tap_operands[k] <= flow[2] ? taps[k] : taps[4 + k];
      sample_operands[k] <= flow[2] ? in_phase[k] : quadrature[k];
    end
  end

  // multiply
  logic               product_clk;
  logic signed [27:0] products [4];

  saic_clock_gate u_product_gate (
    .clk(clk),
    .enable(flow[3] || flow[4]),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_multiply
    always_ff @(posedge product_clk) begin
      products[k] <= tap_operands[k] * sample_operands[k];
    end
  end

  // sum the in-phase branch and the rounding constant
  logic               partial_clk;
  logic signed [29:0] partial;

  saic_clock_gate u_partial_gate (
    .clk(clk),
    .enable(flow[4]),
    .test_enable(test_enable),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= 30'(products[0]) + 30'(products[1]) + 30'(products[2]) + 30'(products[3]) + 30'sd2048;
  end

  // add the quadrature branch, drop the rounded bits and saturate
  logic signed [30:0] sum;
  logic signed [18:0] total;
  logic               overflow;

  assign sum = 31'(partial) + 31'(products[0]) + 31'(products[1]) + 31'(products[2]) + 31'(products[3]);
  assign total = sum[30:12];
  assign overflow = (total[18:15] != {4{total[18]}});

  always_comb begin
    if (overflow) begin
      result = total[18] ? 16'h8000 : 16'h7fff;
    end else begin
      result = total[15:0];
    end
  end

endmodule
