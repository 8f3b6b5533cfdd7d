# Final views of serifos_saic
source flow/corners.tcl
load_corners $::env(INPUT)
set stage_dir [file dirname $::env(OUTPUT)]

# Check the routed design
global_connect
check_placement -verbose
check_antennas
puts "final: [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# Write the database, the layout and the netlist before extraction
# Extraction drops the router's patches, so nothing is written after it.
save_stage $::env(OUTPUT)
write_def $stage_dir/$design.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$design.v

# Time on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_corner_spefs $stage_dir/$design.spef
report_corners final
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
