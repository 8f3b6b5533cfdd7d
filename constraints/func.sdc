# Functional mode of serifos_saic

# Equalizer clock, 117 MHz
create_clock -name clk_eq -period 8.547 [get_ports clk_eq]
set_clock_uncertainty -setup 0.25 [get_clocks clk_eq]
set_clock_uncertainty -hold 0.05 [get_clocks clk_eq]

# Register ring clock, 26 MHz
create_clock -name clk_ring -period 38.461 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off
# Scan enable is low in functional use, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is low in functional use, so the resets pass their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# Derates on cells and nets
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set eq_clock [at_mean_arrival clk_eq]
set ring_clock [at_mean_arrival clk_ring]

# Sample stream and frame strobe, west edge
set sample_inputs [get_ports -filter "direction == input" {smp_* frame_strobe}]
set_input_delay {*}$eq_clock -max 3.8 $sample_inputs
set_input_delay {*}$eq_clock -min 0.0 $sample_inputs
set_output_delay {*}$eq_clock -max 3.8 [get_ports smp_ready]
set_output_delay {*}$eq_clock -min 0.0 [get_ports smp_ready]

# LLR stream, east edge
set_output_delay {*}$eq_clock -max 3.4 [get_ports llr_*]
set_output_delay {*}$eq_clock -min 0.0 [get_ports llr_*]

# Register ring, north edge
set ring_inputs [get_ports -filter "direction == input" ring_*]
set_input_delay {*}$ring_clock -max 17.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 17.0 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_so]

# Scan chains, seven on clk_eq and the last on clk_ring, at a fifth of their period
set eq_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$eq_clock -max [expr {0.2 * 8.547}] $eq_scan_ports
set_input_delay {*}$eq_clock -min 0.0 $eq_scan_ports
set eq_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$eq_clock -max [expr {0.2 * 8.547}] $eq_scan_outputs
set_output_delay {*}$eq_clock -min 0.0 $eq_scan_outputs
set_input_delay {*}$ring_clock -max [expr {0.2 * 38.461}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max [expr {0.2 * 38.461}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# Crossings between the clocks
# Status crosses as a held transfer register under a synchronized handshake, so its delay is bounded to one equalizer period.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_eq] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_eq] -to [get_clocks clk_ring]
# Configuration crosses into the equalizer side the same way and gets the same bound.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_eq]
# No hold relation from the ring side either.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_eq]

# Asynchronous resets
# The reset pins reach only the reset synchronizers, at a clear or as data, so they are bounded like a crossing.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_eq_n rst_ring_n}]
# Every synchronizer stage is clocked, so the pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_eq_n rst_ring_n}]
