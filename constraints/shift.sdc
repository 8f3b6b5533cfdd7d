# Scan shift mode of serifos_saic

# Both clocks from their ports at 20 MHz
set shift_period 50.0
set port_budget [expr {0.2 * $shift_period}]

create_clock -name clk_eq -period $shift_period [get_ports clk_eq]
set_clock_uncertainty -setup 0.25 [get_clocks clk_eq]
set_clock_uncertainty -hold 0.05 [get_clocks clk_eq]

create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held on
# Scan enable is high while shifting, so every clock gate is open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan mode is high while shifting, so the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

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

# Equalizer ports and the first seven chains
set eq_inputs [get_ports -filter "direction == input" {smp_* frame_strobe scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$eq_clock -max $port_budget $eq_inputs
set_input_delay {*}$eq_clock -min 0.0 $eq_inputs
set eq_outputs [get_ports {smp_ready llr_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$eq_clock -max $port_budget $eq_outputs
set_output_delay {*}$eq_clock -min 0.0 $eq_outputs

# Ring ports and the last chain
set ring_inputs [get_ports -filter "direction == input" {ring_* scan_in[7]}]
set_input_delay {*}$ring_clock -max $port_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_so scan_out[7]}]
set_output_delay {*}$ring_clock -max $port_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Crossings between the clocks
# Chains never mix clocks, so what crosses is functional data held in transfer registers and bounded as in functional mode.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_eq] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_eq] -to [get_clocks clk_ring]
# Same bound from the ring side.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_eq]
# No hold relation from the ring side either.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_eq]

# Asynchronous resets
# The reset pins reach every flop directly in scan mode and are held inactive while shifting, so they are bounded like a crossing.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_eq_n rst_ring_n}]
# The pins are static during a shift, so they have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_eq_n rst_ring_n}]
