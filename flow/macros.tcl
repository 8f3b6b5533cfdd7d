# Macro and pin placement of serifos_saic
source flow/setup.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)

# Find each SRAM by its wrapper instance
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $wrapper"
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Place a macro by its lower left corner and fix it
# R0 keeps the pin edge at the bottom and MX turns it to the top, and neither rotates the Metal4 supply pins.
proc place_sram {wrapper x y orientation} {
  set inst [find_macro $wrapper]
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macro %-16s %-32s at (%8.2f, %8.2f) %s" $wrapper [[$inst getMaster] getName] $x $y $orientation]
}

# North row: sample and matrix memories from the west, pins facing south
set sample [find_macro u_sample_ram]
set matrix [find_macro u_matrix_ram]
place_sram u_sample_ram $core_left [expr {$core_top - [macro_height $sample]}] R0
place_sram u_matrix_ram [expr {$core_left + [macro_width $sample] + $halo}] \
  [expr {$core_top - [macro_height $matrix]}] R0

# South row: tap and LLR memories from the west, pins facing north
set tap [find_macro u_tap_ram]
place_sram u_tap_ram $core_left $core_bottom MX
place_sram u_llr_ram [expr {$core_left + [macro_width $tap] + $halo}] $core_bottom MX

# East column of metric memories, flush with the east edge
# The inner pair stands back to back at mid height, so that each outer memory and one of the pair face a common band.
set metric [find_macro u_metric_ram0]
set metric_x [expr {$core_right - [macro_width $metric]}]
set metric_height [macro_height $metric]
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_sram u_metric_ram0 $metric_x [expr {$core_top - $metric_height}] R0
# Keep one row between the pair: abutted, their Metal2 edge shapes come 0.05 um apart (M2.b).
set pair_gap 3.78
place_sram u_metric_ram2 $metric_x [expr {$middle + $pair_gap / 2.0}] MX
place_sram u_metric_ram3 $metric_x [expr {$middle - $pair_gap / 2.0 - $metric_height}] R0
place_sram u_metric_ram1 $metric_x $core_bottom MX

# Remove rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

source flow/pins.tcl

save_stage $::env(OUTPUT)
