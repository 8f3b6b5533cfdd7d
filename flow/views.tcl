# Port delays of serifos_saic resolved at one corner and mode
source flow/views_setup.tcl
set mode $::env(VIEW_MODE)
read_spef $spef

# Record every port delay with the line of the constraints that set it
set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {[dict get $frame type] ne "source"} {
      error "views: %1$s must be called from the top level of the constraints"
    }
    lappend ::port_delays [list %1$s [dict get $frame line] $args]
    uplevel 1 [list ::sdc_%1$s {*}$args]
  } $command]
}

# Read the mode's constraints on the built tree, as sign-off reads them
source $::env(VIEW_SDC)
read_spef $spef
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# Resolve each port delay against its reference register's clock arrival
# An input delay moves later by the arrival and an output delay earlier, early arrival for -min and late for -max.
set resolved {}
foreach call $port_delays {
  lassign $call command line arguments
  unset -nocomplain keys flags
  sta::parse_key_args $command arguments keys {-clock -reference_pin} \
    flags {-rise -fall -max -min -clock_fall -level_sensitive -add_delay -network_latency_included -source_latency_included}
  foreach flag {-level_sensitive -network_latency_included -source_latency_included} {
    if {[info exists flags($flag)]} {
      error "views: line $line of $::env(VIEW_SDC) uses $flag, which the views do not resolve"
    }
  }
  set sides {}
  foreach side {max min} {
    if {[info exists flags(-$side)]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set options {}
  foreach flag {-rise -fall -clock_fall -add_delay} {
    if {[info exists flags($flag)]} {
      lappend options $flag
    }
  }
  if {![info exists keys(-clock)]} {
    error "views: line $line of $::env(VIEW_SDC) sets a port delay without a clock"
  }
  set clock [get_name [sta::get_clock_error -clock $keys(-clock)]]
  set budget [lindex $arguments 0]
  foreach side $sides {
    set reference {}
    set arrival 0.0
    if {[info exists keys(-reference_pin)]} {
      set reference [get_full_name $keys(-reference_pin)]
      set edge [expr {[info exists flags(-clock_fall)] ? "fall" : "rise"}]
      set arrival [get_property $keys(-reference_pin) arrival_${side}_$edge]
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    lappend resolved [dict create line $line command $command clock $clock side $side options $options \
      budget $budget reference $reference arrival $arrival delay [expr {$budget + $sign * $arrival}]]
  }
}

# Note each clock's port, insertion delay and reference register
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "views: $name has [llength $sources] sources, where the header names one clock port"
  }
  dict set clocks $name port [get_full_name [lindex $sources 0]]
  dict set clocks $name mean [format %.6f [mean_clock_arrival $name]]
  foreach entry $resolved {
    if {[dict get $entry clock] ne $name || [dict get $entry reference] eq ""} {
      continue
    }
    if {[dict exists $clocks $name reference] && [dict get $clocks $name reference] ne [dict get $entry reference]} {
      error "views: $name counts from two reference registers, which one header line can't state"
    }
    dict set clocks $name reference [dict get $entry reference]
    dict set clocks $name [dict get $entry side] [dict get $entry arrival]
  }
  puts "views: $mode $corner $name mean register arrival [dict get $clocks $name mean] ns"
}
regexp {(slow|fast|typ)_[0-9p]+V_m?[0-9]+C} [file tail [lindex $::env(VIEW_LIBS) 0]] corner_name
set output [open $::env(VIEW_WORK)/$mode.$corner.tcl w]
puts $output [list set corner_name $corner_name]
puts $output [list set port_delays $resolved]
puts $output [list set clocks $clocks]
close $output
