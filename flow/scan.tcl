# Scan chains of serifos_saic
source flow/setup.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]

# Collect the registers behind a clock port, through buffers and clock gates
proc clock_sinks {port} {
  set sinks {}
  set nets [list [[$::block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen [$inst getName]] || [$inst isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[string match sg13g2_sdf* $master]} {
        lappend sinks $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set eq_flops [clock_sinks clk_eq]
set ring_flops [clock_sinks clk_ring]
set all_flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
puts "scan: [llength $eq_flops] flops on clk_eq, [llength $ring_flops] on clk_ring"
if {[llength $eq_flops] + [llength $ring_flops] != [llength $all_flops]} {
  error "scan: [llength $all_flops] scan flops, but only [expr {[llength $eq_flops] + [llength $ring_flops]}] reached from a clock port"
}

# Pair every synchronizer's first stage with the flop it feeds
# A chain may then never end on a first stage, and the first stage's output only ever reaches its own second stage.
set follower [dict create]
foreach inst [concat $eq_flops $ring_flops] {
  if {![regexp {_sync\.first_stage} [$inst getName]]} {
    continue
  }
  set seconds {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
      lappend seconds [$iterm getInst]
    }
  }
  if {[llength $seconds] != 1} {
    error "scan: [$inst getName] feeds [llength $seconds] flops"
  }
  dict set follower [$inst getName] [lindex $seconds 0]
}
set followers [dict create]
dict for {first second} $follower {
  dict set followers [$second getName] 1
}
puts "scan: [dict size $follower] synchronizer first stages kept ahead of their second stage"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops up the west half of their area and back down the east half
# The chain starts and ends near the south edge, where the scan ports are placed.
set band_height [ord::microns_to_dbu 20.0]
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[center $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west [lrange $keyed 0 [expr {$half - 1}]]
  set east [lrange $keyed $half end]
  set order {}
  foreach side {west east} direction {1 -1} {
    set rows {}
    foreach entry [set $side] {
      lassign $entry inst x y
      set band [expr {$direction * ($y / $::band_height)}]
      set sweep [expr {($band % 2 == 0) ? $x : -$x}]
      lappend rows [list $inst $band $sweep]
    }
    set rows [lsort -integer -index 2 $rows]
    set rows [lsort -integer -index 1 $rows]
    foreach entry $rows {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Splice every second stage in right behind its first stage
proc with_followers {order} {
  set chain {}
  foreach inst $order {
    if {[dict exists $::followers [$inst getName]]} {
      continue
    }
    lappend chain $inst
    if {[dict exists $::follower [$inst getName]]} {
      lappend chain [dict get $::follower [$inst getName]]
    }
  }
  return $chain
}

# Split the clk_eq flops into seven strips of equal count, west to east
set eq_chains 7
set leaders {}
foreach inst $eq_flops {
  if {![dict exists $followers [$inst getName]]} {
    lappend leaders [list $inst [lindex [center $inst] 0]]
  }
}
set leaders [lsort -integer -index 1 $leaders]
set chains {}
for {set k 0} {$k < $eq_chains} {incr k} {
  set first [expr {$k * [llength $leaders] / $eq_chains}]
  set last [expr {($k + 1) * [llength $leaders] / $eq_chains - 1}]
  set strip [lmap entry [lrange $leaders $first $last] {lindex $entry 0}]
  lappend chains [with_followers [serpentine $strip]]
}
set ring_leaders {}
foreach inst $ring_flops {
  if {![dict exists $followers [$inst getName]]} {
    lappend ring_leaders $inst
  }
}
lappend chains [with_followers [serpentine $ring_leaders]]

# End every chain on a flop of the ungated tree
# The last flop times the scan_out port from the mean clock arrival, and the tree builder balances gated
# branches only coarsely: a chain that ended in the metric write gate's branch missed the port skew by 0.13 ns.
set gated [dict create]
foreach gate_inst [$block getInsts] {
  if {[[$gate_inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set nets [list [[$gate_inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isBlock]} {
        continue
      }
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set gated [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set ended {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  if {![dict exists $gated [[lindex $chain end] getName]]} {
    lappend ended $chain
    continue
  }
  for {set index $end} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    if {![dict exists $gated $name] && ![dict exists $follower $name] && ![dict exists $followers $name]} {
      break
    }
  }
  if {$index >= 0 && $index < $end} {
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  }
  lappend ended $chain
}
set chains $ended
set ungated_ends 0
foreach chain $chains {
  if {![dict exists $gated [[lindex $chain end] getName]]} {
    incr ungated_ends
  }
}
puts "scan: [dict size $gated] flops behind clock gates, $ungated_ends of [llength $chains] chains end on an ungated flop"

# Enable every scan flop from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [concat $eq_flops $ring_flops] {
  [$inst findITerm SCE] connect $scan_enable
}

# Stitch each chain from scan_in to scan_out
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set total_length 0
set chain_file [open [file dirname $::env(OUTPUT)]/chains.txt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set input_term [$block findBTerm "scan_in\[$k\]"]
  set input_net [$input_term getNet]

  # Buffer scan_in at its pin, as every other port is buffered
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$input_buffer findITerm A] connect $input_net
  [$input_buffer findITerm X] connect $previous
  set pin_box [$input_term getBBox]
  set core [$block getCoreArea]
  $input_buffer setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [ord::microns_to_dbu 10]))}] \
    [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [ord::microns_to_dbu 10]))}]
  $input_buffer setPlacementStatus PLACED
  set length 0
  set last_point [center [lindex $chain 0]]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set point [center $inst]
    set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }

  # Replace the tie cell on scan_out with a buffer from the chain end
  set output_term [$block findBTerm "scan_out\[$k\]"]
  set output_net [$output_term getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tielo [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$k\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net
  set pin_box [$output_term getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [ord::microns_to_dbu 10]))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [ord::microns_to_dbu 10]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set total_length [expr {$total_length + $length}]
  puts $chain_file "$k [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts [format "scan: chain %d has %d flops, %.0f um between flops" $k [llength $chain] [ord::dbu_to_microns $length]]
}
close $chain_file
puts [format "scan: %d chains, %.0f um of chain wire" [llength $chains] [ord::dbu_to_microns $total_length]]
global_connect

# Buffer scan_en and the long chain links
# Functional constraints hold scan_en at 0, so the case analysis is lifted to let the enable tree be built.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

# Report timing at the slow corner
estimate_parasitics -placement
report_tns
puts [format "worst setup slack %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
report_design_area

save_stage $::env(OUTPUT)
