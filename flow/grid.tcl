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

# Core grid: Metal1 rails, Metal5 stripes and the TopMetal1 stripes that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Centre the Metal5 stripes between two rails. Metal5 runs parallel to the Metal1 rails, so a
# stripe over a rail of the other net blocks every stacked via of that rail along the whole row,
# and pdngen cannot repair it (PDN-0179 on the VSS rails). At 2.2 um a stripe keeps 0.48 um from
# the via pads on both rails. An SRAM's VDD! pins are 38.8 um tall, so a full stripe of each net
# crosses them at any pitch up to 36.6 um, and eight rows (30.24 um) is the largest pitch that
# keeps both nets between rails.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [expr {[$site getHeight] / 1000.0}]
set metal5_width 2.2
set metal5_pitch [expr {8 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset [expr {$row_height / 2}]

# Place a TopMetal1 stripe of each net every 75.6 um, so that every rail has a via stack at most
# 37.8 um away. Fed by the chip's straps 150 um apart, a 2.2 um stripe carries about 5 mA and
# drops about 0.1 mV, so nearly all of the drop lies in the rails and stacks between stripes.
# The placed design reads 1.2% on VDD and 1.6% on VSS at the typical corner and default activity.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Tie every SRAM's Metal4 supply pins to the Metal5 stripes that cross them
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo 0 -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
  puts "grid: $net connected"
}

save_stage $::env(OUTPUT)
