// SRAM wrapper

module saic_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] address,
  input  logic [BITS-1:0]      write_data,
  output logic [BITS-1:0]      read_data
);

  logic [BITS-1:0] macro_dout;
  logic            read_enable;
  logic            write_enable;

  assign read_enable = enable & ~write;
  assign write_enable = enable & write;

  // select the kit macro of this size
  generate
    if (WORDS == 512 && BITS == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_enable), .A_REN(read_enable),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR({ADDR_BITS{1'b0}}), .A_BIST_DIN({BITS{1'b0}}),
        .A_BIST_BM({BITS{1'b0}})
      );
    end else if (WORDS == 256 && BITS == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_enable), .A_REN(read_enable),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR({ADDR_BITS{1'b0}}), .A_BIST_DIN({BITS{1'b0}}),
        .A_BIST_BM({BITS{1'b0}})
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_enable), .A_REN(read_enable),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR({ADDR_BITS{1'b0}}), .A_BIST_DIN({BITS{1'b0}}),
        .A_BIST_BM({BITS{1'b0}})
      );
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_enable), .A_REN(read_enable),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR({ADDR_BITS{1'b0}}), .A_BIST_DIN({BITS{1'b0}}),
        .A_BIST_BM({BITS{1'b0}})
      );
    end else begin : g_256x16
      RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write_enable), .A_REN(read_enable),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR({ADDR_BITS{1'b0}}), .A_BIST_DIN({BITS{1'b0}}),
        .A_BIST_BM({BITS{1'b0}})
      );
    end
  endgenerate

  // capture read data at the macro pins, at the edge after a read
  // The macro holds its output until the next read, so the capture register is clocked
  // only then. Clocked at every edge, the capture registers drew 1.78 mW on the workload (run d10).
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_done <= read_enable;
  end

  saic_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

endmodule
