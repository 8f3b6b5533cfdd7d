# Spare cell islands of serifos_saic
source flow/setup.tcl
load_stage $::env(INPUT)
source flow/slices.tcl
set reach $::env(SPARE_REACH)
set pitch $::env(SPARE_PITCH)
set record_dir [file dirname $::env(OUTPUT)]

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Collect the registers behind a clock port, through buffers, inverters and clock gates
proc clock_registers {port} {
  set registers {}
  set nets [list [[$::block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

set eq_registers [clock_registers clk_eq]
set ring_registers [clock_registers clk_ring]
puts "spares: [llength $eq_registers] registers on clk_eq, [llength $ring_registers] on clk_ring"

# Mark the keep-outs: macros with their halos, the clock pins and the slice bands
set macro_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }
}
set bands [dict create]
foreach entry $slice_plan {
  lassign $entry name x row band
  set y [row_y $row]
  if {[dict exists $bands $band]} {
    lassign [dict get $bands $band] x0 y0 x1 y1
    dict set bands $band [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x + 20.0)}] [expr {max($y1, $y + $row_height)}]]
  } else {
    dict set bands $band [list $x $y [expr {$x + 20.0}] [expr {$y + $row_height}]]
  }
}

# Keep the clock pins clear for the entry buffers that the clock tree stage puts beside them
# An island at the clk_ring pin pushed its entry buffer 31 um away, beyond the 30 um that the pin target allows.
foreach port {clk_eq clk_ring} {
  set box [[$block findBTerm $port] getBBox]
  lappend macro_keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - 40}] [expr {[ord::dbu_to_microns [$box yMin]] - 40}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + 40}] [expr {[ord::dbu_to_microns [$box yMax]] + 40}]]
}
set keepouts $macro_keepouts
dict for {band box} $bands {
  lappend keepouts $box
}
set core [list [ord::dbu_to_microns [$core_box xMin]] [ord::dbu_to_microns [$core_box yMin]] \
  [ord::dbu_to_microns [$core_box xMax]] [ord::dbu_to_microns [$core_box yMax]]]

proc allowed {point {keepouts {}}} {
  if {$keepouts eq {}} {
    set keepouts $::keepouts
  }
  lassign $point x y
  lassign $::core cx0 cy0 cx1 cy1
  if {$x < $cx0 + 15 || $x > $cx1 - 15 || $y < $cy0 + 15 || $y > $cy1 - 15} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 10 && $x < $x1 + 10 && $y > $y0 - 10 && $y < $y1 + 10} {
      return 0
    }
  }
  return 1
}

# Find the nearest allowed point, on rings of 5 um steps
proc nearest_allowed {point {keepouts {}}} {
  if {[allowed $point $keepouts]} {
    return $point
  }
  lassign $point x y
  for {set radius 5} {$radius <= 400} {incr radius 5} {
    set best {}
    for {set step 0} {$step < 64} {incr step} {
      set angle [expr {$step * 3.14159265 / 32}]
      set candidate [list [expr {$x + $radius * cos($angle)}] [expr {$y + $radius * sin($angle)}]]
      if {[allowed $candidate $keepouts]} {
        return $candidate
      }
    }
  }
  error "spares: no allowed point within 400 um of $point"
}

# Find the east bands: the gaps between the macros of the east column
# The east column is every macro east of EAST_REGION_X; its west edge, halo included, bounds the west region.
set column_west [lindex $core 2]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMin]] >= $::env(EAST_REGION_X)} {
      set column_west [expr {min($column_west, [ord::dbu_to_microns [$box xMin]] - $halo)}]
      lappend column [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
set column [lsort -real -index 0 $column]
set east_bands {}
for {set index 1} {$index < [llength $column]} {incr index} {
  set bottom [lindex $column [expr {$index - 1}] 1]
  set top [lindex $column $index 0]
  if {$top - $bottom > 2 * $halo} {
    lappend east_bands [list [expr {$bottom + $halo}] [expr {$top - $halo}]]
  }
}

# Lay a row of points along each east band's centre line
set points {}
set east_width [expr {[lindex $core 2] - $column_west}]
set count [expr {int(ceil($east_width / $pitch))}]
foreach band $east_bands {
  lassign $band bottom top
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list [expr {$column_west + ($index + 0.5) * $east_width / $count}] [expr {($bottom + $top) / 2}]]
  }
  puts [format "spares: east band %.1f to %.1f um, %d points along its centre line" $bottom $top $count]
}

# Lay a grid of points over the west region
# Points in a macro or its halo are dropped, and points in a slice band move to the nearest point outside it.
set west_width [expr {$column_west - [lindex $core 0]}]
set height [expr {[lindex $core 3] - [lindex $core 1]}]
set columns [expr {int(ceil($west_width / $pitch))}]
set rows [expr {int(ceil($height / $pitch))}]
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set col 0} {$col < $columns} {incr col} {
    set point [list [expr {[lindex $core 0] + ($col + 0.5) * $west_width / $columns}] \
      [expr {[lindex $core 1] + ($row + 0.5) * $height / $rows}]]
    if {![allowed $point $macro_keepouts]} {
      incr dropped
    } else {
      lappend points [nearest_allowed $point]
    }
  }
}
puts [format "spares: west region %.0f by %.0f um, grid of %d by %d, %d points in macros and halos dropped" \
  $west_width $height $columns $rows $dropped]

# Put the ring island beside the ring's handshake and transfer registers
proc centroid {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [center $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}
set handshake {}
foreach inst [concat $eq_registers $ring_registers] {
  if {[regexp {^u_ring\.(config_transfer|status_transfer|clear_transfer|u_\w+_sync|\w+_(request|acknowledge)\w*)} [$inst getName]]} {
    lappend handshake $inst
  }
}
set ring_point [nearest_allowed [centroid $handshake]]
puts [format "spares: ring island at (%.1f, %.1f), beside %d handshake and transfer registers" {*}$ring_point [llength $handshake]]

# Put the ring port island beside the registers that the ring ports reach through buffers
proc port_registers {port} {
  set found {}
  set nets [list [[$::block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet] [[$inst findITerm A] getNet]
      }
    }
  }
  return [lsort -unique $found]
}
set port_flops {}
foreach port {ring_si ring_shift ring_update ring_so} {
  lappend port_flops {*}[port_registers $port]
}
set port_point [nearest_allowed [centroid $port_flops]]
puts [format "spares: ring port island at (%.1f, %.1f), beside %d port registers" {*}$port_point [llength $port_flops]]

# Name the islands and their kinds
set islands {}
set index 0
foreach point $points {
  lappend islands [list [format g%02d $index] grid $point]
  incr index
}
lappend islands [list ring ring $ring_point]
lappend islands [list p0 port $port_point]

# Add islands where registers are still out of reach
# Each new island goes to the allowed point, nearest one of the uncovered registers, that covers most of them. The
# trellis array's slice band is 300 by 360 um, so its middle lies over 150 um from any point outside it: a register
# there that no allowed point reaches gets an island inside the band, on free sites between the slice rows.
proc uncovered {registers kinds} {
  set found {}
  foreach inst $registers {
    set here [center $inst]
    set covered 0
    foreach island $::islands {
      lassign $island name type point
      if {$type in $kinds && [distance $here $point] <= $::reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend found $here
    }
  }
  return $found
}
proc cover {registers kinds name_format type} {
  set added 0
  while {[llength [set left [uncovered $registers $kinds]]] > 0} {
    set best {}
    set best_count 0
    foreach here $left {
      set point [nearest_allowed $here]
      if {[distance $point $here] > $::reach} {
        set point [nearest_allowed $here $::macro_keepouts]
      }
      set count 0
      foreach other $left {
        if {[distance $point $other] <= $::reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $point
        set best_count $count
      }
    }
    if {$best_count == 0} {
      error "spares: no island point reaches the register at $here"
    }
    set name [format $name_format [llength [lsearch -all -index 1 $::islands $type]]]
    lappend ::islands [list $name $type $best]
    incr added
    puts [format "spares: island %s added at (%.1f, %.1f) for %d of %d registers out of reach" $name {*}$best $best_count [llength $left]]
  }
  return $added
}
set added_eq [cover $eq_registers {grid ring} g%02d grid]
set added_ring [cover $ring_registers {ring port} p%d port]

# Drop grid islands that no register needs
# A grid island goes where every clk_eq register within its reach has another island within reach, taking first
# those that reach the fewest registers. Each island costs clock power through its flops, about 13.5 uW.
set reaches {}
foreach island $islands {
  lassign $island name type point
  if {$type ne "grid"} {
    continue
  }
  set count 0
  foreach inst $eq_registers {
    if {[distance [center $inst] $point] <= $reach} {
      incr count
    }
  }
  lappend reaches [list $name $count]
}
set pruned 0
foreach entry [lsort -integer -index 1 $reaches] {
  set name [lindex $entry 0]
  set kept [lsearch -inline -all -not -index 0 $islands $name]
  set saved $islands
  set islands $kept
  if {[llength [uncovered $eq_registers {grid ring}]] > 0} {
    set islands $saved
  } else {
    incr pruned
    puts "spares: island $name dropped, its registers lie within reach of others"
  }
}
puts "spares: [llength $islands] islands, $added_eq added for clk_eq and $added_ring for clk_ring, $pruned dropped"
if {[llength $islands] > $::env(SPARE_ISLAND_LIMIT)} {
  error "spares: [llength $islands] islands, more than the $::env(SPARE_ISLAND_LIMIT) that the power budget allows"
}

# Cells of each island type, as kind, master and count
set contents [dict create \
  grid {sdfeq sg13g2_sdfrbpq_1 3 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_1 2 and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1 xor2 sg13g2_xor2_1 1 mux2 sg13g2_mux2_1 1 a21oi sg13g2_a21oi_1 1 o21ai sg13g2_o21ai_1 1
    a21o sg13g2_a21o_1 1 nor2b sg13g2_nor2b_1 1 buf4 sg13g2_buf_4 2} \
  ring {sdfeq sg13g2_sdfrbpq_1 4 sdfring sg13g2_sdfrbpq_1 4 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_1 2
    and2 sg13g2_and2_1 2 or2 sg13g2_or2_1 2 xor2 sg13g2_xor2_1 2 mux2 sg13g2_mux2_1 2 a21oi sg13g2_a21oi_1 2
    o21ai sg13g2_o21ai_1 2 a21o sg13g2_a21o_1 2 nor2b sg13g2_nor2b_1 4 and3 sg13g2_and3_1 2 buf4 sg13g2_buf_4 2} \
  port {sdfring sg13g2_sdfrbpq_1 2 nand2 sg13g2_nand2_1 1 nor2 sg13g2_nor2_1 1 inv sg13g2_inv_1 1 mux2 sg13g2_mux2_1 1
    buf4 sg13g2_buf_4 1}]
set db [ord::get_db]
set tie_limit $::env(SPARE_TIE_FANOUT)

# Connect a pin to the island's tie net of a level, opening a new tie cell every tie_limit loads
proc tie {island level iterm} {
  global tie_state block db tie_limit spare_cells
  if {![dict exists $tie_state $island $level] || [dict get $tie_state $island $level loads] == $tie_limit} {
    set index [expr {[dict exists $tie_state $island $level] ? [dict get $tie_state $island $level index] + 1 : 0}]
    set master [expr {$level eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set port [expr {$level eq "lo" ? "L_LO" : "L_HI"}]
    set cell [odb::dbInst_create $block [$db findMaster $master] spare_${island}_tie${level}_$index]
    set net [odb::dbNet_create $block spare_${island}_${level}_$index]
    [$cell findITerm $port] connect $net
    lappend spare_cells [list $cell $island tie$level]
    dict set tie_state $island $level [dict create net $net loads 0 index $index]
  }
  $iterm connect [dict get $tie_state $island $level net]
  dict set tie_state $island $level loads [expr {[dict get $tie_state $island $level loads] + 1}]
}

# Create the cells and tie their inputs
# Gate inputs go low and outputs stay open. A flop gets D low and RESET_B high, and its clock pin goes on the port
# net, so that the tree builder hangs it on an ungated leaf. Q gets a net of its own, and the scan stage takes that
# net into the chain with scan enable and scan input.
set tie_state [dict create]
set spare_cells {}
foreach island $islands {
  lassign $island name type point
  foreach {kind master count} [dict get $contents $type] {
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
      lappend spare_cells [list $cell $name $kind]
      if {$master eq "sg13g2_sdfrbpq_1"} {
        tie $name lo [$cell findITerm D]
        tie $name hi [$cell findITerm RESET_B]
        [$cell findITerm CLK] connect [$block findNet [expr {$kind eq "sdfeq" ? "clk_eq" : "clk_ring"}]]
        [$cell findITerm Q] connect [odb::dbNet_create $block spare_${name}_${kind}_${index}_q]
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          tie $name lo $iterm
        }
      }
    }
  }
}
global_connect

# Place each island's cells on the free sites nearest its point
# Every other cell is locked while the detailed placer legalizes the spares, so only the spares move, and the
# spares are locked for good afterwards, so that no later legalization moves them.
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
# Keep two sites clear beside each fixed slice register while the spares are legalized
# The timing ECO upsizes a slice register in place (sg13g2_sdfrbpq_2 is one site wider than _1), and against a
# locked spare on its right that failed to legalize (run c14).
set site [ord::microns_to_dbu 0.96]
set clearances {}
dict for {inst status} $statuses {
  if {$status eq "FIRM" && ![$inst isBlock]} {
    set box [$inst getBBox]
    lappend clearances [odb::dbBlockage_create $block [expr {[$box xMin] - $site}] [$box yMin] [$box xMin] [$box yMax]]
    lappend clearances [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]]
  }
}
foreach entry $spare_cells {
  lassign $entry cell name kind
  set point [lindex [lsearch -inline -index 0 $islands $name] 2]
  $cell setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
  $cell setPlacementStatus PLACED
}
detailed_placement
foreach blockage $clearances {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
puts "spares: [expr {[llength $clearances] / 2}] fixed slice registers kept two sites clear of the spares"
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach entry $spare_cells {
  lassign $entry cell name kind
  $cell setPlacementStatus LOCKED
}

# Hold the spare gates and ties from repair
# Spare flops stay free: the scan stage can't stitch a dont_touch cell, repair can't buffer a net into one, and the
# tree builder refuses it as a sink (ODB-0370).
foreach entry $spare_cells {
  if {![string match sdf* [lindex $entry 2]]} {
    [lindex $entry 0] setDoNotTouch 1
  }
}

# Write the record of the spares and the islands
set record [open $record_dir/spares.txt w]
set area 0
foreach entry $spare_cells {
  lassign $entry cell name kind
  set master [$cell getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lassign [$cell getLocation] x y
  puts $record [format "%s %s %s %s %.3f %.3f %s" [$cell getName] $name $kind [$master getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$cell getOrient]]
}
close $record
set record [open $record_dir/islands.txt w]
set flops 0
foreach island $islands {
  lassign $island name type point
  puts $record [format "%s %s %.1f %.1f" $name $type {*}$point]
}
close $record
foreach entry $spare_cells {
  if {[string match sdf* [lindex $entry 2]]} {
    incr flops
  }
}
puts [format "spares: %d cells in %d islands, %d of them flops, %.0f um2" [llength $spare_cells] [llength $islands] $flops $area]

# Report the reach of the islands
foreach {label registers kinds} [list clk_eq $eq_registers {sdfeq grid} clk_ring $ring_registers {sdfring}] {
  set worst 0
  foreach inst $registers {
    set here [center $inst]
    set nearest 1e9
    foreach entry $spare_cells {
      lassign $entry cell name kind
      if {$label eq "clk_ring" ? $kind eq "sdfring" : $kind eq "sdfeq"} {
        set nearest [expr {min($nearest, [distance $here [center $cell]])}]
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  puts [format "spares: every %s register within %.1f um of a spare flop of its clock" $label $worst]
}

save_stage $::env(OUTPUT)
