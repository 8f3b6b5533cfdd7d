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
proc size_clock_buffers {stage} {
  estimate_parasitics -placement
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
    set chosen [lindex $sizes end]
    foreach size $sizes {
      if {$load <= $size * $::env(CTS_LOAD_PER_DRIVE)} {
        set chosen $size
        break
      }
    }
    set current [regsub {.*_} [[$inst getMaster] getName] {}]
    if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
      set chosen [expr {max($chosen, $current)}]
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

# Build the register tree
# The kit's cells allow a fanout of 8, clock buffers included, so leaves are clustered by 8 at most.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -obstruction_aware -apply_ndr none -repair_clock_nets

# Legalize the tree, then put every clock gate beside its subtree's root buffer
# The builder moves each gate to the root's point, which can lie inside a macro. Legalized apart, the metric
# write gate landed below the metric memories and its root above them, and that branch arrived 0.6 ns late.
detailed_placement
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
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
    if {![$iterm isInputSignal] || ![string match clkbuf_* [$buffer getName]]} {
      continue
    }
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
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
    if {$arrival eq {} || $arrival > $latest || [llength [$net getITerms]] >= 8} {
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

  # Drive the SRAM clock pin from its own buffer, so that the long branch wire leaves its edge sharp
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm X] connect $net
  [$sram findITerm A_CLK] connect $net
  set pin_box [[$sram findITerm A_CLK] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
size_clock_buffers "with the SRAMs"
detailed_placement

# Balance the gated subtrees (flow/clock_balance.tcl), once the SRAMs hang on the tree
# Balanced ahead of the SRAMs, the subtrees that share a branch with an SRAM's clock buffer came out up to 0.3 ns late.
# Two rounds: the second mends what the first one's step missed.
foreach round {1 2} {
  estimate_parasitics -placement
  balance_round "cts: balance round $round" $round
  detailed_placement
}
estimate_parasitics -placement
report_subtree_means "cts: balanced"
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
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 -scenes fast
report_design_area

save_stage $::env(OUTPUT)
