// Add-compare-select

module saic_acs (
  input  logic [15:0] upper_metric,
  input  logic [15:0] lower_metric,
  input  logic [9:0]  upper_branch,
  input  logic [9:0]  lower_branch,
  input  logic [10:0] branch_difference,
  output logic [15:0] survivor
);

  logic [15:0] upper_sum;
  logic [15:0] lower_sum;
  logic [15:0] difference;

  assign upper_sum = upper_metric + {6'd0, upper_branch};
  assign lower_sum = lower_metric + {6'd0, lower_branch};

  // compare modulo 2**16
  // The branch difference is formed a cycle ahead, so the compare runs beside
  // the two additions instead of after them.
  assign difference = upper_metric - lower_metric + {{5{branch_difference[10]}}, branch_difference};
  assign survivor = difference[15] ? upper_sum : lower_sum;

endmodule
