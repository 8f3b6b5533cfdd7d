// LLR write queue probe

module llr_queue_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] queue_valid,
  input logic       llr_write_grant
);

  int edge_count = 0;
  int occupancy;
  int largest = 0;
  int held_cycles = 0;
  int hold_length = 0;
  int hold_largest = 0;

  // Count edges from time zero, as the testbench does, so that the edge
  // numbers printed here match its own.
  always @(posedge clk) begin
    edge_count++;
    occupancy = rst_n ? $countones(queue_valid) : 0;
    if (occupancy > largest) begin
      largest = occupancy;
    end

    // report each stretch in which the output stage holds a word back
    if (rst_n && queue_valid[0] && !llr_write_grant) begin
      held_cycles++;
      hold_length++;
      if (occupancy > hold_largest) begin
        hold_largest = occupancy;
      end
    end else if (hold_length > 0) begin
      if (occupancy > hold_largest) begin
        hold_largest = occupancy;
      end
      $display("[edge %0d] LLR port held for %0d cycles, write queue reached %0d words",
               edge_count, hold_length, hold_largest);
      hold_length = 0;
      hold_largest = 0;
    end
  end

  final begin
    $display("LLR write queue: largest occupancy %0d of 8 words, %0d cycles with the head word held back",
             largest, held_cycles);
  end

endmodule

bind saic_trellis llr_queue_probe u_queue_probe (
  .clk(clk),
  .rst_n(rst_n),
  .queue_valid(queue_valid),
  .llr_write_grant(llr_write_grant)
);
