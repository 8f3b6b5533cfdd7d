# Spare cell check of serifos_saic
source flow/setup.tcl

proc stop {message} {
  puts "spare check: ERROR $message"
  exit 1
}

# Check the inputs
foreach name {INPUT SPARE_RECORD SPARE_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set stage $::env(SPARE_STAGE)
if {$stage ni {placed routed}} {
  stop "SPARE_STAGE is $stage, not placed or routed"
}
foreach path [list $::env(INPUT) $::env(SPARE_RECORD)] {
  if {![file isfile $path]} {
    stop "no file $path"
  }
}

# Load the database
puts "spare check: reading $::env(INPUT) at the $stage stage"
read_views
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]

# Name the spare kinds and their masters
set kind_masters {
  sdfeq sg13g2_sdfrbpq_1 sdfring sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  inv sg13g2_inv_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 a21o sg13g2_a21o_1 nor2b sg13g2_nor2b_1
  and3 sg13g2_and3_1 buf4 sg13g2_buf_4 tiehi sg13g2_tiehi tielo sg13g2_tielo
}
set flop_ports {sdfeq clk_eq sdfring clk_ring}
set tie_kinds {tielo tiehi}

# Count the cells of each island type
set island_kinds {
  grid {sdfeq 3 nand2 2 nor2 2 inv 2 and2 1 or2 1 xor2 1 mux2 1 a21oi 1 o21ai 1 a21o 1 nor2b 1 buf4 2}
  ring {sdfeq 4 sdfring 4 nand2 2 nor2 2 inv 2 and2 2 or2 2 xor2 2 mux2 2 a21oi 2 o21ai 2 a21o 2 nor2b 4
    and3 2 buf4 2}
  port {sdfring 2 nand2 1 nor2 1 inv 1 mux2 1 buf4 1}
}
set max_islands 49
set max_distance 150.0
set max_tie_loads 8
set max_leaf_sinks 8
set orientations {R0 R90 R180 R270 MX MY MXR90 MYR90}
set name_pattern {^spare_(g[0-9]{2,}|ring|p[0-9]+)_([a-z0-9]+)_([0-9]+)$}

proc island_type {island} {
  switch -glob -- $island {
    ring {return ring}
    g* {return grid}
    default {return port}
  }
}

# Print one rule's line and its first offenders
set failed_rules 0
set shown 10
proc report_rule {rule summary offenders} {
  if {[llength $offenders] == 0} {
    puts "spare check: $rule PASS $summary"
    return
  }
  incr ::failed_rules
  puts "spare check: $rule FAIL $summary, [llength $offenders] offenders"
  foreach line [lrange $offenders 0 [expr {$::shown - 1}]] {
    puts "  $line"
  }
  if {[llength $offenders] > $::shown} {
    puts "  ... and [expr {[llength $offenders] - $::shown}] more"
  }
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    stop "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# List a net's drivers: output pins and input ports
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# List a net's loads: input pins and output ports
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc is_bterm {term} {
  return [string match *dbBTerm* $term]
}

proc term_name {term} {
  if {[is_bterm $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName] ([[[$term getInst] getMaster] getName])"
}

# Follow a pin back through cells whose masters match a pattern
# Returns {end term} at the first other driver, or {stop problem} where the trace breaks.
proc trace_back {iterm pattern} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return [list stop "is open"]
    }
    set found [drivers $net]
    if {[llength $found] != 1} {
      return [list stop "is on net [$net getName] with [llength $found] drivers"]
    }
    set term [lindex $found 0]
    if {[is_bterm $term]} {
      return [list end $term]
    }
    set inst [$term getInst]
    if {![regexp $pattern [[$inst getMaster] getName]]} {
      return [list end $term]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return [list stop "passes [$inst getName] with [llength $inputs] inputs"]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list stop "passes more than 100 stages"]
}

# Follow a net forward through buffers to the pins and ports it ends on
proc trace_forward {net pattern} {
  set ends {}
  set nets [list $net]
  for {set step 0} {$step < 1000 && [llength $nets] > 0} {incr step} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [loads $net] {
      if {![is_bterm $term] && [regexp $pattern [[[$term getInst] getMaster] getName]]} {
        set output [[$term getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        } else {
          lappend ends $term
        }
        continue
      }
      lappend ends $term
    }
  }
  return $ends
}

# Count hold delay cells as buffers on scan links
# Hold repair puts sg13g2_dlygate4sd3_1 on scan inputs (311 of them in release 1.3), so a routed spare's
# scan input may sit behind one.
set clock_pattern {^sg13g2_(buf|inv)_[0-9]+$}
set data_pattern {^sg13g2_(buf_[0-9]+|dlygate.*)$}
set gate_pattern {^sg13g2_s?lgcp_1$}

# Read the record
puts "spare check: reading $::env(SPARE_RECORD)"
set record [dict create]
set record_islands [dict create]
set file [open $::env(SPARE_RECORD)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set where "$::env(SPARE_RECORD):$line_number"
  if {[llength $line] != 7} {
    stop "$where has [llength $line] fields, not 7: $line"
  }
  lassign $line name island kind master x y orient
  if {![regexp $name_pattern $name -> name_island name_kind]} {
    stop "$where names no spare cell: $name"
  }
  if {$name_island ne $island || $name_kind ne $kind} {
    stop "$where lists $name as island $island, kind $kind"
  }
  if {![dict exists $kind_masters $kind] || [dict get $kind_masters $kind] ne $master} {
    stop "$where lists $name as kind $kind, master $master"
  }
  if {![string is double -strict $x] || ![string is double -strict $y] || $orient ni $orientations} {
    stop "$where has no location: $line"
  }
  if {[dict exists $record $name]} {
    stop "$where lists $name a second time"
  }
  dict set record $name [list $island $kind $master $x $y $orient]
  dict set record_islands $island 1
}
close $file
puts "spare check: [dict size $record] cells in [dict size $record_islands] islands in the record"

# Collect the spare cells of the database
set spares [dict create]
set island_cells [dict create]
set bad_names {}
set found {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend found [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $found] {
  lassign $entry name inst
  if {![regexp $name_pattern $name -> island kind index]} {
    lappend bad_names "$name is not spare_<island>_<kind>_<index>"
    continue
  }
  dict set spares $name [list $inst $island $kind $index]
  dict lappend island_cells $island $name
}
puts "spare check: [dict size $spares] spare cells in the database"

# Check the islands (rule 1)
set offenders $bad_names
set types [dict create grid 0 ring 0 port 0]
set islands [lsort [dict keys [dict merge $record_islands $island_cells]]]
foreach island $islands {
  set type [island_type $island]
  dict incr types $type
  set expected [dict get $island_kinds $type]
  if {![dict exists $island_cells $island]} {
    lappend offenders "$type island $island of the record has no cells"
    continue
  }
  set indices [dict create]
  foreach name [dict get $island_cells $island] {
    lassign [dict get $spares $name] inst cell_island kind index
    dict lappend indices $kind $index
    if {[dict exists $kind_masters $kind] && [[$inst getMaster] getName] ne [dict get $kind_masters $kind]} {
      lappend offenders "$name is a [[$inst getMaster] getName], not a [dict get $kind_masters $kind]"
    }
  }
  dict for {kind count} $expected {
    set found [expr {[dict exists $indices $kind] ? [lsort -integer [dict get $indices $kind]] : {}}]
    set wanted {}
    for {set index 0} {$index < $count} {incr index} {
      lappend wanted $index
    }
    if {$found ne $wanted} {
      set listed [expr {[llength $found] ? " (indices [join $found ,])" : ""}]
      lappend offenders "$type island $island has $kind [llength $found] of $count$listed"
    }
  }
  foreach kind [dict keys $indices] {
    if {![dict exists $expected $kind] && $kind ni $tie_kinds} {
      lappend offenders "$type island $island has [llength [dict get $indices $kind]] cells of kind $kind"
    }
  }
  foreach kind $tie_kinds {
    if {![dict exists $indices $kind]} {
      lappend offenders "$type island $island has no $kind"
    }
  }
}
if {[llength $islands] > $max_islands} {
  lappend offenders "[llength $islands] islands, more than $max_islands"
}
if {[dict get $types ring] != 1} {
  lappend offenders "[dict get $types ring] ring islands, not 1"
}
foreach type {grid port} {
  if {[dict get $types $type] < 1} {
    lappend offenders "no $type island"
  }
}
report_rule islands "[llength $islands] islands ([dict get $types grid] grid, [dict get $types ring] ring,\
  [dict get $types port] port), [dict size $spares] cells" $offenders

# Find each register's clock port through buffers, inverters and clock gates
set clock_port [dict create]
foreach port {clk_eq clk_ring} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on port $port"
  }
  set nets [list [$bterm getNet]]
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
      set pin_name [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master]} {
        if {$pin_name eq "CLK"} {
          dict set clock_port $inst $port
        }
        continue
      }
      set through [expr {[regexp $clock_pattern $master] || ([regexp $gate_pattern $master] && $pin_name eq "CLK")}]
      if {!$through || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Check the distances (rule 2)
set offenders {}
set registers [dict create clk_eq {} clk_ring {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $spares [$inst getName]]} {
    continue
  }
  if {![dict exists $clock_port $inst]} {
    lappend offenders "[$inst getName] reaches neither clk_eq nor clk_ring"
    continue
  }
  dict lappend registers [dict get $clock_port $inst] $inst
}

# Locate the centres of the islands with clk_eq flops, and the spare ring flops
# A ring port island holds no clk_eq flop, so it does not count for the reach of clk_eq registers.
set island_centers {}
foreach island [dict keys $island_cells] {
  if {[island_type $island] eq "port"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set names [dict get $island_cells $island]
  foreach name $names {
    lassign [center [lindex [dict get $spares $name] 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend island_centers [list $island [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}
set ring_flops {}
dict for {name entry} $spares {
  if {[lindex $entry 2] eq "sdfring"} {
    lappend ring_flops [list $name {*}[center [lindex $entry 0]]]
  }
}

# Measure each register to its nearest target
set summary {}
set far {}
foreach port {clk_eq clk_ring} targets [list $island_centers $ring_flops] label {islands "sdfring flops"} {
  set worst -1.0
  set worst_name none
  set beyond 0
  set nearest [dict create]
  foreach inst [dict get $registers $port] {
    lassign [center $inst] x y
    set best 1e30
    set best_target none
    foreach target $targets {
      lassign $target target_name target_x target_y
      set distance [expr {hypot($x - $target_x, $y - $target_y)}]
      if {$distance < $best} {
        set best $distance
        set best_target $target_name
      }
    }
    if {$port eq "clk_eq"} {
      dict incr nearest [expr {$best_target eq "none" ? "none" : [island_type $best_target]}]
    } else {
      dict incr nearest [expr {$best_target eq "none" ? "none" : [lindex [dict get $spares $best_target] 1]}]
    }
    if {$best > $max_distance} {
      incr beyond
      if {$best_target eq "none"} {
        lappend far [list $best "$port register [$inst getName] has no $label to measure to"]
      } else {
        lappend far [list $best [format "%s register %s is %.1f um from the nearest of %s, %s" $port \
          [$inst getName] $best $label $best_target]]
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_name [$inst getName]
    }
  }
  set spread [join [lmap {key count} [lsort -stride 2 $nearest] {string cat "$key $count"}] ", "]
  lappend summary [format "%s %d registers, %d beyond %.0f um of %d %s, worst %s (%s), nearest: %s" \
    $port [llength [dict get $registers $port]] $beyond $max_distance [llength $targets] $label \
    [expr {$worst >= 1e29 ? "none" : [format "%.1f um" $worst]}] [expr {$worst >= 1e29 ? "no target" : $worst_name}] \
    $spread]
}
foreach entry [lsort -real -decreasing -index 0 $far] {
  lappend offenders [lindex $entry 1]
}
if {[llength [dict get $registers clk_eq]] == 0 || [llength [dict get $registers clk_ring]] == 0} {
  lappend offenders "no registers found on one of the clock ports"
}
report_rule distance [join $summary "; "] $offenders

# Check a tie input of a spare cell
proc check_tie {iterm island polarities} {
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "$where is open"
  }
  set found [drivers $net]
  if {[llength $found] != 1 || [is_bterm [lindex $found 0]]} {
    return "$where is on net [$net getName] with [llength $found] drivers and no spare tie"
  }
  set driver [[lindex $found 0] getInst]
  set name [$driver getName]
  if {![dict exists $::spares $name] || [lindex [dict get $::spares $name] 2] ni $polarities} {
    return "$where is driven by [term_name [lindex $found 0]], not a spare [join $polarities /]"
  }
  if {[lindex [dict get $::spares $name] 1] ne $island} {
    return "$where is driven by $name of another island"
  }
  set level [expr {[lindex [dict get $::spares $name] 2] eq "tielo" ? "lo" : "hi"}]
  if {![regexp "^spare_${island}_${level}_\[0-9\]+\$" [$net getName]]} {
    return "$where is on net [$net getName], not spare_${island}_${level}_<k>"
  }
  return ""
}

# Check the connections (rule 3)
set offenders {}
set gates 0
set flops 0
dict for {name entry} $spares {
  lassign $entry inst island kind
  if {$kind in $tie_kinds || ![dict exists $kind_masters $kind]} {
    continue
  }

  # Tie every gate input, leave its output open
  if {![dict exists $flop_ports $kind]} {
    incr gates
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set problem [check_tie $iterm $island $tie_kinds]
        if {$problem ne ""} {
          lappend offenders $problem
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          lappend offenders "$name/[[$iterm getMTerm] getName] drives net [$net getName]"
        }
      }
    }
    continue
  }
  incr flops
  set port [dict get $flop_ports $kind]

  # Tie data low and reset high
  foreach pin_name {D RESET_B} polarity {tielo tiehi} {
    set problem [check_tie [pin $inst $pin_name] $island $polarity]
    if {$problem ne ""} {
      lappend offenders $problem
    }
  }

  # Trace scan enable to its port
  lassign [trace_back [pin $inst SCE] $data_pattern] status term
  if {$status ne "end"} {
    lappend offenders "$name/SCE $term"
  } elseif {![is_bterm $term] || [$term getName] ne "scan_en"} {
    lappend offenders "$name/SCE comes from [term_name $term], not scan_en"
  }

  # Trace scan input to a flop of the same clock or a scan_in port
  lassign [trace_back [pin $inst SCD] $data_pattern] status term
  if {$status ne "end"} {
    lappend offenders "$name/SCD $term"
  } elseif {[is_bterm $term]} {
    if {![regexp {^scan_in\[[0-9]+\]$} [$term getName]]} {
      lappend offenders "$name/SCD comes from [term_name $term]"
    }
  } else {
    set source [$term getInst]
    set source_port [expr {[dict exists $clock_port $source] ? [dict get $clock_port $source] : "no clock port"}]
    if {![string match sg13g2_sdf* [[$source getMaster] getName]] || [[$term getMTerm] getName] ne "Q" || $source eq $inst} {
      lappend offenders "$name/SCD comes from [term_name $term]"
    } elseif {$source_port ne $port} {
      lappend offenders "$name/SCD comes from [$source getName] on $source_port, not $port"
    }
  }

  # Trace scan output to one flop of the same clock or a scan_out port
  set net [[pin $inst Q] getNet]
  set ends [expr {$net eq "NULL" ? {} : [trace_forward $net $data_pattern]}]
  if {[llength $ends] != 1} {
    lappend offenders "$name/Q reaches [llength $ends] pins, not 1 scan input"
  }
  foreach term $ends {
    if {[is_bterm $term]} {
      if {![regexp {^scan_out\[[0-9]+\]$} [$term getName]]} {
        lappend offenders "$name/Q reaches [term_name $term]"
      }
      continue
    }
    set sink [$term getInst]
    set sink_port [expr {[dict exists $clock_port $sink] ? [dict get $clock_port $sink] : "no clock port"}]
    if {![string match sg13g2_sdf* [[$sink getMaster] getName]] || [[$term getMTerm] getName] ne "SCD" || $sink eq $inst} {
      lappend offenders "$name/Q reaches [term_name $term]"
    } elseif {$sink_port ne $port} {
      lappend offenders "$name/Q reaches [$sink getName] on $sink_port, not $port"
    }
  }

  # Trace the clock to its own port without a gate
  set clock_pin [pin $inst CLK]
  lassign [trace_back $clock_pin $clock_pattern] status term
  if {$status ne "end"} {
    lappend offenders "$name/CLK $term"
  } elseif {![is_bterm $term]} {
    set master [[[$term getInst] getMaster] getName]
    set what [expr {[regexp $gate_pattern $master] ? "behind clock gate" : "driven by"}]
    lappend offenders "$name/CLK is $what [term_name $term], not only buffers from $port"
  } elseif {[$term getName] ne $port} {
    lappend offenders "$name/CLK comes from port [$term getName], not $port"
  }

  # Check the leaf net of a routed clock
  if {$stage eq "routed" && [$clock_pin getNet] ne "NULL"} {
    set net [$clock_pin getNet]
    set found [drivers $net]
    set sinks [llength [loads $net]]
    if {[llength $found] != 1 || [is_bterm [lindex $found 0]] ||
        ![regexp {^sg13g2_buf_[0-9]+$} [[[[lindex $found 0] getInst] getMaster] getName]]} {
      set source [expr {[llength $found] == 1 ? [term_name [lindex $found 0]] : "[llength $found] drivers"}]
      lappend offenders "$name/CLK leaf net [$net getName] is driven by $source, not a clock buffer"
    } elseif {$sinks > $max_leaf_sinks} {
      lappend offenders "$name/CLK leaf net [$net getName] has $sinks sinks, more than $max_leaf_sinks"
    }
  }
}
report_rule connections "$gates gates, $flops flops at the $stage stage" $offenders

# Check the tie fanout (rule 4)
set offenders {}
set ties 0
set most 0
dict for {name entry} $spares {
  lassign $entry inst island kind
  if {$kind ni $tie_kinds} {
    continue
  }
  incr ties
  set output [pin $inst [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    lappend offenders "$name drives nothing"
    continue
  }
  set found [loads $net]
  set most [expr {max($most, [llength $found])}]
  if {[llength $found] == 0} {
    lappend offenders "$name drives no load on net [$net getName]"
  } elseif {[llength $found] > $max_tie_loads} {
    lappend offenders "$name drives [llength $found] loads on net [$net getName], more than $max_tie_loads"
  }
  foreach term $found {
    if {[is_bterm $term] || [dict exists $spares [[$term getInst] getName]] == 0 ||
        [lindex [dict get $spares [[$term getInst] getName]] 1] ne $island} {
      lappend offenders "$name drives [term_name $term], not a spare of island $island"
    }
  }
}
report_rule ties "$ties tie cells, at most $most loads" $offenders

# Check the record and dont_touch (rule 5)
set offenders {}
set moved 0
dict for {name entry} $record {
  lassign $entry island kind master x y orient
  if {![dict exists $spares $name]} {
    lappend offenders "$name of the record is not in the database"
    continue
  }
  set inst [lindex [dict get $spares $name] 0]
  lassign [$inst getLocation] db_x db_y
  if {[[$inst getMaster] getName] ne $master} {
    lappend offenders "$name is a [[$inst getMaster] getName], recorded as $master"
  }
  if {abs(round($x * $dbu) - $db_x) > 1 || abs(round($y * $dbu) - $db_y) > 1 || [$inst getOrient] ne $orient} {
    incr moved
    lappend offenders [format "%s is at (%.3f, %.3f) %s, recorded at (%.3f, %.3f) %s" $name \
      [expr {$db_x / double($dbu)}] [expr {$db_y / double($dbu)}] [$inst getOrient] $x $y $orient]
  }
}
dict for {name entry} $spares {
  if {![dict exists $record $name]} {
    lappend offenders "$name is not in the record"
  }
  lassign $entry inst island kind
  set flop [dict exists $flop_ports $kind]
  if {$flop && [$inst isDoNotTouch]} {
    lappend offenders "spare flop $name is dont_touch"
  } elseif {!$flop && ![$inst isDoNotTouch]} {
    lappend offenders "$name is not dont_touch"
  }
}
report_rule record "[dict size $record] recorded, [dict size $spares] in the database, $moved moved" $offenders

# Report the verdict
if {$failed_rules > 0} {
  puts "spare check: FAIL ($failed_rules rules)"
  exit 1
}
puts "spare check: PASS"
