// LDL solver

module saic_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [2:0]  slot,
  output logic        done,
  output logic        matrix_request,
  output logic        matrix_write,
  output logic [7:0]  matrix_address,
  output logic [47:0] matrix_write_data,
  input  logic [47:0] matrix_read_data,
  output logic        tap_request,
  output logic [7:0]  tap_address,
  output logic [15:0] tap_write_data
);

  logic        busy;
  logic [2:0]  slot_held;
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic        issue_own;
  logic [3:0]  issue_index;
  logic [3:0]  issue_dest;
  logic        phase_scan;
  logic        phase_select;
  logic        phase_column;
  logic        phase_lower;
  logic        phase_forward;
  logic        phase_scale;
  logic        phase_back;
  logic        tap_issue;
  logic [3:0]  tap_offset;
  logic        solve_begin;
  logic        store_reciprocal;
  logic        pipeline_empty;
  logic        store_lower;
  logic [3:0]  store_row;
  logic [2:0]  fixed_tap;
  logic        divide_start;
  logic [23:0] pivot;
  logic        divider_busy;
  logic [23:0] reciprocal;
  logic [3:0]  reciprocal_shift;
  logic        datapath_enable;
  logic        datapath_clk;

  // gate the datapath while idle
  assign datapath_enable = busy | start;

  saic_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(test_enable),
    .gated_clk(datapath_clk)
  );

  saic_solver_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .slot(slot),
    .done(done),
    .busy(busy),
    .slot_held(slot_held),
    .matrix_request(matrix_request),
    .matrix_write(matrix_write),
    .matrix_address(matrix_address),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_own(issue_own),
    .issue_index(issue_index),
    .issue_dest(issue_dest),
    .phase_scan(phase_scan),
    .phase_select(phase_select),
    .phase_column(phase_column),
    .phase_lower(phase_lower),
    .phase_forward(phase_forward),
    .phase_scale(phase_scale),
    .phase_back(phase_back),
    .tap_issue(tap_issue),
    .tap_offset(tap_offset),
    .solve_begin(solve_begin),
    .store_reciprocal(store_reciprocal),
    .pipeline_empty(pipeline_empty),
    .divider_busy(divider_busy),
    .store_lower(store_lower),
    .store_row(store_row),
    .fixed_tap(fixed_tap)
  );

  saic_solver_datapath u_datapath (
    .clk(clk),
    .gated_clk(datapath_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .slot(slot_held),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_own(issue_own),
    .issue_index(issue_index),
    .issue_dest(issue_dest),
    .phase_scan(phase_scan),
    .phase_select(phase_select),
    .phase_column(phase_column),
    .phase_lower(phase_lower),
    .phase_forward(phase_forward),
    .phase_scale(phase_scale),
    .phase_back(phase_back),
    .tap_issue(tap_issue),
    .tap_offset(tap_offset),
    .solve_begin(solve_begin),
    .store_reciprocal(store_reciprocal),
    .pipeline_empty(pipeline_empty),
    .store_lower(store_lower),
    .store_row(store_row),
    .fixed_tap(fixed_tap),
    .divide_start(divide_start),
    .pivot(pivot),
    .reciprocal(reciprocal),
    .reciprocal_shift(reciprocal_shift),
    .matrix_read_data(matrix_read_data),
    .matrix_write_data(matrix_write_data),
    .tap_request(tap_request),
    .tap_address(tap_address),
    .tap_write_data(tap_write_data)
  );

  saic_solver_divider u_divider (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .start(divide_start),
    .pivot(pivot),
    .busy(divider_busy),
    .reciprocal(reciprocal),
    .shift(reciprocal_shift)
  );

endmodule
