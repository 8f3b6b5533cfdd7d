# Balance of the clock subtrees of serifos_saic, for the clock-tree stage
#
# Each clock gate and each group of ungated registers roots a subtree, and the tree builder balances the roots as
# plain sinks (-no_insertion_delay). A subtree's own delay then ranges from 0.5 ns (24 registers behind a gate) to
# 1.2 ns (600 registers), so the late subtrees are moved up the tree and the early ones get a chain of
# CTS_DELAY_BUFFER cells, behind a gate's output buffer, where it switches only while the gate is open, or ahead of
# an ungated group's root buffer. The caller
# estimates the parasitics before each round and legalizes after it, and has sourced flow/corners.tcl.

# Split the ungated registers of a clock into groups by location, each behind a buffer of its own
# The groups are found by k-means on the registers' centers, seeded along x so that runs repeat.
proc group_ungated_registers {clock group_size master_name} {
  set block [ord::get_db_block]
  set clock_net [$block findNet $clock]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
      lappend sinks [list $iterm {*}[center [$iterm getInst]]]
    }
  }
  set count [expr {max(1, int(ceil([llength $sinks] / double($group_size))))}]
  set sorted [lsort -integer -index 1 $sinks]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centers [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 1 2]
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance {}
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centers $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $members $index]
      if {[llength $group] == 0} {
        lappend moved [lindex $centers $index]
        continue
      }
      set xs [lsort -integer [lmap sink $group {lindex $sink 1}]]
      set ys [lsort -integer [lmap sink $group {lindex $sink 2}]]
      lappend moved [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
    }
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }

  # Put each group behind its root buffer
  set master [[ord::get_db] findMaster $master_name]
  for {set index 0} {$index < $count} {incr index} {
    set group [lindex $members $index]
    if {[llength $group] == 0} {
      continue
    }
    set root [odb::dbInst_create $block $master ${clock}_ungated_root_$index]
    set net [odb::dbNet_create $block ${clock}_ungated_$index]
    $net setSigType CLOCK
    [$root findITerm A] connect $clock_net
    [$root findITerm X] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [lindex $centers $index] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    puts [format "cts: %d ungated registers of %s behind %s at (%.0f, %.0f)" [llength $group] $clock [$root getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Split the loads of every clock net that drives more than 8 pins into groups of 8 at most, each behind a buffer
# The groups halve the loads along the longer side of their bounding box until each holds 8 or fewer.
proc split_load_groups {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_load_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_load_groups [lrange $sorted $half end]]]
}
proc split_clock_fanout {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[center [$iterm getInst]]]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    incr nets
    foreach group [split_load_groups $loads] {
      incr count
      set buffer [odb::dbInst_create $block $master clkfanout_$count]
      set group_net [odb::dbNet_create $block clkfanout_${count}_net]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $group_net
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "cts: $nets clock nets over a fanout of 8 split behind $count buffers"
}

# Fail on a clock net that drives more than 8 pins
proc check_clock_fanout {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads > 8} {
      error "cts: clock net [$net getName] drives $loads pins, more than the kit's fanout limit of 8"
    }
  }
}

# Subtree roots: each gate's output buffer, and each ungated group's root buffer
proc domain_roots {} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set buffer [$block findInst "[string map {. _} [$inst getName]]_output_buffer"]
      dict set roots [$inst getName] [$buffer findITerm X]
    } elseif {[string match clk_eq_ungated_root_* [$inst getName]]} {
      dict set roots [$inst getName] [$inst findITerm A]
    }
  }
  return $roots
}

# Clock input of a subtree, where it hangs on the tree above
proc domain_input {domain root} {
  if {[$root isOutputSignal]} {
    return [list [[ord::get_db_block] findInst $domain] CLK]
  }
  return [list [$root getInst] A]
}

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    } elseif {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}

proc domain_arrivals {roots} {
  lassign [::clock_arrival::measure clk_eq] name pins means
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [string map {\\ {}} [get_full_name [$pin instance]]] [dict get $corners slow]
  }
  set result [dict create]
  dict for {domain root} $roots {
    if {[$root isOutputSignal]} {
      set net [$root getNet]
    } else {
      set net [[[$root getInst] findITerm X] getNet]
    }
    set times {}
    foreach register [registers_below $net] {
      if {[dict exists $arrival $register]} {
        lappend times [dict get $arrival $register]
      }
    }
    if {[llength $times] > 0} {
      dict set result $domain [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
    }
  }
  return $result
}

# Hang a clock input higher on the tree, on the nearest net above that has room for one more load
# Neither the port's net nor the entry buffer's is taken, since the port must drive one buffer and the entry
# buffer's long wire to the root would carry the load. A driver left without loads is removed with its net.
proc advance_input {input} {
  set net [$input getNet]
  set upper $net
  while {1} {
    set driver [$upper getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set above [$upper getFirstOutput]
    if {[llength [$upper getBTerms]] > 0 || ($above ne "NULL" && [string match *_entry [[$above getInst] getName]])} {
      return 0
    }
    set loads [llength [lmap iterm [$upper getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads < 8} {
      break
    }
  }
  $input disconnect
  $input connect $upper
  set left [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$left == 0} {
    set buffer [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

proc advance_domain {domain root} {
  lassign [domain_input $domain $root] inst pin
  return [advance_input [$inst findITerm $pin]]
}

# Move every subtree later than the goal one level up the tree
proc advance_round {stage goal} {
  set roots [domain_roots]
  set means [domain_arrivals $roots]
  set moved 0
  dict for {domain mean} $means {
    if {$mean > $goal + $::env(CTS_DELAY_STEP) / 2 && [advance_domain $domain [dict get $roots $domain]]} {
      incr moved
    }
  }
  set values [dict values $means]
  puts [format "%s: subtree means %.3f to %.3f ns at the slow corner, %d subtrees moved up" $stage \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $moved]
  return $moved
}

proc insert_delay_chain {root count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set inst [$root getInst]
  lassign [center $inst] x y
  if {[$root isOutputSignal]} {
    # behind a driver: the chain takes over the driver's net, and the driver feeds the chain
    set far_net [$root getNet]
    set near_net [odb::dbNet_create $block ${name}_in]
    $near_net setSigType CLOCK
    $root disconnect
    $root connect $near_net
  } else {
    # ahead of a load: the chain takes the load off its net
    set near_net [$root getNet]
    set far_net [odb::dbNet_create $block ${name}_out]
    $far_net setSigType CLOCK
    $root disconnect
    $root connect $far_net
  }
  set input_net $near_net
  for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${name}_$i]
    [$buffer findITerm A] connect $input_net
    if {$i == $count} {
      set output_net $far_net
    } else {
      set output_net [odb::dbNet_create $block ${name}_net_$i]
      $output_net setSigType CLOCK
    }
    [$buffer findITerm X] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input_net $output_net
  }
}

# Delay every subtree that arrives earlier than the target, the latest subtree or the goal unless given
# The ungated groups' chains sit ahead of their root buffers and switch on every edge. Their subtrees lack the gate and
# its output buffer (0.3 ns), so they arrive 0.2 to 0.5 ns early, and a few chain buffers there cost less than
# the alternative of larger groups, whose registers spread further.
proc balance_round {stage tag goal {target {}}} {
  set roots [domain_roots]
  set means [domain_arrivals $roots]
  if {$target eq {}} {
    set target [tcl::mathfunc::max $goal {*}[dict values $means]]
  }
  set added 0
  set chains 0
  dict for {domain mean} $means {
    set count [expr {int(($target - $mean) / $::env(CTS_DELAY_STEP) + 0.5)}]
    if {$count > 0} {
      insert_delay_chain [dict get $roots $domain] $count "clkdelay_${tag}_[string map {. _ \\ {} [ _ ] _} $domain]"
      incr added $count
      incr chains
    }
  }
  set values [dict values $means]
  puts [format "%s: subtree means %.3f to %.3f ns at the slow corner, target %.3f ns, %d buffers added in %d chains" \
    $stage [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target $added $chains]
  return $target
}

# Clock buffers that drive registers of clk_eq, each with its registers
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
        lappend registers [string map {\\ {}} [[$iterm getInst] getName]]
      }
    }
    if {[llength $registers] > 0} {
      lappend leaves $inst $registers
    }
  }
  return $leaves
}

# Delay each leaf whose registers' mean arrival lies more than the window before the mean of clk_eq
# A chain ahead of the leaf buffer brings it to half the window before the mean. Late leaves are only counted:
# hung one level higher, they loaded the nets above them, and the latest register came later than before.
proc balance_leaves {stage window {center {}}} {
  lassign [::clock_arrival::measure clk_eq] name pins means
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [string map {\\ {}} [get_full_name [$pin instance]]] [expr {[dict get $corners slow] * 1e9}]
  }
  if {$center eq {}} {
    set center [expr {[dict get $means slow] * 1e9}]
  }
  set added 0
  set chains 0
  set late 0
  foreach {leaf registers} [leaf_buffers] {
    set times [lmap register $registers {expr {[dict exists $arrival $register] ? [dict get $arrival $register] : [continue]}}]
    if {[llength $times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean < $center - $window} {
      set count [expr {int(($center - $window / 2 - $mean) / $::env(CTS_DELAY_STEP) + 0.5)}]
      if {$count > 0} {
        insert_delay_chain [$leaf findITerm A] $count "clkdelay_leaf${::leaf_round}_[$leaf getName]"
        incr added $count
        incr chains
      }
    } elseif {$mean > $center + $window} {
      incr late
    }
  }
  puts [format "%s: mean %.3f ns at the slow corner, %d buffers added in %d chains, %d leaves later than the window" \
    $stage $center $added $chains $late]
  return $center
}

# Report each subtree's mean arrival
proc report_subtree_means {stage} {
  set means [domain_arrivals [domain_roots]]
  dict for {domain mean} $means {
    puts [format "%s: subtree %s, mean %.3f ns at the slow corner" $stage $domain $mean]
  }
  set values [dict values $means]
  puts [format "%s: subtree means %.3f to %.3f ns at the slow corner" $stage \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Earliest and latest register arrival below a clock input, and whether an SRAM hangs below it
# Clock gates are followed through to their gated nets. Results are kept by net, since every input is visited twice.
proc subtree_span {iterm arrival} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [list {} {} 1]
  }
  set output {}
  if {[string match sg13g2_buf_* [$master getName]]} {
    set output [[$inst findITerm X] getNet]
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[$master isSequential]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $arrival $name]} {
      set time [dict get $arrival $name]
      return [list $time $time 0]
    }
    return [list {} {} 0]
  }
  if {$output eq {} || $output eq "NULL"} {
    return [list {} {} 0]
  }
  set name [$output getName]
  if {[dict exists $::span_of_net $name]} {
    return [dict get $::span_of_net $name]
  }
  set earliest {}
  set latest {}
  set macro 0
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [subtree_span $load $arrival] low high below
    set macro [expr {$macro || $below}]
    if {$low ne {}} {
      set earliest [expr {$earliest eq {} ? $low : min($earliest, $low)}]
      set latest [expr {$latest eq {} ? $high : max($latest, $high)}]
    }
  }
  dict set ::span_of_net $name [list $earliest $latest $macro]
  return [list $earliest $latest $macro]
}

# Delay each clock input whose registers all arrive before the floor, as high in the tree as the latest register allows
# A chain of CTS_DELAY_BUFFER cells goes ahead of the highest input whose subtree holds no SRAM and whose latest
# register stays before the latest of clk_eq once delayed; otherwise the input's own loads are tried. Chains go
# behind a clock gate, never ahead of one, so that they switch only while the gate is open.
proc delay_early_inputs {net arrival floor latest tag} {
  set step $::env(CTS_DELAY_STEP)
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [subtree_span $iterm $arrival] low high macro
    if {$low eq {} || $low >= $floor} {
      continue
    }
    set inst [$iterm getInst]
    set count [expr {int(ceil(($floor - $low) / $step))}]
    set gate [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
    if {!$macro && !$gate && $high + 1.2 * $count * $step <= $latest} {
      insert_delay_chain $iterm $count "clkdelay_${tag}_[incr ::delay_chain_count]"
      incr added $count
      incr ::delay_chains
      continue
    }
    set output [$inst findITerm [expr {$gate ? "GCLK" : "X"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      incr added [delay_early_inputs [$output getNet] $arrival $floor $latest $tag]
    }
  }
  return $added
}

# Bring every register of clk_eq within the window of the latest one, on the current parasitics
proc balance_early_branches {stage window tag} {
  lassign [::clock_arrival::measure clk_eq] name pins means
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [string map {\\ {}} [get_full_name [$pin instance]]] [expr {[dict get $corners slow] * 1e9}]
  }
  set times [dict values $arrival]
  set latest [tcl::mathfunc::max {*}$times]
  set floor [expr {$latest - $window}]
  set early [llength [lmap time $times {expr {$time < $floor ? 1 : [continue]}}]]
  set ::span_of_net [dict create]
  set ::delay_chain_count 0
  set ::delay_chains 0
  set added [delay_early_inputs [[ord::get_db_block] findNet clk_eq_tree] $arrival $floor $latest $tag]
  puts [format "%s: clk_eq %.3f to %.3f ns at the slow corner, %d registers before %.3f ns, %d buffers added in %d chains" \
    $stage [tcl::mathfunc::min {*}$times] $latest $early $floor $added $::delay_chains]
  return $added
}
