# Integration load test of the serifos_saic views
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set design serifos_saic
set model [expr {$mode eq "func" ? "$design.$corner" : "$design.$mode.$corner"}]
set model_file $model.lib
set label "$mode $corner"
set problems {}

# Load the abstract and one mode's model at one corner under a top level that instantiates the macro
read_lef $::env(TECH_LEF)
read_lef $views/$design.lef
read_liberty $views/$model_file
read_verilog scripts/views_top.v
link_design saic_top
puts "views_check: $label, saic_top linked on $design.lef and $model_file"

# Check the library name, which must tell the modes and corners apart
set library [get_name [lindex [get_libs *] 0]]
set expected [string map {. _} $model]
puts "views_check: $label, library $library in $model_file"
if {[llength [get_libs *]] != 1 || $library ne $expected} {
  lappend problems "$model_file holds the library $library, not $expected"
}

# Collect the pins of the abstract
set master [[ord::get_db] findMaster $design]
set lef_pins {}
set lef_supplies {}
foreach term [$master getMTerms] {
  set direction [string tolower [$term getIoType]]
  if {[$term getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$term getName] [string tolower [$term getSigType]]
  } else {
    dict set lef_pins [$term getName] $direction
  }
}

# Collect the pins of the model, bus by bit
set cell [lindex [get_lib_cells */$design] 0]
set lib_pins {}
set lib_supplies {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
    $members finish
  }
  foreach bit $bits {
    dict set lib_ports [get_name $bit] $bit
    if {[$bit is_pwr_gnd]} {
      dict set lib_supplies [get_name $bit] [get_property $bit direction]
    } else {
      dict set lib_pins [get_name $bit] [get_property $bit direction]
    }
  }
}
$ports finish

# Collect the ports of the netlist from its module header
set input [open $views/$design.v]
set netlist [read $input]
close $input
set start [string first "module $design (" $netlist]
set end [string first "\n wire " $netlist $start]
if {$end < 0} {
  set end [string first "\nendmodule" $netlist $start]
}
if {$start < 0 || $end < 0} {
  lappend problems "no module $design in $design.v"
}
set header [string range $netlist $start $end]
set netlist_pins {}
foreach {-> direction range names} [regexp -all -inline {\n\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*([^;]+);} $header] {
  foreach name [split [string map {" " ""} $names] ,] {
    if {$range eq ""} {
      dict set netlist_pins $name $direction
      continue
    }
    regexp {\[([0-9]+):([0-9]+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set netlist_pins $name\[$bit\] $direction
    }
  }
}

# Compare the three by name and direction
foreach {view pins} [list $model_file $lib_pins "$design.v" $netlist_pins] {
  dict for {name direction} $lef_pins {
    if {![dict exists $pins $name]} {
      lappend problems "$name of $design.lef is missing in $view"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend problems "$name is $direction in $design.lef, [dict get $pins $name] in $view"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $lef_pins $name]} {
      lappend problems "$name of $view is missing in $design.lef"
    }
  }
}
if {[lsort [dict keys $lef_supplies]] ne [lsort [dict keys $lib_supplies]]} {
  lappend problems "supplies [dict keys $lef_supplies] in $design.lef, [dict keys $lib_supplies] in $model_file"
}
puts "views_check: $label, [dict size $lef_pins] signal pins in $design.lef, [dict size $lib_pins] in\
  $model_file, [dict size $netlist_pins] in $design.v; supplies [dict keys $lef_supplies]"

# Check that the top level reaches every signal pin
set instance [[ord::get_db_block] findInst u_saic]
foreach iterm [$instance getITerms] {
  set term [$iterm getMTerm]
  if {[$term getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    lappend problems "saic_top leaves [$term getName] unconnected"
  }
}

# Find the clock of every pin from the model's arcs
set related {}
dict for {name direction} $lef_pins {
  set clocks {}
  set edges [[lindex [[get_pins u_saic/$name] vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set arc [$edges next]
    if {[$arc role] ne "wire"} {
      lappend clocks [get_name [[$arc from] pin]]
    }
  }
  $edges finish
  dict set related $name [lsort -unique $clocks]
}

# Read the clocks, the port load and the held ports of the views' constraints of the same mode
# The constraints set their values through Tcl variables, so they are evaluated in an interpreter of
# their own that records these three commands and ignores every other one.
set constraints_file $design.$mode.$corner.sdc
set reader [interp create]
$reader eval {
  set clocks {}
  set load {}
  set held {}
  proc unknown {args} {}
  proc get_ports {args} {
    lindex $args end
  }
  proc create_clock {args} {
    set options {}
    for {set index 0} {$index < [llength $args] - 1} {incr index 2} {
      dict set options [lindex $args $index] [lindex $args $index+1]
    }
    lappend ::clocks [list [dict get $options -name] [dict get $options -period] [lindex $args end]]
  }
  proc set_load {args} {
    set ::load [lindex $args end-1]
  }
  proc set_case_analysis {value ports} {
    lappend ::held {*}$ports
  }
}
$reader eval [list source $views/$constraints_file]
set sdc_clocks [$reader eval {set clocks}]
set load [$reader eval {set load}]
set held_ports [$reader eval {set held}]
interp delete $reader
if {![llength $sdc_clocks] || $load eq ""} {
  puts "views_check: $label, no clocks or no port load in $constraints_file"
  exit 1
}
puts "views_check: $label, clocks [join [lmap entry $sdc_clocks {format "%s at %s ns" {*}[lrange $entry 0 1]}] {, }]\
  and [format %.0f [expr {$load * 1000}]] fF on every output from $constraints_file"

# Constrain the top level with ideal clocks and no delay outside
foreach entry $sdc_clocks {
  lassign $entry clock period port
  create_clock -name $clock -period $period [get_ports $port]
}
set_input_transition 0.0 [all_inputs]
set_load $load [all_outputs]
dict for {name clocks} $related {
  foreach clock $clocks {
    if {[dict get $lef_pins $name] eq "input"} {
      set_input_delay 0.0 -clock $clock -add_delay [get_ports $name]
    } else {
      set_output_delay 0.0 -clock $clock -add_delay [get_ports $name]
    }
  }
}

# Measure each pin's arcs: setup and hold at an input, clock to output at an output
proc ns {time} {
  format %.3f [sta::time_sta_ui $time]
}
set arcs {}
dict for {name clocks} $related {
  if {![llength $clocks]} {
    continue
  }
  foreach side {max min} {
    set key [expr {[dict get $lef_pins $name] eq "input" ? "-from" : "-to"}]
    set ends [sta::find_timing_paths -path_delay $side $key [get_ports $name] -group_path_count 1 -endpoint_path_count 1]
    set value {}
    foreach end $ends {
      set time [expr {$key eq "-from" ? [$end margin] : [$end data_arrival_time]}]
      if {$value eq {} || ($side eq "max" ? $time > $value : $time < $value)} {
        set value $time
      }
    }
    if {$value ne {}} {
      dict set arcs $name $side [ns $value]
    }
  }
  if {![dict exists $arcs $name]} {
    lappend problems "$name has arcs from $clocks in the model but no path at the top level"
  }
}

# Report the pins
set die_width [ord::dbu_to_microns [$master getWidth]]
set die_height [ord::dbu_to_microns [$master getHeight]]
puts "views_check: $label, pins of $design (setup and hold at inputs, longest and shortest clock to output at $load pF):"
puts [format "views_check:   %-16s %-6s %-9s %-4s %9s %9s %8s  %-8s %7s %7s" pin dir layer edge x_um y_um cap_pf clock max_ns min_ns]
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  set shape [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  set edge [lindex [lsort -real -index 1 [list [list W $x] [list E [expr {$die_width - $x}]] \
    [list S $y] [list N [expr {$die_height - $y}]]]] 0 0]
  set capacitance -
  if {[dict exists $lib_ports $name]} {
    set capacitance [format %.4f [get_property [dict get $lib_ports $name] capacitance]]
  }
  set clocks [join [dict get $related $name] ,]
  set values {}
  foreach side {max min} {
    if {[dict exists $arcs $name $side]} {
      lappend values [dict get $arcs $name $side]
    } else {
      lappend values -
    }
  }
  lassign $values maximum minimum
  puts [format "views_check:   %-16s %-6s %-9s %-4s %9.3f %9.3f %8s  %-8s %7s %7s" $name [dict get $lef_pins $name] \
    [[$shape getTechLayer] getName] $edge $x $y $capacitance [expr {$clocks eq "" ? "-" : $clocks}] $maximum $minimum]
}

# Report the area
set model_area [get_property $cell area]
puts [format "views_check: %s, area %.3f by %.3f um, %.2f um2 in %s.lef, %.2f um2 in %s" $label \
  $die_width $die_height [expr {$die_width * $die_height}] $design $model_area $model_file]
if {abs($model_area - $die_width * $die_height) > 1.0} {
  lappend problems "the model's area $model_area differs from the abstract's outline"
}

# Report the worst arcs
foreach {title side direction pick} {"longest clock to output" max output max "shortest clock to output" min output min
                                      "largest setup" max input max "largest hold" min input max} {
  set worst {}
  dict for {name values} $arcs {
    if {[dict get $lef_pins $name] ne $direction || ![dict exists $values $side]} {
      continue
    }
    set value [dict get $values $side]
    if {$worst eq {} || ($pick eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
      set worst [list $value $name]
    }
  }
  lassign $worst value name
  puts "views_check: $label, $title $value ns at $name ([join [dict get $related $name] ,])"
}

# Check the ports held by case analysis and the scan ports
# A held port must have no arc, or the model was written without the mode's case analysis. In the
# shift mode every scan port must have its arcs, because the scan chains are what that mode times.
if {![llength $held_ports]} {
  lappend problems "$constraints_file holds no port by case analysis"
}
foreach name $held_ports {
  if {![dict exists $related $name]} {
    lappend problems "$name is held by case analysis in $constraints_file but is no pin of $design.lef"
  } elseif {[llength [dict get $related $name]]} {
    lappend problems "$name is held by case analysis but has arcs from [dict get $related $name] in $model_file"
  }
}
set scan_ports [lsort -dictionary [lsearch -all -inline -regexp [dict keys $lef_pins] {^scan_(in|out)\[}]]
if {$mode eq "shift"} {
  if {![llength $scan_ports]} {
    lappend problems "$design.lef has no scan ports to check"
  }
  foreach name $scan_ports {
    if {![dict exists $arcs $name max] || ![dict exists $arcs $name min]} {
      lappend problems "$name has no setup and hold or no longest and shortest arc in $model_file"
    }
  }
}
puts "views_check: $label, held by case analysis [join $held_ports {, }], [llength $scan_ports] scan ports"

# Give the verdict
foreach text $problems {
  puts "views_check: $label, $text"
}
if {[llength $problems]} {
  puts "views_check: $label FAIL, [llength $problems] problems"
  exit 1
}
puts "views_check: $label PASS"
