// Serifos-SAIC equalizer

module serifos_saic #(
  parameter int LANES = 6
) (
  // equalizer clock and reset, south edge
  input  logic        clk_eq,
  input  logic        rst_eq_n,

  // sample stream and frame strobe, west edge
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [2:0]  smp_slot,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        smp_ready,
  input  logic        frame_strobe,

  // LLR stream, east edge
  output logic        llr_valid,
  output logic        llr_first,
  output logic [2:0]  llr_slot,
  output logic [23:0] llr_data,

  // register ring, north edge
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,

  // test, south edge
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // reset synchronizers
  logic eq_rst_n;
  logic ring_rst_n;

  saic_reset_sync u_eq_reset_sync (
    .clk(clk_eq),
    .rst_pin_n(rst_eq_n),
    .scan_mode(scan_mode),
    .rst_n(eq_rst_n)
  );

  // The ring domain's resets assert at a clk_ring edge, so that no register that
  // a copy loads can change within its setup window.
  saic_reset_sync #(
    .ASSERT_AT_EDGE(1'b1)
  ) u_ring_reset_sync (
    .clk(clk_ring),
    .rst_pin_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_n(ring_rst_n)
  );

  // ring_so goes low as soon as rst_ring_n falls.
  logic ring_output_rst_n;

  saic_reset_sync u_ring_output_reset_sync (
    .clk(clk_ring),
    .rst_pin_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_n(ring_output_rst_n)
  );

  // The ring side of the clock-domain crossings resets with the clk_eq domain.
  // A clk_eq reset can be shorter than a clk_ring cycle, so its pulse is caught.
  logic crossing_rst_n;

  saic_reset_sync #(
    .ASSERT_AT_EDGE(1'b1),
    .CATCH_PULSE(1'b1)
  ) u_crossing_reset_sync (
    .clk(clk_ring),
    .rst_pin_n(rst_eq_n),
    .scan_mode(scan_mode),
    .rst_n(crossing_rst_n)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // register ring and configuration
  logic [39:0] config_slots;
  logic        config_ready;
  logic [7:0]  status;
  logic [1:0]  clear_pulse;

  saic_ring u_ring (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .output_rst_n(ring_output_rst_n),
    .crossing_rst_n(crossing_rst_n),
    .clk_eq(clk_eq),
    .eq_rst_n(eq_rst_n),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_so(ring_so),
    .frame_strobe(frame_strobe),
    .config_slots(config_slots),
    .config_ready(config_ready),
    .status(status),
    .clear_pulse(clear_pulse)
  );

  // sample intake
  logic       engine_idle;
  logic [1:0] output_pending;
  logic       intake_request;
  logic [8:0] intake_address;
  logic [31:0] intake_write_data;
  logic       intake_grant;
  logic       burst_last;
  logic       burst_bank;
  logic [2:0] burst_slot;
  logic [2:0] burst_tsc;
  logic [1:0] burst_llr_shift;
  logic       cut_seen;

  saic_intake u_intake (
    .clk(clk_eq),
    .rst_n(eq_rst_n),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_slot(smp_slot),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_ready(smp_ready),
    .config_slots(config_slots),
    .config_ready(config_ready),
    .engine_idle(engine_idle),
    .output_pending(output_pending),
    .write_request(intake_request),
    .write_address(intake_address),
    .write_data(intake_write_data),
    .write_grant(intake_grant),
    .burst_last(burst_last),
    .burst_bank(burst_bank),
    .burst_slot(burst_slot),
    .burst_tsc(burst_tsc),
    .burst_llr_shift(burst_llr_shift),
    .cut_seen(cut_seen),
    .clear_cut(clear_pulse[1])
  );

  // pass sequencing and memory ports
  logic        llr_buffer;
  logic        burst_done;

  logic        corr_start;
  logic [1:0]  corr_pass;
  logic        corr_bank;
  logic [2:0]  corr_tsc;
  logic        corr_done;
  logic        corr_sample_request;
  logic [8:0]  corr_sample_address;
  logic        corr_matrix_request;
  logic [7:0]  corr_matrix_address;
  logic [47:0] corr_matrix_write_data;

  logic        solve_start;
  logic [2:0]  solve_slot;
  logic        solve_done;
  logic        solver_matrix_request;
  logic        solver_matrix_write;
  logic [7:0]  solver_matrix_address;
  logic [47:0] solver_matrix_write_data;
  logic        solver_tap_request;
  logic [7:0]  solver_tap_address;
  logic [15:0] solver_tap_write_data;

  logic        whiten_start;
  logic        whiten_bank;
  logic [2:0]  whiten_slot;
  logic        whiten_done;
  logic        whiten_tap_request;
  logic [7:0]  whiten_tap_address;
  logic        whiten_sample_request;
  logic        whiten_sample_write;
  logic [8:0]  whiten_sample_address;
  logic [31:0] whiten_sample_write_data;

  logic        trellis_start;
  logic [1:0]  trellis_pass;
  logic [2:0]  trellis_slot;
  logic [2:0]  trellis_tsc;
  logic [1:0]  trellis_llr_shift;
  logic        trellis_buffer;
  logic        trellis_done;
  logic        trellis_tap_request;
  logic [7:0]  trellis_tap_address;
  logic        trellis_sample_request;
  logic [8:0]  trellis_sample_address;

  logic        sample_enable;
  logic        sample_write;
  logic [8:0]  sample_address;
  logic [31:0] sample_write_data;
  logic [31:0] sample_read_data;
  logic        matrix_enable;
  logic        matrix_write;
  logic [7:0]  matrix_address;
  logic [47:0] matrix_write_data;
  logic [47:0] matrix_read_data;
  logic        tap_enable;
  logic        tap_write;
  logic [7:0]  tap_address;
  logic [15:0] tap_write_data;
  logic [15:0] tap_read_data;

  saic_sched u_sched (
    .clk(clk_eq),
    .rst_n(eq_rst_n),
    .burst_last(burst_last),
    .burst_bank(burst_bank),
    .burst_slot(burst_slot),
    .burst_tsc(burst_tsc),
    .burst_llr_shift(burst_llr_shift),
    .engine_idle(engine_idle),
    .llr_buffer(llr_buffer),
    .burst_done(burst_done),
    .corr_start(corr_start),
    .corr_pass(corr_pass),
    .corr_bank(corr_bank),
    .corr_tsc(corr_tsc),
    .corr_done(corr_done),
    .solve_start(solve_start),
    .solve_slot(solve_slot),
    .solve_done(solve_done),
    .whiten_start(whiten_start),
    .whiten_bank(whiten_bank),
    .whiten_slot(whiten_slot),
    .whiten_done(whiten_done),
    .trellis_start(trellis_start),
    .trellis_pass(trellis_pass),
    .trellis_slot(trellis_slot),
    .trellis_tsc(trellis_tsc),
    .trellis_llr_shift(trellis_llr_shift),
    .trellis_buffer(trellis_buffer),
    .trellis_done(trellis_done),
    .intake_request(intake_request),
    .intake_address(intake_address),
    .intake_write_data(intake_write_data),
    .intake_grant(intake_grant),
    .corr_sample_request(corr_sample_request),
    .corr_sample_address(corr_sample_address),
    .whiten_sample_request(whiten_sample_request),
    .whiten_sample_write(whiten_sample_write),
    .whiten_sample_address(whiten_sample_address),
    .whiten_sample_write_data(whiten_sample_write_data),
    .trellis_sample_request(trellis_sample_request),
    .trellis_sample_address(trellis_sample_address),
    .sample_enable(sample_enable),
    .sample_write(sample_write),
    .sample_address(sample_address),
    .sample_write_data(sample_write_data),
    .corr_matrix_request(corr_matrix_request),
    .corr_matrix_address(corr_matrix_address),
    .corr_matrix_write_data(corr_matrix_write_data),
    .solver_matrix_request(solver_matrix_request),
    .solver_matrix_write(solver_matrix_write),
    .solver_matrix_address(solver_matrix_address),
    .solver_matrix_write_data(solver_matrix_write_data),
    .matrix_enable(matrix_enable),
    .matrix_write(matrix_write),
    .matrix_address(matrix_address),
    .matrix_write_data(matrix_write_data),
    .solver_tap_request(solver_tap_request),
    .solver_tap_address(solver_tap_address),
    .solver_tap_write_data(solver_tap_write_data),
    .whiten_tap_request(whiten_tap_request),
    .whiten_tap_address(whiten_tap_address),
    .trellis_tap_request(trellis_tap_request),
    .trellis_tap_address(trellis_tap_address),
    .tap_enable(tap_enable),
    .tap_write(tap_write),
    .tap_address(tap_address),
    .tap_write_data(tap_write_data)
  );

  // correlation engine
  logic       decision_write;
  logic [7:0] decision_index;
  logic       decision_bit;

  saic_corr #(
    .LANES(LANES)
  ) u_corr (
    .clk(clk_eq),
    .rst_n(eq_rst_n),
    .test_enable(scan_en),
    .start(corr_start),
    .pass(corr_pass),
    .bank(corr_bank),
    .tsc(corr_tsc),
    .done(corr_done),
    .sample_request(corr_sample_request),
    .sample_address(corr_sample_address),
    .sample_read_data(sample_read_data),
    .matrix_request(corr_matrix_request),
    .matrix_address(corr_matrix_address),
    .matrix_write_data(corr_matrix_write_data),
    .decision_write(decision_write),
    .decision_index(decision_index),
    .decision_bit(decision_bit)
  );

  // LDL solver
  saic_solver u_solver (
    .clk(clk_eq),
    .rst_n(eq_rst_n),
    .test_enable(scan_en),
    .start(solve_start),
    .slot(solve_slot),
    .done(solve_done),
    .matrix_request(solver_matrix_request),
    .matrix_write(solver_matrix_write),
    .matrix_address(solver_matrix_address),
    .matrix_write_data(solver_matrix_write_data),
    .matrix_read_data(matrix_read_data),
    .tap_request(solver_tap_request),
    .tap_address(solver_tap_address),
    .tap_write_data(solver_tap_write_data)
  );

  // whitening filter
  saic_whiten u_whiten (
    .clk(clk_eq),
    .rst_n(eq_rst_n),
    .test_enable(scan_en),
    .start(whiten_start),
    .bank(whiten_bank),
    .slot(whiten_slot),
    .done(whiten_done),
    .tap_request(whiten_tap_request),
    .tap_address(whiten_tap_address),
    .tap_read_data(tap_read_data),
    .sample_request(whiten_sample_request),
    .sample_write(whiten_sample_write),
    .sample_address(whiten_sample_address),
    .sample_write_data(whiten_sample_write_data),
    .sample_read_data(sample_read_data)
  );

  // trellis
  logic         metric_enable;
  logic         metric_write;
  logic [7:0]   metric_address;
  logic [255:0] metric_write_data;
  logic [255:0] metric_read_data;
  logic         llr_write_request;
  logic [7:0]   llr_write_address;
  logic [31:0]  llr_write_data;
  logic         llr_write_grant;

  saic_trellis u_trellis (
    .clk(clk_eq),
    .rst_n(eq_rst_n),
    .test_enable(scan_en),
    .start(trellis_start),
    .pass(trellis_pass),
    .slot(trellis_slot),
    .tsc(trellis_tsc),
    .llr_shift(trellis_llr_shift),
    .llr_buffer(trellis_buffer),
    .done(trellis_done),
    .tap_request(trellis_tap_request),
    .tap_address(trellis_tap_address),
    .tap_read_data(tap_read_data),
    .sample_request(trellis_sample_request),
    .sample_address(trellis_sample_address),
    .sample_read_data(sample_read_data),
    .metric_enable(metric_enable),
    .metric_write(metric_write),
    .metric_address(metric_address),
    .metric_write_data(metric_write_data),
    .metric_read_data(metric_read_data),
    .decision_write(decision_write),
    .decision_index(decision_index),
    .decision_bit(decision_bit),
    .llr_write_request(llr_write_request),
    .llr_write_address(llr_write_address),
    .llr_write_data(llr_write_data),
    .llr_write_grant(llr_write_grant)
  );

  // LLR output stage
  logic        llr_ram_enable;
  logic        llr_ram_write;
  logic [7:0]  llr_ram_address;
  logic [31:0] llr_ram_write_data;
  logic [31:0] llr_ram_read_data;
  logic        late;
  logic [5:0]  bursts_sent;

  saic_llr_out u_llr_out (
    .clk(clk_eq),
    .rst_n(eq_rst_n),
    .burst_last(burst_last),
    .burst_slot(burst_slot),
    .burst_buffer(llr_buffer),
    .burst_done(burst_done),
    .output_pending(output_pending),
    .write_request(llr_write_request),
    .write_address(llr_write_address),
    .write_data(llr_write_data),
    .write_grant(llr_write_grant),
    .ram_enable(llr_ram_enable),
    .ram_write(llr_ram_write),
    .ram_address(llr_ram_address),
    .ram_write_data(llr_ram_write_data),
    .ram_read_data(llr_ram_read_data),
    .llr_valid(llr_valid),
    .llr_first(llr_first),
    .llr_slot(llr_slot),
    .llr_data(llr_data),
    .late(late),
    .clear_late(clear_pulse[0]),
    .bursts_sent(bursts_sent)
  );

  assign status = {bursts_sent, cut_seen, late};

  // memories
  saic_sram #(.WORDS(512), .BITS(32)) u_sample_ram (
    .clk(clk_eq),
    .test_enable(scan_en),
    .enable(sample_enable),
    .write(sample_write),
    .address(sample_address),
    .write_data(sample_write_data),
    .read_data(sample_read_data)
  );

  saic_sram #(.WORDS(256), .BITS(48)) u_matrix_ram (
    .clk(clk_eq),
    .test_enable(scan_en),
    .enable(matrix_enable),
    .write(matrix_write),
    .address(matrix_address),
    .write_data(matrix_write_data),
    .read_data(matrix_read_data)
  );

  saic_sram #(.WORDS(256), .BITS(16)) u_tap_ram (
    .clk(clk_eq),
    .test_enable(scan_en),
    .enable(tap_enable),
    .write(tap_write),
    .address(tap_address),
    .write_data(tap_write_data),
    .read_data(tap_read_data)
  );

  saic_sram #(.WORDS(256), .BITS(32)) u_llr_ram (
    .clk(clk_eq),
    .test_enable(scan_en),
    .enable(llr_ram_enable),
    .write(llr_ram_write),
    .address(llr_ram_address),
    .write_data(llr_ram_write_data),
    .read_data(llr_ram_read_data)
  );

  saic_sram #(.WORDS(256), .BITS(64)) u_metric_ram0 (
    .clk(clk_eq),
    .test_enable(scan_en),
    .enable(metric_enable),
    .write(metric_write),
    .address(metric_address),
    .write_data(metric_write_data[63:0]),
    .read_data(metric_read_data[63:0])
  );

  saic_sram #(.WORDS(256), .BITS(64)) u_metric_ram1 (
    .clk(clk_eq),
    .test_enable(scan_en),
    .enable(metric_enable),
    .write(metric_write),
    .address(metric_address),
    .write_data(metric_write_data[127:64]),
    .read_data(metric_read_data[127:64])
  );

  saic_sram #(.WORDS(256), .BITS(64)) u_metric_ram2 (
    .clk(clk_eq),
    .test_enable(scan_en),
    .enable(metric_enable),
    .write(metric_write),
    .address(metric_address),
    .write_data(metric_write_data[191:128]),
    .read_data(metric_read_data[191:128])
  );

  saic_sram #(.WORDS(256), .BITS(64)) u_metric_ram3 (
    .clk(clk_eq),
    .test_enable(scan_en),
    .enable(metric_enable),
    .write(metric_write),
    .address(metric_address),
    .write_data(metric_write_data[255:192]),
    .read_data(metric_read_data[255:192])
  );

endmodule
