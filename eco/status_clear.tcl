# Status clear ECO on the routed serifos_saic of release 1.2
source flow/corners.tcl
load_corners $::env(INPUT)
set block [ord::get_db_block]
set stage_dir [file dirname $::env(OUTPUT)]
set dbu [$block getDbUnitsPerMicron]

# Time on the 1.2 extraction, copied so that the scaled views land here
file copy -force $::env(BASE_SPEF) $stage_dir/base.spef
read_corner_spefs $stage_dir/base.spef
report_corners "status clear start"

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Note every cell's master and place, and every net's pins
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

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# Registers by the name that synthesis gives them, and their outputs
# A register that resets to 1 is a reset-to-0 flop with its data inverted, so its Q net carries the complement.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "status clear: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc register_output {name polarity} {
  set inst [register $name]
  set inverted [regexp {\$_DFFE?_PN1P?_$} [$inst getName]]
  if {$inverted != ($polarity eq "inverted")} {
    error "status clear: [$inst getName] does not hold its value $polarity"
  }
  return [[$inst findITerm Q] getNet]
}

set update_request [register_output u_ring.update_request true]
set shift_request [register_output u_ring.shift_request true]
set chain_late [register_output {u_ring.chain[40]} true]
set chain_cut [register_output {u_ring.chain[41]} true]
set config_request [register_output u_ring.config_request true]
set acknowledge_ring_n [register_output u_ring.config_acknowledge_ring inverted]
set update_pending [register_output u_ring.update_pending true]
set fetch_ring [register_output u_ring.fetch_ring true]
set request_eq_n [register_output u_ring.config_request_eq inverted]
set acknowledge_n [register_output u_ring.config_acknowledge inverted]
set late_register [register u_llr_out.late]
set cut_register [register u_intake.cut_seen]
set late [register_output u_llr_out.late true]
set cut [register_output u_intake.cut_seen true]

# New cells and nets
set new_cells {}
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "status clear: cannot create net $name"
  }
  return $net
}

proc add_cell {name master connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "status clear: cannot create $master $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

# Ring side: requests, pending clears and their transfer register
set idle [add_net eco_clear_idle]
set start_n [add_net eco_clear_start_n]
add_cell eco_clear_idle_gate sg13g2_nor2b_1 [list A $config_request B_N $acknowledge_ring_n Y $idle]
add_cell eco_clear_start_gate sg13g2_o21ai_1 [list A1 $update_pending A2 $fetch_ring B1 $idle Y $start_n]

set pending_registers {}
set transfer_registers {}
set pulse_registers {}
set pulses {}
foreach bit {0 1} chain_bit [list $chain_late $chain_cut] {
  set request [add_net eco_clear_request_$bit]
  set pending_next [add_net eco_clear_pending_next_$bit]
  set transfer_next [add_net eco_clear_transfer_next_$bit]
  set pulse_next [add_net eco_clear_pulse_next_$bit]
  set pending [add_net "u_ring.clear_pending\\\[$bit\\\]"]
  set transfer [add_net "u_ring.clear_transfer\\\[$bit\\\]"]
  set pulse [add_net "u_ring.clear_pulse\\\[$bit\\\]"]
  set tie [add_net "eco_clear_transfer_tie_$bit"]
  add_cell eco_clear_request_gate_$bit sg13g2_and3_1 [list A $update_request B $shift_request C $chain_bit X $request]
  add_cell eco_clear_pending_gate_$bit sg13g2_a21o_1 [list A1 $pending A2 $start_n B1 $request X $pending_next]
  add_cell eco_clear_transfer_gate_$bit sg13g2_mux2_1 [list A0 $transfer A1 $pending S $idle X $transfer_next]
  add_cell "u_ring.clear_transfer\\\[$bit\\\]\$_DFFE_PP__tie" sg13g2_tiehi [list L_HI $tie]
  lappend pending_registers [add_cell "u_ring.clear_pending\\\[$bit\\\]\$_DFF_PN0_" sg13g2_sdfrbpq_1 \
    [list D $pending_next Q $pending]]
  lappend transfer_registers [add_cell "u_ring.clear_transfer\\\[$bit\\\]\$_DFFE_PP_" sg13g2_sdfrbpq_1 \
    [list D $transfer_next Q $transfer RESET_B $tie]]
  lappend pulse_registers [add_cell "u_ring.clear_pulse\\\[$bit\\\]\$_DFF_PN0_" sg13g2_sdfrbpq_1 \
    [list D $pulse_next Q $pulse]]
  lappend pulses $pulse
  set transfers($bit) $transfer
  set pulse_nexts($bit) $pulse_next
}

# Check the new registers' names against synthesis of the patched RTL
set netlist [open $::env(STATUS_NETLIST)]
set synthesized [read $netlist]
close $netlist
foreach inst [concat $pending_registers $transfer_registers $pulse_registers] {
  if {[string first "\\[string map {\\ {}} [$inst getName]] " $synthesized] < 0} {
    error "status clear: synthesis of the patched RTL has no register [$inst getName]"
  }
}
unset synthesized

# Equalizer side: one pulse per captured copy
set capture [add_net eco_clear_capture]
add_cell eco_clear_capture_gate sg13g2_nor2b_1 [list A $request_eq_n B_N $acknowledge_n Y $capture]
foreach bit {0 1} {
  add_cell eco_clear_pulse_gate_$bit sg13g2_and2_1 [list A $capture B $transfers($bit) X $pulse_nexts($bit)]
}

# Sticky bits: each register's own output enters its next state as held & !clear
# The set term stays as it is, so an event in the same cycle as the clear wins. Only gates whose outputs
# stay inside the register's next-state cone are rewired, so that no other logic sees the change.
proc next_state_cone {register} {
  set cone [dict create]
  set nets [list [[$register findITerm D] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc gate_feedback {register output clear name} {
  set cone [next_state_cone $register]
  set feedback {}
  set affected [dict create]
  dict for {inst_name inst} $cone {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $output} {
        lappend feedback $iterm
        dict set affected $inst_name $inst
      }
    }
  }

  # Follow the held value forward to the register, and fail if it leaves the cone on the way
  set front [dict values $affected]
  while {[llength $front] > 0} {
    set inst [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {![$load isInputSignal] || $load_inst eq $register} {
          continue
        }
        if {![dict exists $cone [$load_inst getName]]} {
          error "status clear: [$inst getName] in the next state of [$register getName] also drives [$load_inst getName]"
        }
        if {![dict exists $affected [$load_inst getName]]} {
          dict set affected [$load_inst getName] $load_inst
          lappend front $load_inst
        }
      }
    }
  }
  if {[llength $feedback] == 0} {
    error "status clear: [$register getName] does not hold itself"
  }
  set held [add_net ${name}_held]
  add_cell ${name}_hold_gate sg13g2_nor2b_1 [list A $clear B_N $output Y $held]
  foreach iterm $feedback {
    $iterm disconnect
    $iterm connect $held
  }
  puts "status clear: [$register getName] holds itself through [llength $feedback] pins and [dict size $affected] gates, now gated by [$clear getName]"
}

gate_feedback $late_register $late [lindex $pulses 0] eco_clear_late
gate_feedback $cut_register $cut [lindex $pulses 1] eco_clear_cut

# Clock tree: each cell from a register's clock pin up to its clock port
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return $path
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "status clear: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    lappend path $inst
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] in {SIGNAL CLOCK}} {
        set name [[$input getMTerm] getName]
        if {$name in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  error "status clear: clock path of [[$iterm getInst] getName] reaches no port"
}

# Fail on a clock pin behind anything but buffers and inverters
proc check_ungated {inst} {
  foreach cell [clock_path [$inst findITerm CLK]] {
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      error "status clear: [$inst getName] is clocked behind [$cell getName] ($master)"
    }
  }
}

# Fail on a clock net with more than the Liberty fanout of 8
proc check_clock_fanout {limit} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk_eq clk_ring} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set worst 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$loads > $limit} {
      error "status clear: clock net [$net getName] drives $loads pins, more than $limit"
    }
    set worst [expr {max($worst, $loads)}]
  }
  puts "status clear: [dict size $seen] clock nets, at most $worst loads each"
}

# Leaves of a clock: nets that drive only register clock pins, with their drivers
proc clock_leaves {port} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      incr loads
      if {[[$inst getMaster] isSequential]} {
        incr registers
      } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
        set driven 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            set driven 1
          }
        }
        # Count a dummy load of clock tree synthesis as a register, since it only balances the leaf
        if {!$driven} {
          incr registers
        }
      }
    }
    if {$registers > 0 && $registers == $loads && $driver ne "NULL"} {
      lappend leaves [list $net $driver $loads]
    }
  }
  return $leaves
}

# Hang registers on the nearest ungated leaf of their clock with room under the fanout limit
# A leaf qualifies only if its path from the port runs through every net in through.
proc hang_registers {registers port through near limit} {
  set candidates {}
  foreach leaf [clock_leaves $port] {
    lassign $leaf net driver loads
    set sink NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
        break
      }
    }
    set ungated 1
    set path_nets [list [$net getName]]
    foreach cell [clock_path $sink] {
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$cell getMaster] getName]]} {
        set ungated 0
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend path_nets [[$input getNet] getName]
        }
      }
    }
    set inside 1
    foreach name $through {
      if {$name ni $path_nets} {
        set inside 0
      }
    }
    if {!$ungated || !$inside} {
      continue
    }
    lassign [center $driver] x y
    set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
    lappend candidates [list $distance $net $loads]
  }
  if {[llength $candidates] == 0} {
    error "status clear: no ungated leaf of $port through $through"
  }
  set candidates [lsort -real -index 0 $candidates]
  set leaves {}
  foreach register $registers {
    set placed 0
    for {set k 0} {$k < [llength $candidates]} {incr k} {
      lassign [lindex $candidates $k] distance net loads
      if {$loads < $limit} {
        [$register findITerm CLK] connect $net
        lset candidates $k 2 [expr {$loads + 1}]
        lappend leaves $net
        puts [format "status clear: %s on %s, %d loads, driver %.0f um away" [$register getName] [$net getName] \
          [expr {$loads + 1}] [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "status clear: every ungated leaf of $port is full"
    }
  }
  return $leaves
}

# Resets and scan enables from the buffer trees of the registers that the new ones sit beside
# The nearest net of the tree with room under the fanout limit takes the new loads.
proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_with_room {net count near} {
  set root $net
  for {set driver [net_driver $root]} {$driver ne "NULL" && [regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} \
      {set driver [net_driver $root]} {
    set root [[$driver findITerm A] getNet]
  }
  set nets [list $root]
  set best {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    set candidate [lindex $nets $k]
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    set driver [net_driver $candidate]
    if {$driver eq "NULL" || [signal_loads $candidate] + $count > $::env(STATUS_CLOCK_FANOUT)} {
      continue
    }
    lassign [center $driver] x y
    set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
    if {[llength $best] == 0 || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  if {[llength $best] == 0} {
    error "status clear: no net in the tree of [$net getName] has room for $count more loads"
  }
  return [lindex $best 1]
}

proc connect_from_tree {registers pin neighbour} {
  set net [net_with_room [[$neighbour findITerm $pin] getNet] [llength $registers] [center $neighbour]]
  foreach inst $registers {
    [$inst findITerm $pin] connect $net
  }
  puts "status clear: $pin of [llength $registers] registers from [$net getName], [signal_loads $net] loads"
}

set ring_neighbour [register u_ring.update_pending]
set eq_neighbour [register u_ring.config_acknowledge]
connect_from_tree $pending_registers RESET_B $ring_neighbour
connect_from_tree [concat $pending_registers $transfer_registers] SCE $ring_neighbour
connect_from_tree $pulse_registers RESET_B $eq_neighbour
connect_from_tree $pulse_registers SCE $eq_neighbour

# Clock the ring side from clk_ring, and the pulses from the ungated group of the receiving side
# The pulse registers must never sit behind a clock gate: a closed gate would lose a clear or stretch it over later events.
set receiver_group {}
foreach cell [clock_path [$eq_neighbour findITerm CLK]] {
  set net [[$cell findITerm X] getNet]
  if {[regexp {^clk_eq_ungated_[0-9]+$} [$net getName]]} {
    set receiver_group [$net getName]
  }
}
if {$receiver_group eq {}} {
  error "status clear: [$eq_neighbour getName] is in no ungated group"
}
set fanout_limit $::env(STATUS_CLOCK_FANOUT)
hang_registers [concat $pending_registers $transfer_registers] clk_ring {} [center $ring_neighbour] $fanout_limit
# A named leaf replaces the search, to show the checks below refuse a bad one
if {[info exists ::env(STATUS_PULSE_LEAF)]} {
  foreach inst $pulse_registers {
    [$inst findITerm CLK] connect [$block findNet $::env(STATUS_PULSE_LEAF)]
  }
} else {
  hang_registers $pulse_registers clk_eq [list $receiver_group] [center $eq_neighbour] $fanout_limit
}
foreach inst [concat $pending_registers $transfer_registers $pulse_registers] {
  check_ungated $inst
}
check_clock_fanout $fanout_limit

# Check the load of every signal net that a new cell joins
set worst_signal 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads [signal_loads $net]
    if {$loads > $fanout_limit} {
      error "status clear: net [$net getName] at [$inst getName] drives $loads pins, more than $fanout_limit"
    }
    set worst_signal [expr {max($worst_signal, $loads)}]
  }
}
puts "status clear: signal nets of the new cells drive at most $worst_signal pins"

# Stitch each new register into the chain of its clock, behind a register on the same leaf
# The new register then has the same clock arrival as the one before it, and the one after it sees the skew that it saw before.
# The chain may run through buffers and delay cells that hold repair put on the scan path.
proc chain_load {net depth} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} {
      return $load
    }
    if {$depth < 8 && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL" && [chain_load [$output getNet] [expr {$depth + 1}]] ne "NULL"} {
        return $load
      }
    }
  }
  return NULL
}

proc chain_successor {inst} {
  return [chain_load [[$inst findITerm Q] getNet] 0]
}

proc chain_index {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_successor $inst]
    if {$next eq "NULL"} {
      error "status clear: the chain through [$inst getName] ends nowhere"
    }
    set inst [$next getInst]
    while {![[$inst getMaster] isSequential] && ![string match scan_out_buffer_* [$inst getName]]} {
      set next [chain_load [[$inst findITerm X] getNet] 0]
      set inst [$next getInst]
    }
    if {[regexp {^scan_out_buffer_([0-9]+)$} [$inst getName] -> index]} {
      return $index
    }
  }
  error "status clear: the chain through [$inst getName] does not end"
}

set added_length [dict create]
foreach inst [concat $pending_registers $transfer_registers $pulse_registers] {
  set leaf [[$inst findITerm CLK] getNet]
  set anchor NULL
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![$iterm isInputSignal] || ![[$other getMaster] isSequential] ||
        [string match *first_stage* [$other getName]]} {
      continue
    }
    set next [chain_successor $other]
    if {$next eq "NULL" || [string match scan_out_buffer_* [[$next getInst] getName]]} {
      continue
    }
    if {$anchor eq "NULL" || [string compare [$other getName] [$anchor getName]] < 0} {
      set anchor $other
    }
  }
  if {$anchor eq "NULL"} {
    error "status clear: no register on [$leaf getName] to stitch [$inst getName] behind"
  }
  set next [chain_successor $anchor]
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect [[$anchor findITerm Q] getNet]
  set index [chain_index $inst]
  dict incr added_length $index
  puts "status clear: [$inst getName] stitched into chain $index behind [$anchor getName]"
}

# Write the chain lengths
set chains_in [open $::env(BASE_CHAINS)]
set chains_out [open $stage_dir/chains.txt w]
while {[gets $chains_in line] >= 0} {
  lassign $line index length first last
  if {[dict exists $added_length $index]} {
    set length [expr {$length + [dict get $added_length $index]}]
  }
  puts $chains_out "$index $length $first $last"
}
close $chains_in
close $chains_out

# Hold slack of a pin at the fast corner, from the timing report
proc hold_slack {pin} {
  sta::redirect_string_begin
  report_checks -path_delay min -to [get_pins $pin] -scenes fast -format end -digits 4
  set report [sta::redirect_string_end]
  set plain [string map {\\ {}} $pin]
  foreach line [split $report \n] {
    if {[string first $plain [string map {\\ {}} $line]] >= 0 && [regexp {(-?[0-9]+\.[0-9]+)\s*\(?(MET|VIOLATED)\)?\s*$} $line -> slack]} {
      return $slack
    }
  }
  error "status clear: no hold slack for $pin in\n$report"
}

# Delay the data of each new endpoint whose hold slack at the fast corner is under the margin
# The new nets have no parasitics before they are routed, so their data reads early and the repair errs on the safe side.
set hold_endpoints {}
foreach inst [concat $pending_registers $transfer_registers $pulse_registers $late_register $cut_register] {
  lappend hold_endpoints "[$inst getName]/D"
}
proc repair_new_hold {endpoints round} {
  set delays 0
  foreach pin $endpoints {
    set slack [hold_slack $pin]
    if {$slack >= $::env(STATUS_HOLD_MARGIN)} {
      continue
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set iterm [[[ord::get_db_block] findInst $name] findITerm D]
    set net [$iterm getNet]
    set delayed [add_net eco_clear_hold_${round}_$delays]
    add_cell eco_clear_hold_gate_${round}_$delays $::env(STATUS_HOLD_CELL) [list A $net X $delayed]
    $iterm disconnect
    $iterm connect $delayed
    puts [format "status clear: hold slack %.3f ns at %s, delayed by %s" $slack $pin $::env(STATUS_HOLD_CELL)]
    incr delays
  }
  puts "status clear: round $round, $delays hold delays"
  return $delays
}
report_corners "status clear edited"
repair_new_hold $hold_endpoints 1

# Place each new cell in free sites beside the cells that it joins
# Fill gives way around each cell's goal, and every other cell is locked, so that no cell of 1.2 moves.
proc cell_goal {inst goals} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} {
      continue
    }
    if {[llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $goals [$other_inst getName]]} {
        lappend points [dict get $goals [$other_inst getName]]
      } elseif {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lappend points [center $other_inst]
      }
    }
  }
  if {[llength $points] == 0} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Runs of adjacent fill cells in each row, as start, end and the cells
# Fill lies only on legal sites, so a run is room that no cell, macro halo or blockage claims.
proc fill_runs {} {
  set block [ord::get_db_block]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs [dict create]
  dict for {y cells} $by_row {
    set row_runs {}
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max inst
      if {[llength $run] > 0 && [lindex $run 1] == $x_min} {
        lset run 1 $x_max
        lset run 2 [concat [lindex $run 2] [list $inst]]
      } else {
        if {[llength $run] > 0} {
          lappend row_runs $run
        }
        set run [list $x_min $x_max [list $inst]]
      }
    }
    lappend row_runs $run
    dict set runs $y $row_runs
  }
  return $runs
}

# Put each new cell into the free run nearest its goal, taking out the fill that it covers
proc place_new_cells {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set goals [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $cells {
      set goal [cell_goal $inst $goals]
      if {$goal ne {}} {
        dict set goals [$inst getName] $goal
      }
    }
  }
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set reach [expr {$::env(STATUS_PLACE_ROWS) * $row_height}]
  set runs [fill_runs]
  set removed 0
  foreach inst $cells {
    if {![dict exists $goals [$inst getName]]} {
      error "status clear: [$inst getName] joins no placed cell"
    }
    lassign [dict get $goals [$inst getName]] goal_x goal_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]

    # Find the nearest run wide enough
    set best {}
    dict for {y row_runs} $runs {
      if {abs($y + $height / 2 - $goal_y) > $reach} {
        continue
      }
      foreach run $row_runs {
        lassign $run start end
        if {$end - $start < $width} {
          continue
        }
        set x [expr {min(max($goal_x - $width / 2, $start), $end - $width)}]
        set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
        set distance [expr {abs($x + $width / 2 - $goal_x) + abs($y + $height / 2 - $goal_y)}]
        if {[llength $best] == 0 || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {[llength $best] == 0} {
      error "status clear: no free run for [$inst getName] within $::env(STATUS_PLACE_ROWS) rows of its goal"
    }
    lassign $best distance x y

    # Take out the fill under the cell and place it
    set row_runs {}
    foreach run [dict get $runs $y] {
      lassign $run start end fills
      if {$end <= $x || $start >= $x + $width} {
        lappend row_runs $run
        continue
      }
      set before {}
      set after {}
      foreach fill $fills {
        set box [$fill getBBox]
        if {[$box xMax] <= $x} {
          lappend before $fill
        } elseif {[$box xMin] >= $x + $width} {
          lappend after $fill
        } else {
          odb::dbInst_destroy $fill
          incr removed
        }
      }
      foreach part [list $before $after] {
        if {[llength $part] > 0} {
          lappend row_runs [list [[[lindex $part 0] getBBox] xMin] [[[lindex $part end] getBBox] xMax] $part]
        }
      }
    }
    dict set runs $y $row_runs
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lassign [center $inst] center_x center_y
    puts [format "status clear: %s (%s) at %.1f %.1f, %.1f um from its goal" [$inst getName] \
      [[$inst getMaster] getName] [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] \
      [expr {(abs($center_x - $goal_x) + abs($center_y - $goal_y)) / double($dbu)}]]
  }
  puts "status clear: [llength $cells] cells placed, $removed fill cells taken out"
}

# Fail on any cell of 1.2 that moved, changed size or is gone, fill aside
proc check_unmoved {} {
  set moved 0
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set present [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  dict for {name before} $::cells_before {
    if {[lindex $before 0] in $::env(FILL_CELLS)} {
      continue
    }
    if {![dict exists $present $name] || [dict get $present $name] ne $before} {
      puts "status clear: $name moved, resized or removed"
      incr moved
    }
  }
  if {$moved > 0} {
    error "status clear: $moved cells of 1.2 moved, resized or removed"
  }
}

# Nets on the cells given and on their row neighbours within 3 um
# Old wires of an untouched neighbour can cover the pins of a new cell, so those nets are routed again too.
proc nets_near {cells} {
  set block [ord::get_db_block]
  set halo [expr {3 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near [expr {$inst in $cells}]
    foreach window $boxes {
      lassign $window x_min y_min x_max y_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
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

# Place and route one round of new cells, with the nets that they change or cover
set rerouted [dict create]
proc route_round {round cells} {
  set block [ord::get_db_block]
  place_new_cells $cells
  check_placement -verbose
  check_unmoved

  # Strip the wires of new nets, of nets whose pins changed, and of the nets next to the new cells
  set touched [nets_near $cells]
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
  puts "status clear: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion.$round.rpt

  # Repair antennas with diodes, then strip the rerouted nets again with the nets around the diodes
  # repair_antennas leaves its global routes as wires with Metal2 stubs into the pin centres, which the detailed router
  # takes for real wiring and which cover the access points of the pins around them.
  set count [llength [$block getInsts]]
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
  set diodes [lrange [$block getInsts] $count end]
  set touched [dict merge $touched [nets_near $diodes]]
  set stripped [strip_wires $touched]
  puts "status clear: round $round, [llength $diodes] diodes, $stripped wires stripped, [dict size $touched] nets to route"
  set ::rerouted [dict merge $::rerouted $touched]
  write_db $::stage_dir/global.$round.odb

  detailed_route -output_drc $::stage_dir/violations.$round.rpt -verbose 1
  for {set antenna_round 1} {$antenna_round <= $::env(ECO_ANTENNA_ROUNDS)} {incr antenna_round} {
    set count [llength [$block getInsts]]
    repair_antennas $::env(ANTENNA_CELL)
    if {[llength [$block getInsts]] == $count} {
      break
    }
    puts "status clear: round $round, antenna round $antenna_round"
    detailed_route -output_drc $::stage_dir/violations.$round.rpt -verbose 1
  }
  check_antennas
}

# Stop after the edits on request, with a failing status so that make goes no further
if {[info exists ::env(STATUS_STOP)] && $::env(STATUS_STOP) eq "edit"} {
  write_db $stage_dir/edited.odb
  puts "status clear: stopped after the edits, wrote $stage_dir/edited.odb"
  exit 3
}
route_round 1 $new_cells

# Later rounds on the routed result: delay any new endpoint that still misses its hold margin
# Extraction drops the router's patches, so each round extracts a written copy in a session of its own.
for {set round 2} {$round <= $::env(STATUS_ROUNDS)} {incr round} {
  set ::env(EXTRACT_INPUT) $stage_dir/routed.$round.odb
  set ::env(EXTRACT_OUTPUT) $stage_dir/$design.$round.spef
  write_db $::env(EXTRACT_INPUT)
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $stage_dir/extract.$round.log \
    flow/eco_extract.tcl > $stage_dir/extract.$round.out 2>@1
  read_corner_spefs $::env(EXTRACT_OUTPUT)
  report_corners "status clear round $round start"
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  set first [llength $new_cells]
  if {[repair_new_hold $hold_endpoints $round] == 0} {
    global_route -end_incremental
    break
  }
  route_round $round [lrange $new_cells $first end]
}

# Fill the sites that the new cells left free
filler_placement -prefix eco_clear_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_unmoved
puts "status clear: [llength $new_cells] cells added, [dict size $rerouted] nets routed again"

# Write the database, the layout, the netlist and the chains
save_stage $::env(OUTPUT)
write_def $stage_dir/$design.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$design.v
set added [open $stage_dir/added.txt w]
foreach inst $new_cells {
  lassign [center $inst] x y
  puts $added [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $added

# Time on the flow's extraction at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_corner_spefs $stage_dir/$design.spef
report_corners "status clear end"
foreach pin $hold_endpoints {
  puts [format "status clear: hold slack %.3f ns at %s" [hold_slack $pin] $pin]
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
