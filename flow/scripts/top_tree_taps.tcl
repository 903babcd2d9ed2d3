proc gate_slow_arrival {iterm} {
  set pin [get_pins [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}

# the clock input of the nearest gate above a register, through buffers
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# the input of the buffer that drives a register's clock net, where that net drives registers and the
# tree builder's dummy loads alone
proc leaf_above {iterm} {
  set net [$iterm getNet]
  set driver [clock_net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach load [$net getITerms] {
    if {$load eq $driver} continue
    set load_inst [$load getInst]
    if {[string match clkload* [$load_inst getName]]} continue
    set master [$load_inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      return NULL
    }
  }
  return [$inst findITerm A]
}

# whether a net hangs below an instance, through buffers, so that hanging the instance on it would
# close a loop
proc hangs_below {net inst} {
  for {set step 0} {$step < 60 && $net ne "NULL"} {incr step} {
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getInst] eq $inst} {
      return 1
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# whether a net drives a register, the tree builder's dummy loads aside
proc drives_registers {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

# Buffer nets of the ungated tree, from the clock port down to the first gate or register, each
# flagged when it drives registers. Such a net is a tap for gates only, because leaf buffers hung on
# each other's nets made a chain of eight, 313 ps late at its end, in an earlier version of this step.
proc gate_taps {} {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  set ::ungated [dict create [lindex $nets 0] 1]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lassign [$output getAvgXY] found x y
      lappend taps [list [$output getNet] [gate_slow_arrival $output] $x $y [drives_registers [$output getNet]]]
      lappend nets [$output getNet]
      dict set ::ungated [$output getNet] 1
    }
  }
  return $taps
}

# Each clock gate, and each buffer whose net drives registers alone, moves to the ungated tree's tap
# that brings its registers' mean to the mean of all registers at SS. The tree builder's spread gave
# r16's worst routed setup and hold (window words 75 to 95 ps early, skid words 65 to 72 ps late).
# A gate moves when more than 6 ps off and a leaf buffer when more than 15 ps, so that balanced
# leaves stay. A tap takes at most two new loads a round and lies within 60 um.
set gate_dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement

  # register arrivals, by the gate above each register, or else by the buffer of its leaf
  set times [dict create]
  set total 0.0
  set count 0
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $registers {
    set arrival [expr {[dict get $corners slow] * 1e12}]
    set total [expr {$total + $arrival}]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    set key [gate_above $iterm]
    if {$key eq "NULL"} {
      set key [leaf_above $iterm]
    }
    if {$key ne "NULL"} {
      dict lappend times $key $arrival
    }
  }
  set target [expr {$total / $count}]

  set taps [gate_taps]
  set tap_loads [dict create]
  set moved_gates 0
  set moved_leaves 0
  set worst_gate 0.0
  set worst_leaf 0.0
  dict for {key values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set error [expr {$mean - $target}]
    set inst [$key getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$gate} {
      set worst_gate [expr {max($worst_gate, abs($error))}]
      set limit 6.0
      set own ""
    } else {
      set worst_leaf [expr {max($worst_leaf, abs($error))}]
      set limit 15.0
      set own [[$inst findITerm Y] getNet]
    }
    if {abs($error) <= $limit || ![dict exists $::ungated [$key getNet]]} continue
    set wanted [expr {[gate_slow_arrival $key] - $error}]
    lassign [$key getAvgXY] found key_x key_y
    set best ""
    set best_cost [expr {abs($error) - 3.0}]
    foreach tap $taps {
      lassign $tap net arrival x y leaf_net
      if {$net eq [$key getNet] || $net eq $own || (!$gate && $leaf_net)} continue
      if {[dict exists $tap_loads $net] && [dict get $tap_loads $net] >= 2} continue
      set distance [expr {(abs($x - $key_x) + abs($y - $key_y)) / double($gate_dbu)}]
      if {$distance > 60.0} continue
      set cost [expr {abs($arrival + 0.2 * $distance - $wanted)}]
      if {$cost < $best_cost && ![hangs_below $net $inst]} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} continue
    $key disconnect
    $key connect $best
    dict incr tap_loads $best
    if {$gate} {
      incr moved_gates
    } else {
      incr moved_leaves
    }
  }
  puts [format "tree taps %d: register mean %.1f ps, worst gate %.1f ps and worst leaf %.1f ps off, %d gates and %d leaves moved (slow corner)" \
    $round $target $worst_gate $worst_leaf $moved_gates $moved_leaves]
  if {!$moved_gates && !$moved_leaves} break
}
estimate_parasitics -placement
