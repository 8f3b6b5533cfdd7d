# Place and fix the slices
source [file join [file dirname [info script]] slices.tcl]

set counts [dict create]
foreach entry $slice_plan {
  lassign $entry name x row band
  set inst [$block findInst $name]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  place_inst -name $name -location [list $x [row_y $row]] -orientation $orientation -status FIRM
  dict incr counts $band
}
dict for {band count} $counts {
  set rows [lsort -integer -unique [dict get $band_rows $band]]
  puts [format "slice %-14s %4d registers in rows %d to %d" $band $count [lindex $rows 0] [lindex $rows end]]
}
