# Count the slice registers outside their bands
source flow/setup.tcl
read_views
read_db $::env(INPUT)
source flow/slices.tcl

# Band boxes from the planned places
set bands [dict create]
foreach entry $slice_plan {
  lassign $entry name x row band
  set y0 [row_y $row]
  if {[dict exists $bands $band]} {
    lassign [dict get $bands $band] bx0 by0 bx1 by1
    dict set bands $band [list [expr {min($bx0, $x)}] [expr {min($by0, $y0)}] \
      [expr {max($bx1, $x + 20.0)}] [expr {max($by1, $y0 + $row_height)}]]
  } else {
    dict set bands $band [list $x $y0 [expr {$x + 20.0}] [expr {$y0 + $row_height}]]
  }
}

set outside 0
foreach entry $slice_plan {
  lassign $entry name x row band
  set inst [$block findInst $name]
  lassign [dict get $bands $band] x0 y0 x1 y1
  set box [$inst getBBox]
  set cx [expr {[ord::dbu_to_microns [$box xMin]] / 2 + [ord::dbu_to_microns [$box xMax]] / 2}]
  set cy [expr {[ord::dbu_to_microns [$box yMin]] / 2 + [ord::dbu_to_microns [$box yMax]] / 2}]
  if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} {
    incr outside
    puts "outside $band: $name at ($cx, $cy)"
  }
}
dict for {band box} $bands {
  puts [format "band %-14s (%.2f, %.2f) to (%.2f, %.2f)" $band {*}$box]
}
puts "slice registers checked: [llength $slice_plan], outside their band: $outside"
if {$outside} {
  exit 1
}
