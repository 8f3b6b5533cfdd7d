# ECO on the routed serifos_saic
# Round 1 repairs on sign-off's parasitics and routes the changes. Each later round extracts the routed result,
# upsizes the drivers that the new routes put over their limits, resizes the cells of any setup miss, and routes
# those changes again, so that a net lengthened by the reroute is mended on its routed load.
# With ECO_MODE balance the same rounds balance the clock instead (the balance stage ahead of the timing ECO):
# round 1 delays the early branches of clk_eq on sign-off's parasitics and repairs hold, and each later round
# mends hold and the spread again on its own extraction.
source flow/corners.tcl
source flow/clock_balance.tcl
source flow/diodes.tcl
load_corners $::env(INPUT)
set block [ord::get_db_block]
set stage_dir [file dirname $::env(OUTPUT)]
set balance [expr {$::env(ECO_MODE) eq "balance"}]

# Read sign-off's parasitics for each corner
foreach corner {slow fast} variable {SLOW FAST} {
  read_spef -corner $corner $::env(ECO_${variable}_SPEF)
}
report_corners "eco start"
report_check_types -max_slew -max_capacitance -violators

# Take out the fill
remove_fillers

# Limits of each Liberty pin at the slow corner, as cell/pin -> {capacitance transition}
# Groups are followed by their braces, since a bus can state its limit after its member pins.
# A pin without its own limit takes its bus's, then the library's default: the capacitance default holds for outputs only.
proc read_liberty_limits {files} {
  set limits [dict create]
  foreach file $files {
    set default_cap {}
    set default_slew {}
    set cell {}
    set groups {}
    set input [open $file]
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*default_max_capacitance\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
        set default_cap $value
      } elseif {[regexp {^\s*default_max_transition\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
        set default_slew $value
      } elseif {[regexp {^\s*(max_capacitance|max_transition)\s*:\s*"?([-0-9.eE+]+)} $line -> attribute value]} {
        lassign [lindex $groups end] kind name
        if {$kind in {pin bus}} {
          set index [expr {$attribute eq "max_capacitance" ? 0 : 1}]
          dict set limits $cell/$name [lreplace [dict get $limits $cell/$name] $index $index $value]
        }
      }
      foreach brace [regexp -all -inline {[{}]} $line] {
        if {$brace eq "\}"} {
          set groups [lrange $groups 0 end-1]
          continue
        }
        if {[regexp {^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line -> kind name]} {
          if {$kind eq "cell"} {
            set cell $name
            dict set limits $cell/* [list $default_cap $default_slew]
          } elseif {![dict exists $limits $cell/$name]} {
            dict set limits $cell/$name [list {} {}]
          }
          lappend groups [list $kind $name]
        } else {
          lappend groups [list other {}]
        }
      }
    }
    close $input
  }
  if {[dict size $limits] == 0} {
    error "eco: no Liberty limits read from $files"
  }
  return $limits
}
# The SRAMs' inputs allow 0.595 ns at the slow corner but 0.38 ns at the fast one, so each corner is held to its own.
set ::liberty_limits [dict create \
  slow [read_liberty_limits [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]] \
  fast [read_liberty_limits [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]]

# The Liberty limit of one kind (0 capacitance, 1 transition) for a pin of a master at a corner
proc liberty_limit {corner master pin kind} {
  set limits [dict get $::liberty_limits $corner]
  set bus [regsub {\[[0-9]+\]$} $pin {}]
  foreach key [list $master/$pin $master/$bus] {
    if {[dict exists $limits $key]} {
      set value [lindex [dict get $limits $key] $kind]
      if {$value ne {}} {
        return $value
      }
    }
  }
  if {![dict exists $limits $master/*]} {
    error "eco: no Liberty cell $master"
  }
  return [lindex [dict get $limits $master/*] $kind]
}

# Pins within margin percent of their Liberty capacitance or transition limit, as a list of {instance pin}
# The design's own limits are set to nothing for the report, so that it lists every pin with its load and slew;
# each figure is then held against the pin's Liberty limit less the margin, and the design limits are lifted again.
proc pins_near_limits {margin} {
  set near {}
  set listed 0
  foreach corner {slow fast} {
    lassign [corner_pins_near_limits $corner $margin] corner_listed corner_near
    incr listed $corner_listed
    lappend near {*}$corner_near
  }
  puts "eco: $listed pin figures read, [llength $near] within $margin% of their limits"
  return $near
}

proc corner_pins_near_limits {corner margin} {
  set_max_capacitance 1e-9 [current_design]
  set_max_transition 1e-9 [current_design]
  sta::redirect_string_begin
  report_check_types -scenes $corner -max_slew -max_capacitance -violators -digits 4
  set report [sta::redirect_string_end]
  set_max_capacitance 1e6 [current_design]
  set_max_transition 1e6 [current_design]

  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
  set near {}
  set kind {}
  set listed 0
  foreach line [split $report \n] {
    if {[regexp {^max slew} $line]} {
      set kind 1
      continue
    } elseif {[regexp {^max capacitance} $line]} {
      set kind 0
      continue
    }
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name pin value]} {
      continue
    }
    if {$kind eq {}} {
      error "eco: a pin line ahead of any section: $line"
    }
    incr listed
    set name [string map {\\ {}} $name]
    if {![dict exists $instances $name]} {
      continue
    }
    set inst [dict get $instances $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ($kind == 0 && ![$iterm isOutputSignal])} {
      continue
    }
    set limit [liberty_limit $corner [[$inst getMaster] getName] $pin $kind]
    if {$limit ne {} && $value > $limit * (1.0 - $margin / 100.0)} {
      lappend near [list $inst $pin [expr {$kind ? "transition" : "capacitance"}] $value $limit]
    }
  }
  if {$listed == 0} {
    error "eco: the $corner limit report listed no pin"
  }
  return [list $listed $near]
}

# Upsize the driver of each pin within margin percent of its limit
# For a load pin over its limit, such as an SRAM input with its 0.6 ns limit, the net's driver is upsized.
set ::pin_buffers 0
proc upsize_near_limits {margin} {
  set upsized {}
  foreach entry [pins_near_limits $margin] {
    lassign $entry inst pin kind value limit
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set load {}
    if {[$iterm isInputSignal]} {
      if {[$inst isBlock]} {
        set load [list $inst $pin]
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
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
    }
    set name [$inst getName]

    # Buffer a macro output at its pin, since a macro has no larger size
    # Run c19 left an SRAM data output driving 76 fF to a capture register 170 um away, over its 64 fF limit.
    if {[$inst isBlock] && [$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
      if {"$name/$output_pin" in $upsized || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isInputSignal]} {
          lappend loads "[string map {\\ {}} [[$candidate getInst] getName]]/[[$candidate getMTerm] getName]"
        }
      }
      incr ::pin_buffers
      insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins [get_pins $loads] \
        -location [beside_macro_pin $inst $output_pin] \
        -buffer_name eco_pin_buffer_$::pin_buffers -net_name eco_pin_net_$::pin_buffers
      lappend upsized "$name/$output_pin"
      puts "eco: $name/$output_pin buffered at its pin, since a macro has no larger size ($kind $value, limit $limit)"
      continue
    }
    if {$name in $upsized || ![$iterm isOutputSignal] || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> base size]} {
      continue
    }
    set done 0
    foreach larger {2 4 8 16} {
      if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
        replace_cell [get_cells [$inst getName]] ${base}_$larger
        lappend upsized $name
        puts "eco: $name ${base}_$size to ${base}_$larger ($pin $kind $value, limit $limit)"
        set done 1
        break
      }
    }

    # Buffer a macro input at its pin where its driver is already at its largest size
    # The wire to the pin then sets the slew, so the buffer goes beside the pin.
    if {!$done && $load ne {}} {
      lassign $load load_inst load_pin
      incr ::pin_buffers
      insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins [get_pins [string map {\\ {}} [$load_inst getName]]/$load_pin] \
        -location [beside_macro_pin $load_inst $load_pin] \
        -buffer_name eco_pin_buffer_$::pin_buffers -net_name eco_pin_net_$::pin_buffers
      lappend upsized $name
      puts "eco: [$load_inst getName]/$load_pin buffered at its pin, since $name is at its largest size ($kind $value, limit $limit)"
    }
  }
  puts "eco: [llength $upsized] drivers upsized within $margin% of their slew or capacitance limits"
  return [llength $upsized]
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

# Note each cell's master and place, and each net's pins, ahead of a round's edits
proc note_layout {} {
  set block [ord::get_db_block]
  set ::cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::pins_before [$net getName] [net_pins $net]
    }
  }
}

# Cells of the rows dictionary (row -> {x_min x_max instance}) that lie within halo of the cells given in their row
proc row_neighbours {cells rows halo} {
  set neighbours {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach neighbour [dict get $rows [$box yMin]] {
      lassign $neighbour x_min x_max other
      if {$x_min < [$box xMax] + $halo && $x_max > [$box xMin] - $halo} {
        lappend neighbours $other
      }
    }
  }
  return $neighbours
}

# Nets on the cells given and on their row neighbours within 3 um
# Old wires of an untouched neighbour can cover the pins of a new or moved cell, so those nets are routed again too.
proc nets_near {cells rows} {
  set halo [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set nearby [concat $cells [row_neighbours $cells $rows $halo]]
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

proc strip_wires {nets} {
  set stripped 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  return $stripped
}

# Legalize the round's new and resized cells, route their nets and those around them, and repair antennas
# Every other placed cell is locked for the placer and released after it, so the routed cells stay where they are.
# A resized cell that overlaps a locked neighbour was left in place by the placer, so that neighbour is freed too.
# Returns the number of cells that the round changed; with none, it closes the incremental route and routes nothing.
proc route_round {round} {
  set block [ord::get_db_block]
  set changed {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name] || [lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  if {[llength $changed] == 0} {
    global_route -end_incremental
    puts "eco: round $round changed no cell"
    return 0
  }
  set freed [row_neighbours $changed $rows 0]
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
  puts "eco: round $round, [llength $changed] new or resized cells, [llength $freed] neighbours freed"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Strip the wires of nets whose pins changed or moved, and of the nets next to them
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name] ||
        [dict get $::cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  puts "eco: round $round, [llength $moved] cells new, resized or moved"
  set touched [nets_near $moved $rows]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  strip_wires $touched
  puts "eco: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion.$round.rpt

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
  set rerouted [dict merge $touched [nets_near $diodes $rows]]
  set stripped [strip_wires $rerouted]
  puts "eco: round $round, [llength $diodes] diodes, $stripped wires stripped, [dict size $rerouted] nets to route again"

  # Keep a restart point ahead of detailed routing
  write_db $::stage_dir/global.$round.odb

  # Route in detail
  detailed_route -output_drc $::stage_dir/violations.rpt -verbose 1

  # Repair the antennas that detailed routing left, and route those nets again
  # The command's result is true even when it finds nothing, so the diodes are counted instead.
  for {set antenna_round 1} {$antenna_round <= $::env(ECO_ANTENNA_ROUNDS)} {incr antenna_round} {
    set count [llength [$block getInsts]]
    repair_antennas $::env(ANTENNA_CELL)
    if {[llength [$block getInsts]] == $count} {
      break
    }
    puts "eco: round $round, antenna round $antenna_round"
    detailed_route -output_drc $::stage_dir/violations.rpt -verbose 1
  }
  check_antennas
  return [llength $changed]
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the smallest buffer out of the ECO's repair
# Every buffer that the ECO adds drives a net that is routed after its size was chosen, around the metric memories;
# in run c2 a sg13g2_buf_1 whose net the reroute lengthened came to 365 fF against its 300 fF limit.
foreach cell $::env(ECO_DONT_USE) {
  set_dont_use [get_lib_cells */$cell]
}

# Round 1 on sign-off's parasitics
note_layout
global_route -start_incremental

if {$balance} {

  # Delay the early branches of clk_eq, then repair the hold that the chains take
  # The clock-tree stage balances on estimates that read some subtrees up to 0.3 ns late against sign-off's
  # extraction, and the latest register sets the spread, so every register more than ECO_CLOCK_WINDOW before
  # it is delayed. Done in the timing ECO, the chains and their 139 hold buffers took it to 1,156 rerouted nets (run d13).
  balance_early_branches "eco clock balance" $::env(ECO_CLOCK_WINDOW) eco
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 -max_passes $::env(ECO_REPAIR_PASSES)
  report_corners "eco repair hold"
} else {

  # Upsize the drivers that the extracted loads put near or over their limits
  # repair_design judges a net by its own estimate and not by the SPEF, so it leaves these.
  # A net that is routed again can come out longer, so a driver within the margin of its limit is upsized too.
  upsize_near_limits $::env(ECO_RESIZE_MARGIN)

  # Repair slew and capacitance
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  report_corners "eco repair_design"

  # Repair setup, then hold at both corners
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
    -max_passes $::env(ECO_REPAIR_PASSES)
  report_corners "eco repair setup"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 -max_passes $::env(ECO_REPAIR_PASSES)
  report_corners "eco repair hold"
}
add_pin_diodes [expr {$balance ? "balance" : "eco"}]1
route_round 1

# Later rounds on the routed result, with the flow's extraction scaled to each corner as sign-off scales it
# These rounds resize cells, so that no new net has to be routed on an estimate, and add hold buffers only where a
# corner misses hold. The clock chains of round 1 were timed without wires, and routed they left a scan path of run d7
# at -0.024 ns at the fast corner; a hold buffer sits beside its load, and the next round times it extracted. Extraction drops the
# router's patches (run c3 lost them all and failed Metal2 to Metal4 minimum area), so each round extracts
# a written copy in a session of its own.
for {set round 2} {$round <= $::env(ECO_ROUTED_ROUNDS) + 1} {incr round} {
  set ::env(EXTRACT_INPUT) $stage_dir/routed.$round.odb
  set ::env(EXTRACT_OUTPUT) $stage_dir/$design.$round.spef
  write_db $::env(EXTRACT_INPUT)
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $stage_dir/extract.$round.log \
    flow/eco_extract.tcl > $stage_dir/extract.$round.out 2>@1
  read_corner_spefs $::env(EXTRACT_OUTPUT)
  report_corners "eco round $round start"
  note_layout
  global_route -start_incremental
  if {!$balance} {
    upsize_near_limits $::env(ECO_ROUTED_MARGIN)
    if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0 || [sta::worst_slack_scene [sta::find_scene fast] max] < 0} {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
        -max_passes $::env(ECO_REPAIR_PASSES) -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
    }
    report_corners "eco round $round resized"
  }
  if {[sta::worst_slack_scene [sta::find_scene fast] min] < 0 || [sta::worst_slack_scene [sta::find_scene slow] min] < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 -max_passes $::env(ECO_REPAIR_PASSES)
    report_corners "eco round $round hold"
  }

  # Delay the branches that the routed changes left early
  # Round 1's chains were sized on a nominal step, and the reroute moves the latest leaves too (run d9 ended at
  # 0.515 ns where round 1 aimed at 0.44), so the spread is mended again on each round's extraction.
  if {$balance} {
    balance_early_branches "eco round $round clock balance" $::env(ECO_CLOCK_WINDOW) eco$round
  }
  add_pin_diodes [expr {$balance ? "balance" : "eco"}]$round
  if {[route_round $round] == 0} {
    break
  }
}

report_pin_diodes "eco end diodes"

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
report_register_arrivals "eco end"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
