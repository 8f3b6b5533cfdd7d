# Placement of serifos_saic
source flow/setup.tcl
load_stage $::env(INPUT)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Place globally with timing weights
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Buffer the ports
# Every switching port must meet a buffer, not logic, at the block's edge.
buffer_ports

# Repair slew, capacitance and fanout on the placed nets
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
puts "place: [llength [get_cells *]] instances placed and legal"

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_tns
puts [format "worst setup slack %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
report_design_area

save_stage $::env(OUTPUT)
