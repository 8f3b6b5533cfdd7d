# Clock tree of serifos_saic
source flow/corners.tcl
source flow/clock_balance.tcl
load_corners $::env(INPUT) 0
set block [ord::get_db_block]

# Size the clock buffers from their loads, the deepest first
# The kit's buffers switch their output in about 0.1 ns at the typical corner (0.16 ns at the slow one) when each
# unit of drive carries CTS_LOAD_PER_DRIVE of load, whatever their size. The buffers that this script adds beside the
# clock gates, the SRAMs and the trunk sinks get the smallest size whose drive covers the load of their net, wire
# included. The tree builder's own buffers are only enlarged where their load exceeds that: sized down to their
# lumped load, its trunks of 100 um segments became chains of the smallest buffer, and the registers' arrivals
# spread over 2.7 ns at the slow corner instead of 1.1. Deeper buffers go first, since a buffer's size sets its parent's load.
# The few buffers of clk_eq above the subtrees carry CTS_TRUNK_LOAD_PER_DRIVE, because every register waits for them,
# and the entry buffer stays at CTS_ENTRY_BUFFER, whose input is the port's load.
proc clock_buffers_by_depth {} {
  set block [ord::get_db_block]
  set depth_of [dict create]
  set front {}
  foreach clock {clk_eq clk_ring} {
    lappend front [list [$block findNet $clock] 0]
  }
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output {}
        if {[string match sg13g2_buf_* $master]} {
          set output [[$inst findITerm X] getNet]
          if {![dict exists $depth_of $inst]} {
            dict set depth_of $inst [expr {$depth + 1}]
          }
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
        }
        if {$output ne {} && $output ne "NULL"} {
          lappend next [list $output [expr {$depth + 1}]]
        }
      }
    }
    set front $next
  }
  set ordered {}
  dict for {inst depth} $depth_of {
    lappend ordered [list $depth $inst]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $ordered] {lindex $entry 1}]
}
proc size_clock_buffers {stage {parasitics -placement}} {
  estimate_parasitics $parasitics
  set scene [sta::find_scene slow]
  set sizes [lsort -integer [lmap master $::env(CTS_SIZES) {regsub {.*_} $master {}}]]
  set changed 0
  set count [dict create]
  foreach inst [clock_buffers_by_depth] {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set load [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]
    set per_drive [expr {[string match clkbuf_*_clk_eq [$inst getName]] ? $::env(CTS_TRUNK_LOAD_PER_DRIVE) : $::env(CTS_LOAD_PER_DRIVE)}]
    set chosen [lindex $sizes end]
    foreach size $sizes {
      if {$load <= $size * $per_drive} {
        set chosen $size
        break
      }
    }
    set current [regsub {.*_} [[$inst getMaster] getName] {}]
    if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
      set chosen [expr {max($chosen, $current)}]
    }
    if {[string match *_entry [$inst getName]]} {
      set chosen [expr {min($chosen, [regsub {.*_} $::env(CTS_ENTRY_BUFFER) {}])}]
    }
    set master "sg13g2_buf_$chosen"
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr changed
    }
    dict incr count $master
  }
  puts "cts: $stage, $changed clock buffers resized from their loads; [join [lmap {master number} [lsort -stride 2 -dictionary $count] {list $number $master}] {, }]"
}

# Take the SRAM clock pins off the net
# The tree builder would balance them with the registers, and the macros must lead instead.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm A_CLK]
    lappend srams [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# Take the spare flops' clock pins off the net
# Scattered over the block, they would each get leaf buffers of their own (about 7 uW a flop), so they are hung
# on ungated leaves with room once the tree stands.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set clock_pin [$inst findITerm CLK]
    lappend spare_clocks [list $inst [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}

# Put the ungated registers of clk_eq behind buffers of their own, by location
group_ungated_registers clk_eq $::env(CTS_UNGATED_GROUP) $::env(CTS_ROOT_BUFFER)
detailed_placement

# Build the register tree
# The kit's cells allow a fanout of 8, clock buffers included, so leaves are clustered by 8 at most. The builder takes
# the clock gates and the ungated groups' buffers as plain sinks: balanced by its own estimate of each subtree's delay,
# it held the small subtrees back by 0.5 ns too much, and its delay buffers switched on every edge.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -obstruction_aware -apply_ndr none -repair_clock_nets \
  -no_insertion_delay -delay_buffer_derate 0

# Split the builder's wide nets
# With buffers up to 400 um apart the builder leaves out the upper levels of a compact subtree, and its root then
# drives up to 32 leaves, over the kit's fanout limit of 8.
split_clock_fanout $::env(CTS_LEAF_BUFFER)

# Legalize the tree, then put every clock gate and ungated group buffer beside its subtree's root buffer
# The builder moves each gate to the root's point, which can lie inside a macro. Legalized apart, the metric
# write gate landed below the metric memories and its root above them, and that branch arrived 0.6 ns late.
detailed_placement
foreach gate [$block getInsts] {
  switch -glob -- [[$gate getMaster] getName]/[$gate getName] {
    sg13g2_slgcp_1/* {set output GCLK}
    sg13g2_buf_*/clk_eq_ungated_root_* {set output X}
    default {continue}
  }
  foreach iterm [[[$gate findITerm $output] getNet] getITerms] {
    set root [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$root getName]]} {
      set root_box [$root getBBox]
      $gate setLocation [$root_box xMax] [$root_box yMin]
      break
    }
  }
}
detailed_placement

# Buffer every clock gate's output right beside the gate
# The builder leaves the gate to drive its subtree's root across the block, and the kit's gate is too weak for that wire.
set gate_buffer [[ord::get_db] findMaster $::env(CTS_GATE_BUFFER)]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate_output [$gate findITerm GCLK]
  set tree_net [$gate_output getNet]
  set name [string map {. _} [$gate getName]]
  set buffer [odb::dbInst_create $block $gate_buffer ${name}_output_buffer]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  $gate_output disconnect
  $gate_output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tree_net
  set gate_box [$gate getBBox]
  $buffer setLocation [$gate_box xMax] [$gate_box yMin]
  $buffer setPlacementStatus PLACED
}

# Give registers left on a trunk net a buffer of their own
# The builder hangs a few sinks straight on a trunk that also drives buffers, and at the end of that wire their clock edge is far too slow.
set sink_buffer [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffers
    } elseif {[$master isSequential]} {
      lappend sinks $iterm
    }
  }
  if {$buffers == 0 || [llength $sinks] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set name "clksink_[incr trunk_count]"
  set buffer [odb::dbInst_create $block $sink_buffer $name]
  set sink_net [odb::dbNet_create $block ${name}_net]
  $sink_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $sink_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $sink_net
  }
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %d registers on trunk %s moved behind %s" [llength $sinks] [$net getName] $name]
}
detailed_placement

# Check that every gate kept its output buffer beside it
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set buffer [$block findInst "[string map {. _} [$gate getName]]_output_buffer"]
  lassign [center $gate] gate_x gate_y
  lassign [center $buffer] buffer_x buffer_y
  set distance [ord::dbu_to_microns [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]]
  set root_distance 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lassign [center [$iterm getInst]] root_x root_y
      set root_distance [ord::dbu_to_microns [expr {abs($root_x - $buffer_x) + abs($root_y - $buffer_y)}]]
    }
  }
  puts [format "cts: %s output buffer %.1f um from the gate and %.1f um from the subtree root" \
    [$gate getName] $distance $root_distance]
  if {$distance > 100.0} {
    error "clock gate [$gate getName] is $distance um from its output buffer"
  }
}

# Drive each clock port's net from one buffer at its pin
# The port then presents the buffer's input to the chip instead of the wire to the tree's root.
foreach clock {clk_eq clk_ring} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ENTRY_BUFFER)] ${clock}_entry]
  set tree_net [odb::dbNet_create $block ${clock}_tree]
  $tree_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tree_net
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
detailed_placement
foreach clock {clk_eq clk_ring} {
  set port [$block findBTerm $clock]
  lassign [center [$block findInst ${clock}_entry]] x y
  set pin_box [$port getBBox]
  puts [format "cts: %s_entry placed %.1f um from its pin" $clock \
    [ord::dbu_to_microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]]
}

# Hang the spare flops of each island on an ungated leaf of their clock
# An island's flops go on the nearest leaf within CTS_SPARE_LEAF_REACH that has room for all of them under the
# fanout of 8. Where there is none, since most registers here sit behind clock gates, the island gets a leaf buffer
# of its own on the nearest ungated branch with room: a stub of several hundred um to a distant leaf cost more
# clock power than the buffer. The small clk_ring tree may have neither, and then each flop goes on the nearest
# leaf with room for one.
set leaves {}
set branches {}
foreach clock {clk_eq clk_ring} {
  set nets [list [$block findNet ${clock}_tree]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isBlock]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
        incr buffers
      } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend registers $inst
      }
    }
    if {[llength $registers] > 0} {
      set x 0
      set y 0
      foreach inst $registers {
        lassign [center $inst] register_x register_y
        incr x $register_x
        incr y $register_y
      }
      lappend leaves [list $net $clock [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
    } elseif {$buffers > 0 && [$net getName] ne "${clock}_tree"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend branches [list $net $clock {*}[center [$iterm getInst]]]
        }
      }
    }
  }
}

# Keep the branches one level above the leaves, whose arrival is close to the registers'
set leaf_names [dict create]
foreach leaf $leaves {
  dict set leaf_names [[lindex $leaf 0] getName] 1
}
set kept {}
foreach branch $branches {
  foreach iterm [[lindex $branch 0] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set child [[$inst findITerm X] getNet]
      if {$child ne "NULL" && [dict exists $leaf_names [$child getName]]} {
        lappend kept $branch
        break
      }
    }
  }
}
set branches $kept
proc sinks {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
proc nearest {candidates clock x y room} {
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate net candidate_clock candidate_x candidate_y
    if {$candidate_clock ne $clock || [sinks $net] + $room > 8} {
      continue
    }
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set groups [dict create]
foreach entry $spare_clocks {
  lassign $entry inst clock
  regexp {^spare_([^_]+)_} [$inst getName] -> island
  dict lappend groups "$island $clock" $inst
}
set leaf_reach [ord::microns_to_dbu $::env(CTS_SPARE_LEAF_REACH)]
set spare_buffer [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set shared 0
set own 0
set split 0
dict for {key flops} $groups {
  lassign $key island clock
  set x 0
  set y 0
  foreach inst $flops {
    lassign [center $inst] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  lassign [nearest $leaves $clock $x $y [llength $flops]] leaf distance
  lassign [nearest $branches $clock $x $y 1] branch
  if {$leaf eq {} && $branch eq {}} {
    foreach inst $flops {
      lassign [center $inst] flop_x flop_y
      lassign [nearest $leaves $clock $flop_x $flop_y 1] leaf
      if {$leaf eq {}} {
        error "cts: no ungated leaf or branch of $clock with room for [$inst getName]"
      }
      [$inst findITerm CLK] connect $leaf
    }
    incr split
    continue
  }
  if {$branch ne {} && ($leaf eq {} || $distance > $leaf_reach)} {
    set buffer [odb::dbInst_create $block $spare_buffer clkspare_${island}_$clock]
    set leaf [odb::dbNet_create $block clkspare_${island}_${clock}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr own
  } else {
    incr shared
  }
  foreach inst $flops {
    [$inst findITerm CLK] connect $leaf
  }
}
puts "cts: [llength $spare_clocks] spare flops in [dict size $groups] island groups, $shared on tree leaves with room, $own on leaf buffers of their own, $split spread over leaves one by one"
detailed_placement

global_connect
set_propagated_clock [all_clocks]
size_clock_buffers "before the SRAMs"
detailed_placement
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk_eq slow]
puts [format "cts: %d clock buffers, mean register arrival %.3f ns at the slow corner" \
  [llength [get_cells clkbuf_*]] $register_arrival]

# Hang each SRAM on the nearest branch that arrives early enough
# A branch is taken where its driver leads the mean register arrival by the lead and still drives fewer than 8 pins.
# The nets of the entry buffer and of the root are left alone, since a wire out to an SRAM there slows every register.
proc rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_eq slow]} {
    return {}
  }
  return [expr {[dict get $times clk_eq slow] * 1e9}]
}
set latest [expr {$register_arrival - $::env(CTS_MACRO_LEAD)}]
proc ungated_branches {net} {
  set branches {}
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]] ||
        [string match *_clock_buffer [$buffer getName]] || [string match *_clock_tap [$buffer getName]] ||
        [string match clkspare_* [$buffer getName]]} {
      continue
    }
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set arrival [rise_arrival [$buffer getName]/[[$output getMTerm] getName]]
        lappend branches [list $buffer [$output getNet] $arrival] {*}[ungated_branches [$output getNet]]
      }
    }
  }
  return $branches
}
foreach entry $srams {
  lassign $entry sram clock_net
  lassign [center $sram] x y
  set best {}
  set best_score {}
  foreach branch [ungated_branches $clock_net] {
    lassign $branch buffer net arrival
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$arrival eq {} || $arrival > $latest || $loads >= 8 || [string match *_entry [$buffer getName]] ||
        [string match clkbuf_0_* [$buffer getName]]} {
      continue
    }
    lassign [center $buffer] bx by
    set score [expr {[ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]] + 500.0 * ($latest - $arrival)}]
    if {$best eq {} || $score < $best_score} {
      set best $branch
      set best_score $score
    }
  }
  if {$best eq {}} {
    error "cts: no clock branch for [$sram getName]"
  }
  puts [format "cts: %s on %s of %s, driver at %.3f ns" [$sram getName] [[lindex $best 1] getName] \
    [$clock_net getName] [lindex $best 2]]

  # Tap the branch with a buffer beside its driver, and drive the SRAM clock pin from a buffer of its own
  # The branch then carries one buffer input instead of the wire out to the SRAM, which held every register
  # behind that branch back by up to 0.25 ns. The SRAM's buffer keeps the edge at its pin sharp.
  set name [string map {. _} [$sram getName]]
  set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
  set tap [odb::dbInst_create $block $master ${name}_clock_tap]
  set tap_net [odb::dbNet_create $block ${name}_clock_feed]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [lindex $best 1]
  [$tap findITerm X] connect $tap_net
  set driver_box [[lindex $best 0] getBBox]
  $tap setLocation [$driver_box xMax] [$driver_box yMin]
  $tap setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $net
  [$sram findITerm A_CLK] connect $net
  set pin_box [[$sram findITerm A_CLK] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
size_clock_buffers "with the SRAMs"
detailed_placement

# Balance the subtrees (flow/clock_balance.tcl), once the SRAMs hang on the tree
# Balanced ahead of the SRAMs, the subtrees that share a branch with an SRAM's clock buffer came out up to 0.3 ns late.
# Subtrees later than the goal move up the tree first, then the early ones are delayed to the latest. The second
# round keeps the first one's target and mends only what is still early.
for {set round 1} {$round <= 3} {incr round} {
  size_clock_buffers "advance round $round"
  estimate_parasitics -placement
  if {[advance_round "cts: advance round $round" $::env(CTS_INSERTION_GOAL)] == 0} {
    break
  }
}
size_clock_buffers "after the advance"
detailed_placement
set target {}
foreach round {1 2} {
  estimate_parasitics -placement
  set target [balance_round "cts: balance round $round" $round $::env(CTS_INSERTION_GOAL) $target]
  detailed_placement
}
estimate_parasitics -placement
report_subtree_means "cts: balanced"

# Balance the leaves on global routes
# The placement estimate misses the routes round the SRAMs, so routed, the registers behind the LLR gate, the
# metric write gate and the eastern ungated group spread over 0.4 to 0.7 ns where the estimate gave 0.3 or less.
# Global routes show most of it: the buffers are sized again on their routed loads, since an LLR leaf net that the
# estimate took for 800 um ran 1,850 um, and then the early leaves are delayed. This stage's later steps go back
# to the placement estimate. The second round keeps the first one's mean, and mends the leaves that the
# global routes of the changed tree show early.
route_layers
global_route -congestion_iterations 50 -allow_congestion
size_clock_buffers "on global routes" -global_routing
estimate_parasitics -global_routing
report_register_arrivals "cts on global routes"
set center {}
foreach ::leaf_round {1 2} {
  set center [balance_leaves "cts: leaf balance $::leaf_round" $::env(CTS_LEAF_WINDOW) $center]
  detailed_placement
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  report_register_arrivals "cts on global routes, leaf round $::leaf_round"
}
global_connect

# Time against the built tree
# The port budgets count from the mean register arrival, so the constraints are read again.
estimate_parasitics -placement
read_sdc_on_tree $::env(SDC_FUNC)
report_clock_latency -clocks {clk_eq clk_ring}
report_corners "cts before repair"

# Repair setup, then hold at both corners
repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS) -max_passes $::env(CTS_REPAIR_PASSES)
report_corners "cts after setup repair"

# Remove chains of rebuffers
# Setup repair can string dozens of buffers on a side branch and then stall behind them.
set chained {}
foreach buffer [get_cells -quiet rebuffer*] {
  set input_driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/A]] -filter "direction == output"]]
  set output_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/X]] -filter "direction == input"]
  if {[string match rebuffer* [get_full_name $input_driver]] || ([llength $output_loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $output_loads]]])} {
    lappend chained [get_full_name $buffer]
  }
}
puts "cts: [llength $chained] chained rebuffers removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
report_corners "cts without buffer chains"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_corners "cts after hold repair"

# Legalize, then mend hold where legalization moved cells
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts
report_register_arrivals cts
check_clock_fanout
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 -scenes fast
report_design_area

save_stage $::env(OUTPUT)
