# Slow and fast corners for the stages after placement
source flow/setup.tcl

# Load a database with both corners' views and the functional constraints
proc load_corners {odb {tree_built 1}} {
  set ::clock_tree_built $tree_built
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach corner {slow fast} variable {SLOW FAST} {
    read_liberty -corner $corner $::env(${variable}_LIB)
    foreach lib $::env(MACRO_${variable}_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  read_sdc $::env(SDC_FUNC)
  source $::rc_file
  scale_wire_capacitance 1.12 slow
  scale_wire_capacitance 0.88 fast
}

# Read one extracted SPEF for both corners, its capacitance scaled as sign-off scales it
proc read_corner_spefs {spef} {
  foreach corner {slow fast} factor {1.12 0.88} {
    set copy [file rootname $spef].$corner.spef
    set input [open $spef]
    set output [open $copy w]
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $factor PF"
      }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $copy
  }
}

# Report worst slack and total negative slack at each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
    puts [format "%s: %s corner, worst setup %.3f ns, setup TNS %.2f ns, worst hold %.3f ns" \
      $stage $corner [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]]
  }
}

# Read the constraints again once the tree is built
# OpenSTA crashes when set_load reaches a supply port after the timing graph exists, so supply ports are dropped from set_load here.
proc read_sdc_on_tree {sdc} {
  rename ::set_load ::set_load_on_ports
  proc ::set_load {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[sta::port_direction $port] in {input output bidirect}} {
        lappend ports $port
      }
    }
    ::set_load_on_ports {*}[lrange $args 0 end-1] $ports
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  rename ::set_load {}
  rename ::set_load_on_ports ::set_load
}

# Center of an instance in database units
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Report the registers' clock arrivals of each clock at each corner: earliest, mean and latest
# The arrivals are those that the port budgets count from (the sign-off command's clock_arrival helpers, macros left out).
proc report_register_arrivals {stage} {
  foreach clock {clk_eq clk_ring} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      puts [format "%s: %s at the %s corner, %d registers, arrival %.3f to %.3f ns, mean %.3f ns" $stage $clock \
        $corner [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e9}] \
        [expr {[tcl::mathfunc::max {*}$values] * 1e9}] [expr {[dict get $means $corner] * 1e9}]]
    }
  }
}

# Lay the tracks on the cells' grid, and set the routing layers and their global-route adjustments
# The kit's tracks miss the 0.48 um site and the 3.78 um row, so pins fall between them and routing takes far longer.
# Clock nets keep to Metal4 and Metal5, whose resistance is a quarter of the lower layers', because many must go round the SRAMs.
proc route_layers {} {
  set block [ord::get_db_block]
  lassign $::env(TRACK_PITCHES) x_pitch y_pitch
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL"} {
      odb::dbTrackGrid_destroy $grid
    }
    make_tracks $layer_name -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
