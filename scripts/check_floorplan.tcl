# Floorplan check of serifos_saic
source flow/setup.tcl
read_views
read_db $::env(INPUT)

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Area of the union of boxes {x0 y0 x1 y1} clipped to a window
proc union_area {boxes window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  set xs [list $wx0 $wx1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
    }
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $top)}]
      if {$y1 > $y0} {
        set covered [expr {$covered + $y1 - $y0}]
      }
      set top [expr {max($top, $y1)}]
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# Macros: orientation, fixed, and their keep-out boxes
puts "checking macros"
set keep_outs {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend macro_boxes $outline
  lassign $outline x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    fail "macro [$inst getName] is $orientation, only R0 and MX keep its supply pins upright"
  }
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  puts [format "  %-45s %s at (%.2f, %.2f)" [$inst getName] $orientation $x0 $y0]
}
if {[llength $macro_boxes] != 8} {
  fail "[llength $macro_boxes] macros, the plan has 8"
}

# Standard cells: keep-outs and area by region
puts "checking keep-outs and utilization"
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set east_x $::env(EAST_REGION_X)
set regions [dict create \
  core $core_box \
  west [list $core_x0 $core_y0 $east_x $core_y1] \
  east [list $east_x $core_y0 $core_x1 $core_y1]]
set cell_area [dict create core 0.0 west 0.0 east 0.0]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set x [expr {[um [$box xMin]] / 2 + [um [$box xMax]] / 2}]
  set y [expr {[um [$box yMin]] / 2 + [um [$box yMax]] / 2}]
  dict set cell_area core [expr {[dict get $cell_area core] + $area}]
  set region [expr {$x < $east_x ? "west" : "east"}]
  dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in a macro keep-out"
      }
      break
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# Utilization as the plan defines it: cell area over the core less macros and their halos
set sized $::env(SIZED_CELL_AREA)
set recorded [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$recorded eq "NULL"} {
  fail "the database holds no synthesized cell area from the floorplan stage"
  set synthesized [expr {[dict get $cell_area core]}]
} else {
  set synthesized [$recorded getValue]
}
puts [format "  synthesized cell area %.0f um2, outline sized on %.0f um2" $synthesized $sized]
if {$synthesized > $sized} {
  fail [format "synthesized cell area %.0f um2 exceeds the %.0f um2 the outline was sized on" $synthesized $sized]
}
set free_core 0.0
dict for {region window} $regions {
  lassign $window x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $keep_outs $window]}]
  if {$region eq "core"} {
    set free_core $free
  }
  puts [format "  %-4s free %8.0f um2, placed cells %8.0f um2, utilization %5.1f%%" \
    $region $free [dict get $cell_area $region] [expr {100.0 * [dict get $cell_area $region] / $free}]]
  if {100.0 * [dict get $cell_area $region] / $free > $::env(REGION_UTILIZATION_LIMIT)} {
    fail "$region region above $::env(REGION_UTILIZATION_LIMIT)% utilization"
  }
}
set utilization [expr {100.0 * $synthesized / $free_core}]
puts [format "  utilization of synthesized cells %.1f%%, target %s%%" $utilization $::env(TARGET_UTILIZATION)]
if {$utilization > $::env(TARGET_UTILIZATION) + 0.5} {
  fail [format "utilization %.1f%% above the %s%% target" $utilization $::env(TARGET_UTILIZATION)]
}

# Pins by edge
puts "checking pin sides"
set die [$block getDieArea]
set sides {
  smp_* left frame_strobe left llr_* right ring_* top clk_ring top rst_ring_n top
  clk_eq bottom rst_eq_n bottom scan_* bottom
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set box [$bterm getBBox]
  set found [expr {[$box xMin] == [$die xMin] ? "left" :
    [$box xMax] == [$die xMax] ? "right" :
    [$box yMin] == [$die yMin] ? "bottom" :
    [$box yMax] == [$die yMax] ? "top" : "inside"}]
  if {$found ne $expected} {
    fail "pin $name on the $found edge, the plan puts it $expected"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]} {
        fail "pin $name on [[$shape getTechLayer] getName], above Metal5"
      }
    }
  }
}
puts "  [llength [$block getBTerms]] pins, supplies on TopMetal1 aside"

# Routing layers: signals on Metal1 to Metal5, and nothing on TopMetal2
puts "checking routing layers"
lassign [split $::env(SIGNAL_LAYERS) -] lowest highest
if {$highest ne "Metal5"} {
  fail "signal routing reaches $highest, the plan stops at Metal5"
}
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          fail "supply net [$net getName] uses TopMetal2, which belongs to the chip"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "net [$net getName] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
