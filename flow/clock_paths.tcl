# Clock path stages of serifos_saic
source flow/corners.tcl
source flow/clock_balance.tcl
read_views $::env(CLOCK_CORNER)
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::rc_file
scale_wire_capacitance 1.12
estimate_parasitics -placement
set block [ord::get_db_block]

# Register arrivals in ns by clock pin
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name $pin] [expr {[lindex $corners 1] * 1e9}]
  }
  return $arrivals
}

# Compare the placement estimate with the extraction, by unit
# Each register's arrival on the estimate less its arrival on the extracted wires: the mean and spread of the
# differences show where the flow's estimate misleads the tree stage.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set estimated [register_arrivals clk_eq]
  read_spef $::env(SPEF)
  set extracted [register_arrivals clk_eq]
  set differences [dict create]
  dict for {pin time} $estimated {
    set unit [lindex [split [lindex [split $pin /] 0] .] 0]
    if {[llength [split [lindex [split $pin /] 0] .]] == 1} {
      set unit top
    }
    dict lappend differences $unit [expr {$time - [dict get $extracted $pin]}]
    dict lappend differences all [expr {$time - [dict get $extracted $pin]}]
  }
  dict for {unit values} $differences {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set square 0.0
    foreach value $values {
      set square [expr {$square + ($value - $mean) ** 2}]
    }
    puts [format "clock_paths: estimate less extraction, %-16s %5d registers, mean %+.3f ns, deviation %.3f ns, %+.3f to %+.3f ns" \
      $unit [llength $values] $mean [expr {sqrt($square / [llength $values])}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
}

# Name the part of the tree that a cell belongs to
proc stage_kind {inst master below_gate} {
  switch -glob -- $inst {
    clkdelay_* { return "balancing chain" }
    *_output_buffer { return "gate output buffer" }
    *_clock_buffer { return "SRAM clock buffer" }
    *_clock_tap { return "SRAM clock tap" }
    clksink_* { return "trunk sink buffer" }
    clkfanout_* { return "fanout split" }
    *_entry { return "entry buffer" }
    clk_eq_ungated_root_* { return "ungated group root" }
    delaybuf_* { return "builder delay buffer" }
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return "clock gate"
  }
  if {[string match clkbuf_0_* $inst]} {
    return [expr {$below_gate ? "subtree root" : "tree root"}]
  }
  return [expr {$below_gate ? "subtree level" : "trunk level"}]
}

# Rise arrival in ns at a pin, midway between early and late
proc pin_arrival {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [expr {[lindex [dict get $times $clock] 1] * 1e9}]
}

# Walk from a register's clock pin back to the port
proc clock_path {clock_pin clock} {
  set stages {}
  set pin $clock_pin
  while {1} {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      lappend stages [list port $clock {} {} 0.0]
      break
    }
    set driver_name [get_full_name [lindex $driver 0]]
    set inst [get_cells -of_objects [lindex $driver 0]]
    set inst_name [get_full_name $inst]
    set input [expr {[get_property $inst ref_name] eq "sg13g2_slgcp_1" ? "$inst_name/CLK" : "$inst_name/A"}]
    lappend stages [list $inst_name [get_property $inst ref_name] $driver_name $input [pin_arrival $input $clock] \
      [sta::sta_to_db_inst $inst]]
    set pin $input
  }
  return [lreverse $stages]
}

# Print the stages of one register's clock path
proc report_clock_path {label clock_pin clock} {
  set block [ord::get_db_block]
  set stages [clock_path $clock_pin $clock]
  set below_gate 0
  set rows {}
  for {set index 0} {$index < [llength $stages]} {incr index} {
    lassign [lindex $stages $index] inst master output input start db_inst
    set next [expr {$index + 1 < [llength $stages] ? [lindex $stages [expr {$index + 1}] 4] : [pin_arrival $clock_pin $clock]}]
    if {$inst eq "port"} {
      set kind "pin wire"
      set location "port $clock"
    } else {
      if {$master eq "sg13g2_slgcp_1"} {
        set below_gate 1
      }
      set kind [stage_kind $inst $master [expr {$below_gate && $master ne "sg13g2_slgcp_1"}]]
      if {$index == [llength $stages] - 1 && $kind in {"subtree level" "trunk level" "trunk sink buffer"}} {
        set kind "leaf"
      }
      lassign [center $db_inst] x y
      set location [format "%s %s (%.0f, %.0f)" $inst $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    lappend rows [list $kind [expr {$next - $start}] $location]
  }
  puts [format "clock_paths: %s register of %s, %s at %.3f ns, %d stages" $label $clock $clock_pin \
    [pin_arrival $clock_pin $clock] [expr {[llength $rows] - 1}]]
  set arrival 0.0
  foreach row $rows {
    lassign $row kind delay location
    set arrival [expr {$arrival + $delay}]
    puts [format "clock_paths:   %-20s %7.3f %7.3f  %s" $kind $delay $arrival $location]
  }

  # Sum the stages by kind
  set totals [dict create]
  foreach row $rows {
    dict incr counts [lindex $row 0]
    if {![dict exists $totals [lindex $row 0]]} {
      dict set totals [lindex $row 0] 0.0
    }
    dict set totals [lindex $row 0] [expr {[dict get $totals [lindex $row 0]] + [lindex $row 1]}]
  }
  dict for {kind total} $totals {
    puts [format "clock_paths:   total %-20s %2d stages %7.3f ns" $kind [dict get $counts $kind] $total]
  }
}

# Report the registers asked for
if {[info exists ::env(CLOCK_REGISTERS)]} {
  ::clock_arrival::measure clk_eq
  foreach register $::env(CLOCK_REGISTERS) {
    report_clock_path named $register clk_eq
  }
  exit
}

# Report the earliest and the latest register of each clock
foreach clock {clk_eq clk_ring} {
  lassign [::clock_arrival::measure $clock] name pins means
  set earliest {}
  set latest {}
  dict for {pin corners} $pins {
    set time [lindex $corners 1]
    if {$earliest eq {} || $time < $earliest_time} {
      set earliest [get_full_name $pin]
      set earliest_time $time
    }
    if {$latest eq {} || $time > $latest_time} {
      set latest [get_full_name $pin]
      set latest_time $time
    }
  }
  puts [format "clock_paths: %s, %d registers, mean %.3f ns" $clock [dict size $pins] [expr {[lindex $means 1] * 1e9}]]
  report_clock_path earliest $earliest $clock
  report_clock_path latest $latest $clock
}

# Report each clock gate's registers, then the earliest and latest gated register
lassign [::clock_arrival::measure clk_eq] name pins means
set arrival [dict create]
dict for {pin corners} $pins {
  dict set arrival [string map {\\ {}} [get_full_name [$pin instance]]] [list [get_full_name $pin] [expr {[lindex $corners 1] * 1e9}]]
}
set gated {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set times {}
  foreach register [registers_below $output] {
    if {[dict exists $arrival $register]} {
      lassign [dict get $arrival $register] pin time
      lappend times $time
      lappend gated [list $pin $time]
    }
  }
  lassign [center $gate] x y
  puts [format "clock_paths: gate %-44s (%4.0f, %4.0f) %4d registers, %.3f to %.3f ns, mean %.3f ns" [$gate getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $times] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
set gated [lsort -real -index 1 $gated]
puts [format "clock_paths: %d gated registers, %d ungated" [llength $gated] [expr {[dict size $arrival] - [llength $gated]}]]
report_clock_path "earliest gated" [lindex $gated 0 0] clk_eq
report_clock_path "latest gated" [lindex $gated end 0] clk_eq
