# Delays of the ring unit for the gate-level reset test
read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design ring_gate

# Time the clear arcs too, as the reset test needs them
set sta_preset_clear_arcs_enabled 1

create_clock -name clk_eq -period 8.547 [get_ports clk_eq]
create_clock -name clk_ring -period 38.461 [get_ports clk_ring]
set_input_transition 0.1 [all_inputs]
set_load 0.02 [all_outputs]
write_sdf -no_timestamp -no_version $::env(SDF)
