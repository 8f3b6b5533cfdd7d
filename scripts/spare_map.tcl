# Spare map of the status clear
source flow/setup.tcl

proc stop {message} {
  puts "spare map: ERROR $message"
  exit 1
}

# Check the inputs
foreach name {INPUT SPARE_RECORD CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(INPUT) $::env(SPARE_RECORD) $::env(CELLS)] {
  if {![file isfile $path]} {
    stop "no file $path"
  }
}

# Load the database
puts "spare map: reading $::env(INPUT)"
read_views
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Name the spare kinds and their masters
set kind_masters {
  sdfeq sg13g2_sdfrbpq_1 sdfring sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  inv sg13g2_inv_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 a21o sg13g2_a21o_1 nor2b sg13g2_nor2b_1
  and3 sg13g2_and3_1 buf4 sg13g2_buf_4 tiehi sg13g2_tiehi tielo sg13g2_tielo
}
set flop_kinds {sdfeq sdfring}
set tie_kinds {tiehi tielo}

# Read the spare record
puts "spare map: reading $::env(SPARE_RECORD)"
set spares [dict create]
set file [open $::env(SPARE_RECORD)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set where "$::env(SPARE_RECORD):$line_number"
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s*$} $line -> \
      name island kind master x y orient]} {
    stop "$where is not <cell> <island> <kind> <master> <x> <y> <orientation>: $line"
  }
  if {![dict exists $kind_masters $kind] || [dict get $kind_masters $kind] ne $master} {
    stop "$where lists $name as kind $kind, master $master"
  }
  if {[dict exists $spares $name]} {
    stop "$where lists $name a second time"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "$where names $name, which the database does not have"
  }
  lassign [$inst getLocation] db_x db_y
  if {[[$inst getMaster] getName] ne $master || abs(round($x * $dbu) - $db_x) > 1 || abs(round($y * $dbu) - $db_y) > 1} {
    stop [format "%s records %s as %s at (%s, %s), the database has %s at (%.3f, %.3f)" $where $name $master $x $y \
      [[$inst getMaster] getName] [expr {$db_x / double($dbu)}] [expr {$db_y / double($dbu)}]]
  }
  dict set spares $name [list $inst $island $kind]
}
close $file
set unrecorded 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
    puts "spare map: [$inst getName] is in the database but not in the record"
    incr unrecorded
  }
}
if {$unrecorded > 0} {
  stop "$unrecorded spare cells of the database are not in the record"
}
puts "spare map: [dict size $spares] spare cells, each at its recorded place"

# Free spares by kind
# A spare that an earlier change took no longer has its island's tie on its inputs: a gate drives a net with
# loads, a flop has D off the island's tielo. Tie cells are shared and stay free.
set free [dict create]
set taken 0
dict for {name entry} $spares {
  lassign $entry inst island kind
  set used 0
  if {$kind in $flop_kinds} {
    set net [[$inst findITerm D] getNet]
    set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
    set used [expr {$source eq "NULL" || ![dict exists $spares [[$source getInst] getName]]}]
  } elseif {$kind ni $tie_kinds} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set used 1
      }
    }
  }
  if {$used} {
    puts "spare map: $name is taken already"
    incr taken
    continue
  }
  dict lappend free $kind [list $name $island {*}[center $inst]]
}
puts "spare map: $taken spare cells taken already"

# Read the cell table
puts "spare map: reading $::env(CELLS)"
set cells [dict create]
set file [open $::env(CELLS)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set where "$::env(CELLS):$line_number"
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields name master kind joins
  set neighbours [lrange $fields 4 end]
  if {[llength $neighbours] == 0 || $joins ni {existing added} || ![dict exists $kind_masters $kind]} {
    stop "$where is not <cell> <master> <kind> existing|added <neighbour/pin> ...: $line"
  }
  if {[dict exists $cells $name]} {
    stop "$where lists $name a second time"
  }
  set pins {}
  foreach entry $neighbours {
    set slash [string last / $entry]
    if {$slash < 1} {
      stop "$where has $entry, not <instance>/<pin>"
    }
    lappend pins [list [string range $entry 0 [expr {$slash - 1}]] [string range $entry [expr {$slash + 1}] end]]
  }
  dict set cells $name [list $master $kind $joins $pins]
}
close $file
if {[dict size $cells] == 0} {
  stop "no cells in $::env(CELLS)"
}
dict for {name cell} $cells {
  lassign $cell master kind joins pins
  foreach pin $pins {
    if {$joins eq "added" && ![dict exists $cells [lindex $pin 0]]} {
      stop "$name is marked as joining only added cells, but [lindex $pin 0] is not in the table"
    }
  }
}
puts "spare map: [dict size $cells] cells of 1.3"

# Index the registers of the database by name before the flop type
# Synthesis names a register <signal>$_<type>_, and the type changes when the RTL changes the register's enable
# or reset.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z0-9_]*_$} [$inst getName] -> base]} {
    dict lappend registers $base $inst
  }
}

# Find a 1.3 instance in the database
# Only names that come from the RTL carry over, registers ($) and hierarchical cells (.). Numbered names of
# synthesis, repair and the ECO are given anew in each build, so _41375_ of the database is some other gate.
proc find_2_0 {name} {
  if {![regexp {[$.]} $name]} {
    return [list made ""]
  }
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return [list same $inst]
  }
  if {[regexp {^(.+)\$_[A-Z0-9_]*_$} $name -> base] && [dict exists $::registers $base]} {
    set found [dict get $::registers $base]
    if {[llength $found] > 1} {
      stop "$name matches [llength $found] registers of the database: [lmap inst $found {$inst getName}]"
    }
    return [list pattern [lindex $found 0]]
  }
  return [list missing ""]
}

# Locate the logic that each cell joins
# Where a cell joins only added cells, each counts at its namesake in the database or else at the logic that it joins
# itself, so such a cell waits until those are located.
set points [dict create]
set missing {}
set renamed {}
while {[dict size $points] < [dict size $cells]} {
  set progress 0
  dict for {name cell} $cells {
    if {[dict exists $points $name]} {
      continue
    }
    lassign $cell master kind joins pins
    set others [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    set located {}
    set notes {}
    set waiting 0
    foreach other $others {
      lassign [find_2_0 $other] how inst
      if {$how in {same pattern}} {
        lappend located [list $other [$inst getName] {*}[center $inst]]
        if {$how eq "pattern"} {
          lappend renamed "$other of 1.3 is [$inst getName] in the database"
        }
        continue
      }
      if {$joins eq "added"} {
        if {![dict exists $points $other]} {
          set waiting 1
          break
        }
        lappend located [list $other "logic of $other" {*}[lrange [dict get $points $other] 0 1]]
        continue
      }
      lappend notes [expr {$how eq "made" ? "$other has a numbered name that the database does not keep" : "$other is not in the database"}]
    }
    if {$waiting} {
      continue
    }
    if {[llength $located] == 0} {
      stop "none of the [llength $others] neighbours of $name is found in the database: [join $notes {; }]"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $located {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set x [expr {$sum_x / [llength $located]}]
    set y [expr {$sum_y / [llength $located]}]
    dict set points $name [list $x $y [llength $located] [llength $others]]
    puts [format "spare map: %s joins logic at (%.1f, %.1f), %d of %d neighbours: %s" $name $x $y \
      [llength $located] [llength $others] [join [lmap entry $located {lindex $entry 1}] ", "]]
    foreach note $notes {
      puts "spare map:   $note"
      lappend missing "$name: $note"
    }
    incr progress
  }
  if {$progress == 0} {
    set left {}
    foreach name [dict keys $cells] {
      if {![dict exists $points $name]} {
        lappend left $name
      }
    }
    stop "cannot locate [join $left {, }]: each waits on an added cell that is not located"
  }
}

# Spare a tie that only holds a reset high
# The spare flops come with RESET_B on the island's tiehi, so a 1.3 tiehi whose every load is the RESET_B of
# an added scan flop is covered by the spare that takes that flop.
set own_tie {}
dict for {name cell} $cells {
  lassign $cell master kind joins pins
  if {$kind ne "tiehi" || $joins ne "added"} {
    continue
  }
  set resets 1
  foreach pin $pins {
    lassign $pin other pin_name
    if {$pin_name ne "RESET_B" || [lindex [dict get $cells $other] 1] ni $flop_kinds} {
      set resets 0
    }
  }
  if {$resets} {
    lappend own_tie $name
    puts "spare map: $name holds only [join [lmap pin $pins {join $pin /}] {, }] high, the spare flop's own tie"
  }
}

# Count the kinds short
set needed [dict create]
dict for {name cell} $cells {
  if {$name ni $own_tie} {
    dict incr needed [lindex $cell 1]
  }
}
set short {}
dict for {kind count} $needed {
  set available [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  puts "spare map: kind $kind, $count needed, $available free"
  if {$count > $available} {
    lappend short "$kind ($count needed, $available free)"
  }
}
if {[llength $short] > 0} {
  stop "kinds short: [join $short {, }]"
}

# Nearest free spare of a kind to a point
proc nearest {kind x y} {
  set best {}
  foreach spare [dict get $::free $kind] {
    lassign $spare name island spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {[llength $best] == 0 || $distance < [lindex $best 0]} {
      set best [list $distance $name $island]
    }
  }
  return $best
}

# Assign spares greedily
# The cell whose kind has the fewest free spares goes first, and among equals the one farthest from its
# nearest spare, so that the worst distance is settled before nearer cells take spares.
puts "spare map: assigning the kind with the fewest free spares first, then the cell farthest from its nearest spare"
set left {}
foreach name [dict keys $cells] {
  if {$name ni $own_tie} {
    lappend left $name
  }
}
set assigned [dict create]
while {[llength $left] > 0} {
  set pick {}
  foreach name $left {
    set kind [lindex [dict get $cells $name] 1]
    lassign [dict get $points $name] x y
    set best [nearest $kind $x $y]
    set key [list [llength [dict get $free $kind]] [expr {-[lindex $best 0]}]]
    if {[llength $pick] == 0 || [lindex $key 0] < [lindex $pick 0 0] ||
        ([lindex $key 0] == [lindex $pick 0 0] && [lindex $key 1] < [lindex $pick 0 1])} {
      set pick [list $key $name $best]
    }
  }
  lassign $pick key name best
  lassign $best distance spare island
  set kind [lindex [dict get $cells $name] 1]
  dict set free $kind [lsearch -all -inline -not -index 0 -exact [dict get $free $kind] $spare]
  dict set assigned $name [list $spare $island $distance]
  set left [lsearch -all -inline -not -exact $left $name]
}

# Check the reset tie of the spare flops that stand in for the tied 1.3 flops
foreach name $own_tie {
  foreach pin [lindex [dict get $cells $name] 3] {
    set spare [lindex [dict get $assigned [lindex $pin 0]] 0]
    set net [[[lindex [dict get $spares $spare] 0] findITerm RESET_B] getNet]
    set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
    if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne "sg13g2_tiehi"} {
      stop "$spare takes [lindex $pin 0] but its RESET_B is not on a tiehi, so $name needs a spare tie"
    }
  }
}

# Print the map
puts ""
set format "%-42s %-17s %-8s %-20s %-7s %s"
puts [format $format "1.3 cell" master kind "spare cell" island "distance um"]
set largest {0.0 none none}
dict for {name cell} $cells {
  lassign $cell master kind
  if {$name in $own_tie} {
    puts [format $format $name $master $kind "none, the spare flop's own tie" "" ""]
    continue
  }
  lassign [dict get $assigned $name] spare island distance
  puts [format "$format" $name $master $kind $spare $island [format %.1f $distance]]
  if {$distance > [lindex $largest 0]} {
    set largest [list $distance $name $spare]
  }
}
puts ""
puts [format "spare map: %d cells of 1.3, %d mapped to spares, %d on the spare flop's own tie; kinds short: none;\
  largest distance %.1f um (%s on %s)" [dict size $cells] [dict size $assigned] [llength $own_tie] {*}$largest]
foreach note [lsort -unique $renamed] {
  puts "spare map: $note, matched by the name before its flop type"
}
if {[llength $missing] > 0} {
  puts "spare map: [llength $missing] neighbours of 1.3 not found in the database:"
  foreach note $missing {
    puts "  $note"
  }
}
