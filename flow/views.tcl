# Hand-off views of serifos_saic
source flow/setup.tcl

set corner $::env(VIEW_CORNER)
set output_dir $::env(VIEW_DIR)
file mkdir $output_dir

# Read the routed design with the corner's libraries only
# Each corner is written in a session of its own, because with several corners
# loaded the fast timing model takes the slow clock-to-output.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)

# Extract parasitics at this corner's RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $output_dir/$design.$corner.spef

# Time the model from ideal input transitions
# The ports' driving cell would otherwise enter every arc of the model.
set_input_transition 0.0 [all_inputs]
write_timing_model -library_name ${design}_$corner $output_dir/$design.$corner.lib
puts "wrote $output_dir/$design.$corner.lib"

# Corner-independent views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $output_dir/$design.v
  write_sdc $output_dir/$design.func.sdc
  puts "wrote $output_dir/$design.lef, .v and .func.sdc"
}
