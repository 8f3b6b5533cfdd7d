// Pass sequencer and memory ports

module saic_sched (
  input  logic        clk,
  input  logic        rst_n,

  // completed burst from the intake
  input  logic        burst_last,
  input  logic        burst_bank,
  input  logic [2:0]  burst_slot,
  input  logic [2:0]  burst_tsc,
  input  logic [1:0]  burst_llr_shift,
  output logic        engine_idle,
  output logic        llr_buffer,
  output logic        burst_done,

  // phase control
  output logic        corr_start,
  output logic [1:0]  corr_pass,
  output logic        corr_bank,
  output logic [2:0]  corr_tsc,
  input  logic        corr_done,
  output logic        solve_start,
  output logic [2:0]  solve_slot,
  input  logic        solve_done,
  output logic        whiten_start,
  output logic        whiten_bank,
  output logic [2:0]  whiten_slot,
  input  logic        whiten_done,
  output logic        trellis_start,
  output logic [1:0]  trellis_pass,
  output logic [2:0]  trellis_slot,
  output logic [2:0]  trellis_tsc,
  output logic [1:0]  trellis_llr_shift,
  output logic        trellis_buffer,
  input  logic        trellis_done,

  // sample memory requests
  input  logic        intake_request,
  input  logic [8:0]  intake_address,
  input  logic [31:0] intake_write_data,
  output logic        intake_grant,
  input  logic        corr_sample_request,
  input  logic [8:0]  corr_sample_address,
  input  logic        whiten_sample_request,
  input  logic        whiten_sample_write,
  input  logic [8:0]  whiten_sample_address,
  input  logic [31:0] whiten_sample_write_data,
  input  logic        trellis_sample_request,
  input  logic [8:0]  trellis_sample_address,
  output logic        sample_enable,
  output logic        sample_write,
  output logic [8:0]  sample_address,
  output logic [31:0] sample_write_data,

  // matrix memory requests
  input  logic        corr_matrix_request,
  input  logic [7:0]  corr_matrix_address,
  input  logic [47:0] corr_matrix_write_data,
  input  logic        solver_matrix_request,
  input  logic        solver_matrix_write,
  input  logic [7:0]  solver_matrix_address,
  input  logic [47:0] solver_matrix_write_data,
  output logic        matrix_enable,
  output logic        matrix_write,
  output logic [7:0]  matrix_address,
  output logic [47:0] matrix_write_data,

  // tap memory requests
  input  logic        solver_tap_request,
  input  logic [7:0]  solver_tap_address,
  input  logic [15:0] solver_tap_write_data,
  input  logic        whiten_tap_request,
  input  logic [7:0]  whiten_tap_address,
  input  logic        trellis_tap_request,
  input  logic [7:0]  trellis_tap_address,
  output logic        tap_enable,
  output logic        tap_write,
  output logic [7:0]  tap_address,
  output logic [15:0] tap_write_data
);

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    SOLVE,
    WHITEN,
    TRELLIS
  } phase_t;

  phase_t     phase;
  logic [1:0] pass;
  logic       bank;
  logic [2:0] slot;
  logic [2:0] tsc;
  logic [1:0] llr_shift;
  logic       buffer;

  // burst context of the burst in the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      slot <= 3'd0;
      tsc <= 3'd0;
      llr_shift <= 2'd0;
      buffer <= 1'b0;
    end else if (burst_last && phase == IDLE) begin
      bank <= burst_bank;
      slot <= burst_slot;
      tsc <= burst_tsc;
      llr_shift <= burst_llr_shift;
      buffer <= llr_buffer;
    end
  end

  // alternate the LLR buffers burst by burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_buffer <= 1'b0;
    end else if (burst_last && phase == IDLE) begin
      llr_buffer <= ~llr_buffer;
    end
  end

  // step through the phases of three passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pass <= 2'd1;
      corr_start <= 1'b0;
      solve_start <= 1'b0;
      whiten_start <= 1'b0;
      trellis_start <= 1'b0;
      burst_done <= 1'b0;
    end else begin
      corr_start <= 1'b0;
      solve_start <= 1'b0;
      whiten_start <= 1'b0;
      trellis_start <= 1'b0;
      burst_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (burst_last) begin
            phase <= CORRELATE;
            pass <= 2'd1;
            corr_start <= 1'b1;
          end
        end
        CORRELATE: begin
          if (corr_done) begin
            phase <= SOLVE;
            solve_start <= 1'b1;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            phase <= WHITEN;
            whiten_start <= 1'b1;
          end
        end
        WHITEN: begin
          if (whiten_done) begin
            phase <= TRELLIS;
            trellis_start <= 1'b1;
          end
        end
        TRELLIS: begin
          if (trellis_done) begin
            if (pass == 2'd3) begin
              phase <= IDLE;
              burst_done <= 1'b1;
            end else begin
              phase <= CORRELATE;
              pass <= pass + 2'd1;
              corr_start <= 1'b1;
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign engine_idle = (phase == IDLE);

  assign corr_pass = pass;
  assign corr_bank = bank;
  assign corr_tsc = tsc;
  assign solve_slot = slot;
  assign whiten_bank = bank;
  assign whiten_slot = slot;
  assign trellis_pass = pass;
  assign trellis_slot = slot;
  assign trellis_tsc = tsc;
  assign trellis_llr_shift = llr_shift;
  assign trellis_buffer = buffer;

  // sample memory: the engine first, the intake in free cycles
  logic engine_sample_request;

  assign engine_sample_request = corr_sample_request | whiten_sample_request | trellis_sample_request;
  assign intake_grant = ~engine_sample_request;
  assign sample_enable = engine_sample_request | intake_request;

  always_comb begin
    if (corr_sample_request) begin
      sample_write = 1'b0;
      sample_address = corr_sample_address;
      sample_write_data = whiten_sample_write_data;
    end else if (whiten_sample_request) begin
      sample_write = whiten_sample_write;
      sample_address = whiten_sample_address;
      sample_write_data = whiten_sample_write_data;
    end else if (trellis_sample_request) begin
      sample_write = 1'b0;
      sample_address = trellis_sample_address;
      sample_write_data = whiten_sample_write_data;
    end else begin
      sample_write = intake_request;
      sample_address = intake_address;
      sample_write_data = intake_write_data;
    end
  end

  // matrix memory: correlation writes, solver reads and writes
  assign matrix_enable = corr_matrix_request | solver_matrix_request;
  assign matrix_write = corr_matrix_request | solver_matrix_write;
  assign matrix_address = corr_matrix_request ? corr_matrix_address : solver_matrix_address;
  assign matrix_write_data = corr_matrix_request ? corr_matrix_write_data : solver_matrix_write_data;

  // tap memory: solver writes, whitening and trellis read
  assign tap_enable = solver_tap_request | whiten_tap_request | trellis_tap_request;
  assign tap_write = solver_tap_request;
  assign tap_write_data = solver_tap_write_data;

  always_comb begin
    if (solver_tap_request) begin
      tap_address = solver_tap_address;
    end else if (whiten_tap_request) begin
      tap_address = whiten_tap_address;
    end else begin
      tap_address = trellis_tap_address;
    end
  end

endmodule
