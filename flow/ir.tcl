# Static IR drop of serifos_saic
source flow/setup.tcl

# Read the kit at the typical corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
  read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)

# Estimate the wire loads from the placement
source $::rc_file
estimate_parasitics -placement

# List the feed points of one net, where the chip's TopMetal2 straps cross its TopMetal1 stripes.
# The straps are assumed 150 um apart for each net, with the VSS straps halfway between the VDD
# straps and both sets centred on the die.
proc feed_points {net_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strap_pitch 150.0
  set first_strap [expr {([$die yMin] + [$die yMax]) / 2000.0 - $strap_pitch / 4}]
  if {$net_name eq "VSS"} {
    set first_strap [expr {$first_strap + $strap_pitch / 2}]
  }
  while {$first_strap - $strap_pitch > [$die yMin] / 1000.0} {
    set first_strap [expr {$first_strap - $strap_pitch}]
  }
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2000.0}]
      for {set y $first_strap} {$y < [$wire yMax] / 1000.0} {set y [expr {$y + $strap_pitch}]} {
        if {$y > [$wire yMin] / 1000.0} {
          lappend points [list $x [format %.2f $y]]
        }
      }
    }
  }
  return [lsort -real -index 0 [lsort -real -index 1 $points]]
}

# Write the feed points for signoff's power.sources and as PDNSim voltage sources
set supply 1.2
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set toml [open $report_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set points [feed_points $net]
  set entries [lmap point $points {format {["TopMetal1", %.2f, %.2f]} {*}$point}]
  puts $toml "sources.$net = \[[join $entries {, }]\]"
  set vsrc [open $report_dir/$net.vsrc w]
  foreach point $points {
    puts $vsrc [format "%.2f,%.2f,2.2,%s" {*}$point [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $vsrc
  puts "ir: $net fed at [llength $points] points"
}
close $toml

# Solve both rails
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $report_dir/$net.vsrc \
    -voltage_file $report_dir/$net.voltage.csv -error_file $report_dir/$net.errors.txt
}
