# Timing model of serifos_saic at one mode and corner
source flow/views_setup.tcl
set mode $::env(VIEW_MODE)

# Read the mode's constraints without the ports' driving cell
# The model is timed from ideal input transitions, and set_input_transition does not replace a
# driving cell in OpenSTA (with the cell, the clock tree path at clk_eq was 0.23 ns longer).
proc ::set_driving_cell {args} {}
source $::env(VIEW_SDC)
read_spef $spef
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_input_transition 0.0 [all_inputs]

# Write the model
# The functional models keep their names of release 1.1, and the shift models carry the mode in
# both the file name and the library name.
set model [expr {$mode eq "func" ? "$design.$corner" : "$design.$mode.$corner"}]
set library $output_dir/$model.lib
write_timing_model -library_name [string map {. _} $model] $library

# Find the supply ports and the outline
set supplies {}
foreach term [[ord::get_db_block] getBTerms] {
  switch [$term getSigType] {
    POWER {dict set supplies [$term getName] primary_power}
    GROUND {dict set supplies [$term getName] primary_ground}
  }
}
set die [[ord::get_db_block] getDieArea]
set footprint [format %.4f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]

# Rewrite three parts of the model for integration
# The model writer lists VDD and VSS as signal inputs and gives the summed cell area, fill
# included. Its min and max clock tree path arcs are dropped, because the setup, hold and
# clock-to-output arcs already count from the clock pin and OpenSTA moves every check on the
# macro by these arcs once more (the hold time at smp_valid fell from 1.49 to -1.38 ns).
set input [open $library]
set lines [split [read $input] \n]
close $input
set kept {}
set dropped {}
set pin ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^( *)(timing\(\)|pin\("(\w+)"\)) \{$} $line -> pad group name]} {
    set end [lsearch -exact -start $index $lines "$pad\}"]
    if {$name ne ""} {
      set pin $name
    }
    set body [join [lrange $lines $index $end] \n]
    if {$group eq "timing()" && [regexp {timing_type : (min|max)_clock_tree_path;} $body -> side]} {
      regexp {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $body -> rise
      lappend dropped "$pin $side $rise"
      set index $end
      continue
    }
    if {[dict exists $supplies $name]} {
      lappend kept "${pad}pg_pin(\"$name\") \{" "$pad  voltage_name : $name;" \
        "$pad  pg_type : [dict get $supplies $name];" "$pad\}"
      set index $end
      continue
    }
  }
  if {[regexp {^( *)area : } $line -> pad]} {
    set line "${pad}area : $footprint;"
  }
  lappend kept $line
  if {[regexp {^ *nom_voltage *: *([0-9.]+)} $line -> voltage]} {
    dict for {name type} $supplies {
      lappend kept "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);"
    }
  }
}
set output [open $library w]
puts -nonewline $output [join $kept \n]
close $output
puts "views: wrote $model.lib, area $footprint um2, supplies [dict keys $supplies] as pg_pin"
foreach entry $dropped {
  puts "views: dropped the [lindex $entry 1] clock tree path of [lindex $entry 0], [lindex $entry 2] ns rising"
}
