# Cells of the status clear ECO
source flow/setup.tcl

proc stop {message} {
  puts "eco cells: ERROR $message"
  exit 1
}

# Check the inputs
foreach name {INPUT ADDED OUTPUT SOURCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(INPUT) $::env(ADDED)] {
  if {![file isfile $path]} {
    stop "no file $path"
  }
}

# Load the database
puts "eco cells: reading $::env(INPUT)"
read_views
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Read the added list
# Names keep the backslashes of the database, so each line is split on blanks and never read as a Tcl list.
puts "eco cells: reading $::env(ADDED)"
set added [dict create]
set file [open $::env(ADDED)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set where "$::env(ADDED):$line_number"
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> name master x y]} {
    stop "$where is not <name> <master> <x> <y>: $line"
  }
  if {[dict exists $added $name]} {
    stop "$where lists $name a second time"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "$where names $name, which the database does not have"
  }
  if {[[$inst getMaster] getName] ne $master} {
    stop "$where lists $name as $master, the database has [[$inst getMaster] getName]"
  }
  lassign [center $inst] center_x center_y
  if {abs($center_x - $x) > 0.006 || abs($center_y - $y) > 0.006} {
    stop [format "%s puts %s at (%s, %s), the database at (%.3f, %.3f)" $where $name $x $y $center_x $center_y]
  }
  dict set added $name $inst
}
close $file
if {[dict size $added] == 0} {
  stop "no cells in $::env(ADDED)"
}
puts "eco cells: [dict size $added] added cells, all found in the database"

# Collect the clock tree from both clock ports
# Buffers, inverters and dummy loads pass the clock on, and a clock gate passes it from its CLK pin.
set buffer_pattern {^sg13g2_(buf|inv)_[0-9]+$}
set gate_pattern {^sg13g2_s?lgcp_1$}
set clock_tree [dict create]
foreach port {clk_eq clk_ring} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on port $port"
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set through [expr {[regexp $buffer_pattern $master] ||
        ([regexp $gate_pattern $master] && [[$iterm getMTerm] getName] eq "CLK")}]
      if {!$through || [dict exists $clock_tree [$inst getName]]} {
        continue
      }
      dict set clock_tree [$inst getName] $port
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "eco cells: [dict size $clock_tree] cells in the clock trees of clk_eq and clk_ring"

# Trace a clock pin back to its port
proc clock_port {iterm} {
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      stop "clock of $where is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      stop "clock of $where stops at net [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::buffer_pattern $master]} {
      set input A
    } elseif {[regexp $::gate_pattern $master]} {
      set input CLK
    } else {
      stop "clock of $where passes [$inst getName] ($master), neither a buffer nor a clock gate"
    }
    set net [[$inst findITerm $input] getNet]
  }
  stop "clock of $where passes more than 100 cells"
}

# Name each master's spare kind
set flop_master sg13g2_sdfrbpq_1
set flop_kinds {clk_eq sdfeq clk_ring sdfring}
set master_kinds {
  sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_inv_1 inv sg13g2_and2_1 and2 sg13g2_or2_1 or2
  sg13g2_xor2_1 xor2 sg13g2_mux2_1 mux2 sg13g2_a21oi_1 a21oi sg13g2_o21ai_1 o21ai sg13g2_a21o_1 a21o
  sg13g2_nor2b_1 nor2b sg13g2_and3_1 and3 sg13g2_buf_4 buf4 sg13g2_tiehi tiehi sg13g2_tielo tielo
}
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::flop_master} {
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $::flop_kinds $port]} {
      stop "[$inst getName] is clocked from port $port, neither clk_eq nor clk_ring"
    }
    return [dict get $::flop_kinds $port]
  }
  if {![dict exists $::master_kinds $master]} {
    stop "[$inst getName] is a $master, which no spare kind stands for"
  }
  return [dict get $::master_kinds $master]
}

# List a cell's direct neighbours as instance/pin
# The clock, scan and reset pins are skipped: they join trees and chains that reach every spare flop, not the
# logic, and a spare flop takes its reset by moving RESET_B off the island tie. A scan input at the far end
# of an output is a chain link and is skipped too.
set skipped_pins {CLK SCD SCE RESET_B}
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin in $::skipped_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "[$inst getName]/$pin is open"
    }
    if {[llength [$net getBTerms]] > 0} {
      stop "[$inst getName]/$pin is on net [$net getName], which reaches a port"
    }
    set drivers 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_pin [[$other getMTerm] getName]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {![$other isOutputSignal]} {
          continue
        }
        incr drivers
      } elseif {![$other isInputSignal] || $other_pin in {SCD SCE}} {
        continue
      }
      set other_name [$other_inst getName]
      if {[dict exists $::clock_tree $other_name] || [[$other_inst getMaster] getName] in $::tie_masters} {
        continue
      }
      lappend found "$other_name/$other_pin"
    }
    if {[$iterm isInputSignal] && $drivers != 1} {
      stop "[$inst getName]/$pin is on net [$net getName] with $drivers drivers"
    }
  }
  return [lsort -unique $found]
}

# Classify each cell and its neighbours
set rows {}
dict for {name inst} $added {
  set kind [cell_kind $inst]
  set existing {}
  set added_neighbours {}
  foreach entry [neighbours $inst] {
    set other [string range $entry 0 [expr {[string last / $entry] - 1}]]
    if {[dict exists $added $other]} {
      lappend added_neighbours $entry
    } else {
      lappend existing $entry
    }
  }
  if {[llength $existing] > 0} {
    set joins existing
    set listed $existing
  } elseif {[llength $added_neighbours] > 0} {
    set joins added
    set listed $added_neighbours
  } else {
    stop "$name joins no cell through its signal pins"
  }
  set row [list $name [[$inst getMaster] getName] $kind $joins {*}$listed]
  lappend rows $row
  puts "eco cells: [join $row { }]"
}

# Write the table
set hash [lindex [exec sha256sum $::env(INPUT)] 0]
set file [open $::env(OUTPUT) w]
puts $file "# Generated by scripts/eco_cells.tcl from $::env(SOURCE)"
puts $file "# Database sha256 $hash, [llength $rows] cells of its added list"
puts $file "# cell master kind joins neighbour/pin ...; joins is existing, or added when every neighbour is an added cell"
foreach row $rows {
  puts $file [join $row " "]
}
close $file
puts "eco cells: wrote [llength $rows] cells to $::env(OUTPUT)"
