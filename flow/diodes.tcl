# Protection diodes at the SRAMs' pins, for the routing stage and the round-based stages after it
# An SRAM input's gate carries the SRAM's own wire from its pin to the gate, up to 35% of the cumulative
# Metal ratio limit of 200 at an address pin by the LEF, and check_antennas and repair_antennas do not count
# that wire. A gate that an SRAM output drives is joined to the driver only through the Metal2 pin, so its wire
# below the layer that reaches the pin has no driver to discharge into. A diode beside each such pin joins the
# net on the lowest layers, whichever way the net is routed, so every SRAM input and every gate that an SRAM
# drives gets one. An input tied off has its own tie cell, whose output diffusion (0.30 um2 at the low
# tie, 0.39 at the high, against the 0.16 um2 that a protection diode needs) joins the pin on Metal1 and
# Metal2 as a diode would, so a tie cell within reach stands for the diode; one out of reach gets a diode too.

# Cells whose diffusion protects the pin: the antenna cell and the tie cells
proc protecting_cells {} {
  return [list $::env(ANTENNA_CELL) [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
}

# Point beside a macro pin, just outside the macro's halo on the pin's edge
# R0 puts the pins on the bottom edge and MX on the top one; neither mirrors x.
proc beside_macro_pin {inst pin} {
  set box [[lindex [[[$inst findITerm $pin] getMTerm] getMPins] 0] getBBox]
  set macro_box [$inst getBBox]
  set x [expr {[$macro_box xMin] + ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$inst getOrient] eq "MX" ? [$macro_box yMax] + [ord::microns_to_dbu 32] : [$macro_box yMin] - [ord::microns_to_dbu 32]}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Pins that need a diode beside them, as a list of {net x y pin} with the point in microns
# The point of an SRAM input is the nearest row place beside it, outside the halo; that of a gate is its pin.
proc pin_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        lappend targets [list $net {*}[beside_macro_pin $inst $pin] $name/$pin]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] &&
              [[$load_inst getMaster] getName] ni [protecting_cells]} {
            lassign [$load getAvgXY] found x y
            if {!$found} {
              error "diodes: [$load_inst getName]/[[$load getMTerm] getName] has no pin shape"
            }
            lappend targets [list $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
              "[string map {\\ {}} [$load_inst getName]]/[[$load getMTerm] getName]"]
          }
        }
      }
    }
  }
  return $targets
}

# The distance in microns from a point to the nearest diode or tie cell on a net, or {} with none
proc nearest_diode {net x y} {
  set nearest {}
  set protecting [protecting_cells]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $protecting} {
      continue
    }
    lassign [$inst getLocation] dx dy
    set distance [expr {abs([ord::dbu_to_microns $dx] - $x) + abs([ord::dbu_to_microns $dy] - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Add a diode at each pin that has no diode or tie cell within PIN_DIODE_REACH microns, and return the new instances
# The diodes are placed at their points unlegalized and joined to the supplies; the caller legalizes them and routes
# their nets.
proc add_pin_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set reach $::env(PIN_DIODE_REACH)
  set added {}
  set count 0
  foreach target [pin_diode_targets] {
    lassign $target net x y pin
    set distance [nearest_diode $net $x $y]
    if {$distance ne {} && $distance <= $reach} {
      continue
    }
    while {[$block findInst ${prefix}_diode_$count] ne "NULL"} {
      incr count
    }
    set inst [odb::dbInst_create $block $master ${prefix}_diode_$count]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend added $inst
  }
  if {[llength $added] > 0} {
    global_connect
  }
  puts "diodes: [llength [pin_diode_targets]] SRAM pins and gates driven by SRAMs, [llength $added] diodes added"
  return $added
}

# Count the pins without a diode or tie cell within reach, and print the farthest one
proc report_pin_diodes {stage} {
  set missing 0
  set farthest 0
  set farthest_pin {}
  set targets [pin_diode_targets]
  foreach target $targets {
    lassign $target net x y pin
    set distance [nearest_diode $net $x $y]
    if {$distance eq {} || $distance > $::env(PIN_DIODE_REACH)} {
      incr missing
      if {$missing <= 10} {
        puts "$stage: $pin has no diode within $::env(PIN_DIODE_REACH) um ([expr {$distance eq {} ? "none on its net" : "$distance um"}])"
      }
    }
    if {$distance ne {} && $distance > $farthest} {
      set farthest $distance
      set farthest_pin $pin
    }
  }
  puts [format "%s: %d pins need a diode, %d without one within %s um; farthest diode %.1f um from %s" \
    $stage [llength $targets] $missing $::env(PIN_DIODE_REACH) $farthest $farthest_pin]
  return $missing
}
