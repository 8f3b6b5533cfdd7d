# Bit-ordered slices of serifos_saic

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78
set halo $::env(MACRO_HALO)
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]

# Collect the flip-flops of a register as {name index}, in bit order
# The database escapes the brackets of a bit index, and the tie cells of a flop take its name with a suffix.
proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp "^${pattern}\\\\?\\\[(\[0-9\]+)\\\\?\\\]\\\$" $name -> index] && [$inst findITerm CLK] ne "NULL"} {
      lappend found [list $name $index]
    }
  }
  return [lsort -integer -index 1 $found]
}

proc snap_x {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# Row of a y coordinate, counted from the core's bottom
proc row_y {row} {
  global core_bottom row_height
  return [expr {$core_bottom + $row * $row_height}]
}

proc row_of {y} {
  global core_bottom row_height
  return [expr {int(floor(($y - $core_bottom) / $row_height))}]
}

proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $wrapper"
}

# x of a macro pin's centre in the layout, for R0 and MX, which keep the x axis
proc pin_x {macro pin} {
  set master [$macro getMaster]
  set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
  set x [expr {[[$macro getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2}]
  return [ord::dbu_to_microns $x]
}

# Planned places as {instance x row band}, kept inside the core by one scan flop's width
set slice_plan {}
set band_rows [dict create]

proc plan {name x row band} {
  global slice_plan band_rows core_right
  set x [expr {min($x, $core_right - 17.28)}]
  lappend slice_plan [list $name [snap_x $x] $row $band]
  dict lappend band_rows $band $row
}

# Path-metric and branch-metric registers: a 16 by 16 array west of the inner metric pair
# Each state has a group of six rows, its metric in the first and its two branch metrics in the third and fifth,
# so that the ACS logic of the state fills the rows between.
set pair_west [ord::dbu_to_microns [[[macro_box u_metric_ram3] getBBox] xMin]]
set bit_pitch 18.72
set array_east [expr {$pair_west - $halo - $bit_pitch}]
set middle_row [row_of [ord::dbu_to_microns [[[macro_box u_metric_ram3] getBBox] yMax]]]
set array_bottom [expr {$middle_row - 48}]
foreach entry [registers {u_trellis\.state_metric}] {
  lassign $entry name index
  set state [expr {$index / 16}]
  set bit [expr {$index % 16}]
  plan $name [expr {$array_east - (15 - $bit) * $bit_pitch}] [expr {$array_bottom + 6 * $state}] state_metric
}
foreach entry [registers {u_trellis\.branch_metric}] {
  lassign $entry name index
  set branch [expr {$index / 10}]
  set bit [expr {$index % 10}]
  set row [expr {$array_bottom + 6 * ($branch / 2) + 2 + 2 * ($branch % 2)}]
  plan $name [expr {$array_east - (15 - $bit) * $bit_pitch}] $row branch_metric
}

# Metric write and read registers along each metric memory's data pins
# Read registers take the two rows next to the halo and write registers the two beyond, even bits in the nearer row.
foreach memory {0 1 2 3} {
  set macro [macro_box u_metric_ram$memory]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first_row [expr {[row_of [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]] + 1}]
    set step 1
  } else {
    set first_row [expr {[row_of [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]] - 1}]
    set step -1
  }
  # The read registers carry the name of the memory's read bus or of the wrapper's, depending on flattening.
  foreach entry [concat [registers "u_metric_ram$memory\\.read_data"] [registers metric_read_data]] {
    lassign $entry name index
    if {[string match "metric_read_data*" $name] && $index / 64 != $memory} continue
    set bit [expr {$index % 64}]
    plan $name [expr {[pin_x $macro "A_DOUT\[$bit\]"] - 8.4}] [expr {$first_row + $step * ($bit % 2)}] metric_read$memory
  }
  foreach entry [registers {u_trellis\.metric_write_data}] {
    lassign $entry name index
    if {$index / 64 != $memory} continue
    set bit [expr {$index % 64}]
    plan $name [expr {[pin_x $macro "A_DIN\[$bit\]"] - 8.4}] [expr {$first_row + $step * (2 + $bit % 2)}] metric_write$memory
  }
}

# MAC accumulators: one band of two rows per lane below the matrix memory, which their sums are written to
# Lanes are eight rows apart to leave room for each lane's adder.
set matrix_box [[macro_box u_matrix_ram] getBBox]
set lanes_west [expr {[ord::dbu_to_microns [$matrix_box xMin]] + 20}]
set lanes_top [expr {[row_of [expr {[ord::dbu_to_microns [$matrix_box yMin]] - $halo}]] - 1}]
set accumulator_pitch 28.8
foreach entry [registers {u_corr\.accumulator}] {
  lassign $entry name index
  set lane [expr {$index / 40}]
  set bit [expr {$index % 40}]
  set row [expr {$lanes_top - 8 * $lane - ($bit / 20)}]
  plan $name [expr {$lanes_west + ($bit % 20) * $accumulator_pitch}] $row accumulator
}
