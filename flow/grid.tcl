# Slices and power grid of serifos_saic
source flow/setup.tcl
load_stage $::env(INPUT)

# Place and fix the bit-ordered slices
source flow/slice_place.tcl

# Connect the supplies
# The SRAMs take their array supply VDDARRAY! from the same VDD as their periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails tied to the TopMetal1 stripes that are the block's supply pins
# Metal5 stripes across the core left the VSS rails unconnected (PDN-0179), so Metal5 is used only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid: Metal5 stripes across every SRAM's Metal4 supply pins, up to TopMetal1
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 9.14 -pitch 30.24 -offset 10
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
puts "grid: VDD and VSS built"

save_stage $::env(OUTPUT)
