# ECO on the routed serifos_saic
source flow/corners.tcl
load_corners $::env(INPUT)
set block [ord::get_db_block]
set stage_dir [file dirname $::env(OUTPUT)]

# Read sign-off's parasitics for each corner
foreach corner {slow fast} variable {SLOW FAST} {
  read_spef -corner $corner $::env(ECO_${variable}_SPEF)
}
report_corners "eco start"
report_check_types -max_slew -max_capacitance -violators

# Take out the fill
remove_fillers

# Note each cell's master and place, and each net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Route globally around the edits
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Upsize the drivers that the extracted loads put over their limits
# repair_design judges a net by its own estimate and not by the SPEF, so it leaves these.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set upsized {}
foreach line [split $violators \n] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin]} {
    continue
  }
  if {![dict exists $instances $name] || $name in $upsized} {
    continue
  }
  set inst [dict get $instances $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    continue
  }

  # Take the driver of a load pin over its limit, such as an SRAM input with its 0.6 ns limit
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    set iterm NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {$name in $upsized} {
      continue
    }
  }
  if {![$iterm isOutputSignal] || [$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> base size]} {
    continue
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
      replace_cell [get_cells [$inst getName]] ${base}_$larger
      lappend upsized $name
      puts "eco: $name ${base}_$size to ${base}_$larger"
      break
    }
  }
}
puts "eco: [llength $upsized] drivers upsized for slew and capacitance"

# Repair slew and capacitance
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_corners "eco repair_design"

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
  -max_passes $::env(ECO_REPAIR_PASSES)
report_corners "eco repair setup"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 -max_passes $::env(ECO_REPAIR_PASSES)
report_corners "eco repair hold"

# Legalize new and resized cells and their overlapped neighbours
# Every other placed cell is locked for the placer and released after it, so the routed cells stay where they are.
# A resized cell that overlaps a locked neighbour was left in place by the placer, so that neighbour is freed too.
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set freed {}
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach neighbour [dict get $rows [$box yMin]] {
    lassign $neighbour x_min x_max other
    if {$x_min < [$box xMax] && $x_max > [$box xMin]} {
      lappend freed $other
    }
  }
}
set locked {}
foreach cells [dict values $rows] {
  foreach cell $cells {
    set inst [lindex $cell 2]
    if {$inst ni $freed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
puts "eco: [llength $changed] new or resized cells, [llength $freed] neighbours freed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Strip the wires of nets whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
puts "eco: [llength $moved] cells new, resized or moved"

# Free the pins next to them as well
# Old wires of an untouched neighbour can cover the pins of a new or moved cell, so the nets within 3 um are routed again too.
proc strip_near {cells rows} {
  set block [ord::get_db_block]
  set halo [expr {3 * [$block getDbUnitsPerMicron]}]
  set nearby $cells
  foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach neighbour [dict get $rows [$box yMin]] {
      lassign $neighbour x_min x_max other
      if {$x_min < [$box xMax] + $halo && $x_max > [$box xMin] - $halo} {
        lappend nearby $other
      }
    }
  }
  set nets [dict create]
  foreach inst $nearby {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set touched [strip_near $moved $rows]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Repair antennas with diodes
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
set diodes {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    lappend diodes $inst
  }
}

# Strip the rerouted nets again, with the nets around the diodes
# repair_antennas leaves its global routes as wires on every net that had none, with Metal2 stubs into the pin centres.
# The detailed router takes them for real wiring, and the stubs cover the access points of the pins around them (DRT-1231).
set rerouted [dict merge $touched [strip_near $diodes $rows]]
set stripped 0
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "eco: [llength $diodes] diodes, $stripped wires stripped, [dict size $rerouted] nets to route again"

# Keep a restart point ahead of detailed routing
write_db $stage_dir/global.odb

# Route in detail
detailed_route -output_drc $stage_dir/violations.rpt -verbose 1

# Repair the antennas that detailed routing left, and route those nets again
# The command's result is true even when it finds nothing, so the diodes are counted instead.
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set cells_before [llength [$block getInsts]]
  repair_antennas $::env(ANTENNA_CELL)
  if {[llength [$block getInsts]] == $cells_before} {
    break
  }
  puts "eco: antenna round $round"
  detailed_route -output_drc $stage_dir/violations.rpt -verbose 1
}
check_antennas

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database, the layout and the netlist before extraction
save_stage $::env(OUTPUT)
write_def $stage_dir/$design.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$design.v

# Time on the flow's extraction at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_corner_spefs $stage_dir/$design.spef
report_corners "eco end"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
