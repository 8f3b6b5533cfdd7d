# Port slacks of the ECO database under one set of constraints
set kind $::env(CHECK_KIND)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# Read the constraints
# The source constraints are read as sign-off reads them, on the built tree between two reads
# of the SPEF. The standalone ones are read as an integrator would, ahead of the SPEF.
if {$kind eq "source"} {
  read_spef $spef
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
  source $sdc
  read_spef $spef
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
} else {
  read_sdc $sdc
  read_spef $spef
}
puts "views_check: $kind constraints $sdc on $spef"

# Time as sign-off does
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Write the worst slacks, of the design and of each port, in ns
proc worst {side args} {
  set slack {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [get_property $end slack]
    if {$slack eq {} || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq {}} {
    return none
  }
  return [format %.6f $slack]
}

set output [open $::env(CHECK_OUT) w]
puts $output "design setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $output "design hold [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
foreach {direction ports key} [list from [all_inputs] -from to [all_outputs] -to] {
  foreach port [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} $ports] {
    puts $output "$direction:[get_name $port] setup [worst max $key $port]"
    puts $output "$direction:[get_name $port] hold [worst min $key $port]"
  }
}
close $output
puts "views_check: wrote $::env(CHECK_OUT)"
