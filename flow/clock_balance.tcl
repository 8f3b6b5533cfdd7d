# Balance of the gated clock subtrees of serifos_saic, for the clock-tree stage
#
# The builder balances the clock gates as the leaves of one tree, from its own estimate of each subtree's delay. With
# small buffers that estimate misses: the subtrees' mean register arrivals lay up to 0.4 ns either side of the mean at
# the slow corner, while the registers of most subtrees lay within 0.1 ns of one another. Each subtree's mean is
# measured on the parasitics at hand, and every subtree that arrives earlier than the latest by more than half a step
# gets a chain of CTS_DELAY_BUFFER cells behind its gate's output buffer, where it switches only while the gate is
# open. The ungated registers' tree gets its chain ahead of its root buffer. The caller estimates the parasitics
# before each round and legalizes after it, and has sourced flow/corners.tcl.

proc domain_roots {} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set buffer [$block findInst "[string map {. _} [$inst getName]]_output_buffer"]
      dict set roots [$inst getName] [$buffer findITerm X]
    }
  }
  set regs_root [$block findInst clkbuf_0_clk_eq_regs]
  if {$regs_root eq "NULL"} {
    error "cts: no root buffer of the ungated registers' tree"
  }
  dict set roots ungated [$regs_root findITerm A]
  return $roots
}
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    } elseif {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}
proc domain_arrivals {roots} {
  lassign [::clock_arrival::measure clk_eq] name pins means
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [string map {\\ {}} [get_full_name [$pin instance]]] [dict get $corners slow]
  }
  set result [dict create]
  dict for {domain root} $roots {
    if {$domain eq "ungated"} {
      set net [[[$root getInst] findITerm X] getNet]
    } else {
      set net [$root getNet]
    }
    set times {}
    foreach register [registers_below $net] {
      if {[dict exists $arrival $register]} {
        lappend times [dict get $arrival $register]
      }
    }
    if {[llength $times] > 0} {
      dict set result $domain [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
    }
  }
  return $result
}
proc insert_delay_chain {root count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set inst [$root getInst]
  lassign [center $inst] x y
  if {[$root isOutputSignal]} {
    # behind a driver: the chain takes over the driver's net, and the driver feeds the chain
    set far_net [$root getNet]
    set near_net [odb::dbNet_create $block ${name}_in]
    $near_net setSigType CLOCK
    $root disconnect
    $root connect $near_net
  } else {
    # ahead of a load: the chain takes the load off its net
    set near_net [$root getNet]
    set far_net [odb::dbNet_create $block ${name}_out]
    $far_net setSigType CLOCK
    $root disconnect
    $root connect $far_net
  }
  set input_net $near_net
  for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${name}_$i]
    [$buffer findITerm A] connect $input_net
    if {$i == $count} {
      set output_net $far_net
    } else {
      set output_net [odb::dbNet_create $block ${name}_net_$i]
      $output_net setSigType CLOCK
    }
    [$buffer findITerm X] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input_net $output_net
  }
}
proc balance_round {stage tag} {
  set roots [domain_roots]
  set means [domain_arrivals $roots]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  set chains 0
  dict for {domain mean} $means {
    set count [expr {int(($latest - $mean) / $::env(CTS_DELAY_STEP) + 0.5)}]
    if {$count > 0} {
      insert_delay_chain [dict get $roots $domain] $count "clkdelay_${tag}_[string map {. _ \\ {} [ _ ] _} $domain]"
      incr added $count
      incr chains
    }
  }
  set values [dict values $means]
  puts [format "%s: subtree means %.3f to %.3f ns at the slow corner, %d buffers added in %d chains" \
    $stage [tcl::mathfunc::min {*}$values] $latest $added $chains]
}

# Report the spread of the subtrees' mean arrivals
proc report_subtree_means {stage} {
  set values [dict values [domain_arrivals [domain_roots]]]
  puts [format "%s: subtree means %.3f to %.3f ns at the slow corner" $stage \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
