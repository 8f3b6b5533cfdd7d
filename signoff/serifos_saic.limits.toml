# Serifos-SAIC equalizer, one flat level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 32,000 cells, as the requirements give them
cells = 32000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, supplies up to TopMetal1; TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# crossings between clk_eq and clk_ring, and the asynchronous resets
[timing]
max_delay_ns = 8.5

# functional mode: 117 MHz equalizer clock, 26 MHz register ring clock
[[timing.clock]]
name = "clk_eq"
modes = ["func"]
period_ns = 8.547
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 38.461
uncertainty_ns = [0.05, 0.25]

# scan shift mode: every clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# sample stream and frame strobe, west edge, on clk_eq
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 3.8]

# LLR stream, east edge, on clk_eq
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 3.4]

# register ring, north edge, on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 17.0]
output_ns = [0.0, 17.0]

# scan shift: every port within a fifth of the 50 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: cycles per burst in the sustained workload, within one 67,500-cycle slot
[[goal]]
figure = "bench_burst_cycles"
max = 67500

# outline at RTL freeze: measured standard-cell area at 52% utilization, 2,148.00 x 1,073.52 um
[[goal]]
figure = "die_area_um2"
max = 2306000
