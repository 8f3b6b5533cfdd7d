// Reset synchronizer

module saic_reset_sync #(
  parameter bit ASSERT_AT_EDGE = 1'b0,
  parameter bit CATCH_PULSE = 1'b0
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  if (!ASSERT_AT_EDGE) begin : at_once

    // assert at once, release after two rising edges
    always_ff @(posedge clk or negedge rst_pin_n) begin
      if (!rst_pin_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

  end else begin : at_edge

    logic pin_level;

    // hold a pulse shorter than a clock cycle until the next rising edge
    if (CATCH_PULSE) begin : catch
      always_ff @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n) begin
          pin_level <= 1'b0;
        end else begin
          pin_level <= 1'b1;
        end
      end
    end else begin : direct
      assign pin_level = rst_pin_n;
    end

    // sample the pin as data
    // The domain's registers then change only just after a rising edge, so a
    // reset never lands inside the setup window of a register that it feeds.
    always_ff @(posedge clk) begin
      first_stage <= pin_level;
      second_stage <= first_stage;
    end

  end

  // bypass in scan so that the reset pin is controllable
  assign rst_n = scan_mode ? rst_pin_n : second_stage;

endmodule
