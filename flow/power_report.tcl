# Power of each instance at the typical corner, with the clock tree's structure, for the power breakdown
# Reads a stage's database, the workload's activity as the sign-off command wrote it for that database's netlist,
# and the stage's parasitics: placement estimates, or a SPEF where one is given. Writes one row per instance.
source flow/setup.tcl

read_views TYP
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::rc_file
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# The activity file sets each pin that the workload's simulation toggled or held
namespace eval ::so {}
if {![file exists $::env(ACTIVITY)]} {
  error "power report: no activity file $::env(ACTIVITY)"
}
source $::env(ACTIVITY)
set annotated [array size ::so::activity]
if {$annotated == 0} {
  error "power report: $::env(ACTIVITY) sets no activity"
}

set block [ord::get_db_block]
set period [expr {[get_property [get_clocks clk_eq] period] * 1e-9}]

# Walk each clock from its port: the depth of every clock cell in cells from the port,
# and the clock gate above every clock cell and register (ungated where none)
array set level {}
array set domain {}
proc walk {net depth gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists ::level($name)]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set ::level($name) $depth
      set ::domain($name) $gate
      continue
    }
    if {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set ::level($name) $depth
        set ::domain($name) $gate
      }
      continue
    }
    set output {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output [$candidate getNet]
      }
    }
    if {$output eq {}} {
      continue
    }
    set ::level($name) $depth
    set ::domain($name) $gate
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      walk $output [expr {$depth + 1}] [string map {.u_cell {}} $name]
    } else {
      walk $output [expr {$depth + 1}] $gate
    }
  }
}
foreach clock {clk_eq clk_ring} {
  walk [$block findNet $clock] 1 ungated
}

# Each instance's power, its place in the tree, and its output's toggles per clk_eq cycle and share of time high
set out [open $::env(REPORT) w]
puts $out "# power report of $::env(INPUT): typical corner, $parasitics, activity of $annotated pins from $::env(ACTIVITY)"
puts $out "instance\tmaster\tkind\tlevel\tdomain\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\toutput_toggles_per_cycle\toutput_duty\tgate_duty"
set scene [sta::cmd_scene]
set totals {0 0 0 0}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set master_name [$master getName]
  set power [sta::instance_power $inst $scene]
  lassign $power internal switching leakage total
  set totals [lmap sum $totals value $power {expr {$sum + $value}}]
  set on_tree [info exists level($name)]
  if {[$master isBlock]} {
    set kind sram
  } elseif {$master_name eq "sg13g2_slgcp_1"} {
    set kind clock_gate
  } elseif {[$master isSequential]} {
    set kind [expr {$on_tree ? "register" : "register_off_tree"}]
  } elseif {$on_tree} {
    set kind clock_buffer
  } else {
    set kind logic
  }
  set toggles ""
  set duty ""
  set gate_duty ""
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $toggles eq ""} {
      set key "[string map {\\ {}} $name].[[$iterm getMTerm] getName]"
      if {[info exists ::so::activity($key)]} {
        lassign $::so::activity($key) density duty
        set toggles [format %.6f [expr {$density * $period}]]
      }
    }
  }
  if {$kind eq "clock_gate"} {
    set key "[string map {\\ {}} $name].GATE"
    if {[info exists ::so::activity($key)]} {
      set gate_duty [lindex $::so::activity($key) 1]
    }
  }
  puts $out [join [list $name $master_name $kind [expr {$on_tree ? $level($name) : ""}] \
    [expr {$on_tree ? $domain($name) : ""}] [format %.6f [expr {$internal * 1e3}]] \
    [format %.6f [expr {$switching * 1e3}]] [format %.6f [expr {$leakage * 1e3}]] \
    [format %.6f [expr {$total * 1e3}]] $toggles $duty $gate_duty] \t]
}
close $out
lassign $totals internal switching leakage total
puts [format "power report: %.3f mW (internal %.3f, switching %.3f, leakage %.4f), %s, %d instances on the clock trees" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $parasitics [array size level]]
report_power
