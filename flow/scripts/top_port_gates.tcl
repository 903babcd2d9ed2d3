# Sourced by top_tree_balance.tcl in the clock-tree stage, after the clock leaves have moved. The
# tree builder hangs the clock gates on a tree of their own, and the gated port registers came out up
# to 52 ps off the register mean at SS (r13) against the 50 ps allowed. Each gate whose registers
# include a port register is moved to the tap of the ungated tree that brings the mean of its
# registers to the mean of all registers, at the slow corner. Only a gate hung on the ungated tree
# moves, and only onto it.

source flow/scripts/top_port_registers.tcl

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

# buffer nets of the ungated tree, from the clock port down to the first gate or register
proc gate_taps {} {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lassign [$output getAvgXY] found x y
      lappend taps [list [$output getNet] [gate_slow_arrival $output] $x $y]
      lappend nets [$output getNet]
    }
  }
  return $taps
}

set gate_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_names [port_registers]
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement

  # register arrivals, by the gate above each port register
  set groups [dict create]
  set total 0.0
  set count 0
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $registers {
    set arrival [expr {[dict get $corners slow] * 1e12}]
    set total [expr {$total + $arrival}]
    incr count
    if {![dict exists $port_names [get_full_name [$pin instance]]]} continue
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    if {$gate ne "NULL"} {
      dict set groups $gate 1
    }
  }
  set target [expr {$total / $count}]
  dict for {pin corners} $registers {
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    if {$gate ne "NULL" && [dict exists $groups $gate]} {
      dict lappend times $gate [expr {[dict get $corners slow] * 1e12}]
    }
  }

  set taps [gate_taps]
  set ungated [dict create [[[ord::get_db_block] findBTerm clk] getNet] 1]
  foreach tap $taps {
    dict set ungated [lindex $tap 0] 1
  }
  set tap_loads [dict create]
  set moved 0
  if {![info exists times]} {
    set times [dict create]
  }
  set worst 0.0
  dict for {gate values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set error [expr {$mean - $target}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= 6.0 || ![dict exists $ungated [$gate getNet]]} continue
    set wanted [expr {[gate_slow_arrival $gate] - $error}]
    lassign [$gate getAvgXY] found gate_x gate_y
    set best ""
    set best_cost [expr {abs($error) - 3.0}]
    foreach tap $taps {
      lassign $tap net arrival x y
      if {$net eq [$gate getNet]} continue
      if {[dict exists $tap_loads $net] && [dict get $tap_loads $net] >= 2} continue
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($gate_dbu)}]
      if {$distance > 60.0} continue
      set cost [expr {abs($arrival + 0.2 * $distance - $wanted)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} continue
    $gate disconnect
    $gate connect $best
    dict incr tap_loads $best
    incr moved
  }
  unset times
  puts [format "port gates %d: %d gates, register mean %.1f ps, worst gate mean %.1f ps off, %d moved (slow corner)" \
    $round [dict size $groups] $target $worst $moved]
  if {!$moved} break
}
estimate_parasitics -placement
