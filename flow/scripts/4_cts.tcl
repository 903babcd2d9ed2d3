source flow/scripts/load.tcl
read_physical
read_timing
read_db $out/3_place.odb
read_constraints func
set_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# The SRAMs' clock pins are taken off the tree builder, which would put them on a macro tree of
# their own. They are hung on the register tree afterwards, early enough to cover their input hold.
# A hardened lane is hung early by its own insertion delay, so that its registers meet the top's.
proc block_insertion {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first max_clock_tree_path $text]
  if {$start < 0 || ![regexp {values\s*\(\s*"([^"]+)"} [string range $text $start [expr {$start + 2000}]] -> values]} {
    error "cts: no clock tree path in $view"
  }
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} [string range $text 0 4000]]} {
    set scale 1000.0
  }

  # the second slew index, near the slew that the top's tree gives, where the arc has a table
  set values [split [string map {" " ""} $values] ,]
  return [expr {[lindex $values [expr {min(1, [llength $values] - 1)}]] * $scale}]
}

# A lane's registers take its inputs from the spine's, so it trades distance for arrival at a
# quarter of the SRAMs' cost (r12: u_lane0 hung 25 ps late missed hold on its inputs).
set macro_clocks {}
set macro_leads {}
set macro_weights {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    set lead $macro_clock_lead
    set weight 0.2
  } elseif {[$inst isBlock]} {
    set lead [block_insertion $::env(LANE_VIEWS)/${master}_fast.lib]
    set weight 0.05
  } else {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_clocks $iterm
  lappend macro_leads $lead
  lappend macro_weights $weight
  $iterm disconnect
}

# clock tree, with a level's own settings where its configuration names them
if {![info exists cts_args]} {
  set cts_args {}
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$cts_args
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func

# level-specific tree balancing
if {[info exists tree_balance_script]} {
  source $tree_balance_script
  read_constraints func
}

# line buffer clocks from the ungated register tree
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc fast_arrival {iterm} {
  sta::worst_slack -max
  set pin [get_pins [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk fast] * 1e12}]
}

# every buffer net from the clock port down to the first gate or register, less the tree's dummy loads
proc tree_taps {} {
  global block
  set taps {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {$inst in $::macro_buffers || $inst in $::delay_buffers || $inst in $::trunk_buffers} continue
      set driver [$inst findITerm Y]
      if {[$driver getNet] eq "NULL"} continue
      lassign [$driver getAvgXY] found x y
      lappend taps [list [$driver getNet] [fast_arrival $driver] $x $y]
      lappend nets [$driver getNet]
    }
  }
  return $taps
}

# pick the tap whose arrival plus the macro buffer lands on the target, with a cost per um of distance
proc nearest_tap {taps iterm target buffer_delay weight} {
  global dbu
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $buffer_delay - $target) + $weight * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# A hardened block gets its own repeated clock path from the port, because its lead (its insertion
# delay) is more than the register tree's earliest taps allow (r14: taps at 205 to 223 ps at FF
# against a target near 105). The path runs along the core's top edge and down the spine's edge,
# which macros leave free, to the pin height. A block beyond an inner one gets one more repeater.
proc place_near {inst x y} {
  global block
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc trunk_buffer {name driver_net x y} {
  global block trunk_buffers trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  place_near $buffer $x $y
  lappend trunk_buffers $buffer
  return $net
}

set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set trunk_buffers {}
set trunk_nets [dict create]
set clock_bterm [$block findBTerm clk]
set port_net [$clock_bterm getNet]
set port_box [$clock_bterm getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [$trunk_master getHeight]
set top_y [expr {[$core yMax] - 2 * $row_height}]
set spine_west [$core xMin]
set spine_east [$core xMax]
# the SRAMs are blocks in their LEF too, so a hardened partition is a block of no macro master
proc hardened {inst} {
  return [expr {[$inst isBlock] && [[$inst getMaster] getName] ni $::macro_masters}]
}
foreach inst [$block getInsts] {
  if {![hardened $inst]} continue
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $port_x} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set trunk_width [$trunk_master getWidth]
foreach iterm $macro_clocks {
  set inst [$iterm getInst]
  if {![hardened $inst]} continue
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $port_x}]
  set edge_x [expr {$west ? $spine_west + $dbu : $spine_east - $dbu - $trunk_width}]
  set inner [expr {$west ? [$box xMax] == $spine_west : [$box xMin] == $spine_east}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name [$inst getName]
  set net [trunk_buffer ${name}_trunk_port $port_net [expr {$port_x - $trunk_width / 2}] $top_y]
  set net [trunk_buffer ${name}_trunk_corner $net $edge_x $top_y]
  if {!$inner} {
    set net [trunk_buffer ${name}_trunk_edge $net $edge_x $pin_y]
  }
  dict set trunk_nets $iterm $net
}
puts [format "block clocks: %d repeaters from the clock port, spine from %.1f to %.1f um" \
  [llength $trunk_buffers] [expr {$spine_west / double($dbu)}] [expr {$spine_east / double($dbu)}]]

set register_arrival [mean_clock_arrival clk fast]
set macro_buffers {}
set delay_buffers {}
set taps [tree_taps]
puts [format "macro clocks: %d ungated taps, register mean %.1f ps (fast corner)" [llength $taps] $register_arrival]
proc place_macro_buffer {buffer iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {$x - 3 * $dbu}] $y
  $buffer setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach iterm $macro_clocks lead $macro_leads weight $macro_weights {
  set target [expr {$register_arrival - $lead}]
  if {[dict exists $trunk_nets $iterm]} {
    set tap [list [dict get $trunk_nets $iterm]]
  } else {
    set tap [nearest_tap $taps $iterm $target 15.0 $weight]
  }
  set name [[$iterm getInst] getName]
  regsub -all {\.} $name _ label
  set buffer [odb::dbInst_create $block $buffer_master ${label}_clock_buffer]
  set net [odb::dbNet_create $block ${label}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  place_macro_buffer $buffer $iterm
  lappend macro_buffers $buffer
}
estimate_parasitics -placement

# second pass with each buffer's measured delay
set taps [tree_taps]
foreach iterm $macro_clocks buffer $macro_buffers lead $macro_leads weight $macro_weights {
  if {[dict exists $trunk_nets $iterm]} continue
  set target [expr {$register_arrival - $lead}]
  set input [$buffer findITerm A]
  set delay [expr {[fast_arrival $iterm] - [fast_arrival [net_driver [$input getNet]]]}]
  set tap [nearest_tap $taps $iterm $target $delay $weight]
  if {[lindex $tap 0] ne [$input getNet]} {
    $input disconnect
    $input connect [lindex $tap 0]
    place_macro_buffer $buffer $iterm
  }
}

# A block on a trunk cannot come any earlier. When one is late for its lead, repeaters between the
# clock port and its other loads delay the rest of the tree instead (r16: u_lane0 32 ps and u_lane3
# 24 ps late at FF, with the register mean at 283.7 ps against 321.2 on r15).
set port_delays {}
if {[dict size $trunk_nets]} {
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set register_arrival [mean_clock_arrival clk fast]
    set late 0.0
    foreach iterm $macro_clocks lead $macro_leads {
      if {[dict exists $trunk_nets $iterm]} {
        set late [expr {max($late, [fast_arrival $iterm] - $register_arrival + $lead)}]
      }
    }
    if {$late <= 4.0} break
    set delay [odb::dbInst_create $block $trunk_master port_delay_buffer_$round]
    set net [odb::dbNet_create $block port_delay_buffer_${round}_net]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] ni $trunk_buffers} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$delay findITerm A] connect $port_net
    [$delay findITerm Y] connect $net
    place_near $delay [expr {$port_x - $trunk_width / 2}] [expr {$top_y - ($round + 1) * $row_height}]
    lappend port_delays $delay
    puts [format "block clocks: a block %.1f ps late on its trunk, repeater %d between the port and the tree" $late $round]
  }
}

# Each block is then brought within 4 ps of its target on the measured tree, by an earlier tap when
# late and by a delay buffer in front of its pin when early.
set delay_master [[ord::get_db] findMaster $macro_clock_buffer]
set delay_count 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival clk fast]
  set taps [tree_taps]
  set changed 0
  foreach iterm $macro_clocks buffer $macro_buffers lead $macro_leads {
    if {![[$iterm getInst] isBlock]} continue
    set error [expr {[fast_arrival $iterm] - $register_arrival + $lead}]
    if {abs($error) <= 4.0} continue
    set input [$buffer findITerm A]
    if {$error > 0 && [dict exists $trunk_nets $iterm]} {
      # nothing reaches a block earlier than its own path from the port
      continue
    } elseif {$error > 0} {
      set wanted [expr {[fast_arrival [net_driver [$input getNet]]] - $error}]
      set best ""
      set best_cost 1e9
      lassign [$input getAvgXY] found in_x in_y
      foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $in_x) + abs($y - $in_y)) / double($dbu)}]
        set cost [expr {abs($arrival - $wanted) + 0.05 * $distance}]
        if {$cost < $best_cost} {
          set best $tap
          set best_cost $cost
        }
      }
      if {$best eq "" || [lindex $best 0] eq [$input getNet]} continue
      $input disconnect
      $input connect [lindex $best 0]
      place_macro_buffer $buffer $iterm
    } else {
      set label delay_clock_buffer_$delay_count
      incr delay_count
      set delay [odb::dbInst_create $block $delay_master $label]
      set net [odb::dbNet_create $block ${label}_net]
      $net setSigType CLOCK
      set old [$iterm getNet]
      $iterm disconnect
      [$delay findITerm A] connect $old
      [$delay findITerm Y] connect $net
      $iterm connect $net
      lassign [$iterm getAvgXY] found pin_x pin_y
      $delay setLocation [expr {$pin_x - 3 * $dbu}] $pin_y
      $delay setPlacementStatus PLACED
      lappend delay_buffers $delay
    }
    incr changed
  }
  puts [format "block clocks, round %d: %d changed" $round $changed]
  if {!$changed} break
}
estimate_parasitics -placement
read_constraints func
set register_arrival [mean_clock_arrival clk fast]
set macro_report {}
foreach iterm $macro_clocks {
  lappend macro_report [format "%s clock %.1f ps, %.1f ps ahead of the registers (fast corner)" \
    [[$iterm getInst] getName] [fast_arrival $iterm] [expr {$register_arrival - [fast_arrival $iterm]}]]
}
puts [join $macro_report \n]

# timing repair at both corners
# Scan enable is freed for hold repair alone, so shift paths get hold buffers too, unless the test
# modes are repaired in their own right.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
if {![info exists hold_modes]} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $hold_margin

# Where the test modes are repaired in their own right, scan_en keeps its case, because freed it
# puts a hold check from the port on every SE pin, which no buffer on that net can meet.
if {[info exists hold_modes]} {
  foreach mode $hold_modes {
    read_constraints $mode

    # A second mode's constraints add to the first's, so the functional false paths on the reset
    # inputs would hide their hold checks here.
    foreach port [get_ports -quiet {rst_n cfg_rst_n}] {
      catch {unset_path_exceptions -hold -from $port}
    }
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_margin
  }
}
# level-specific hold fixes
if {[info exists cts_fix_script]} {
  source $cts_fix_script
}
set hold_names {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
read_constraints func
repair_timing -setup -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
check_gates

# hold buffer share of the standard cell area
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach name $hold_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr hold_buffers
}

# skew, insertion and hold buffers (other modes are timed in sessions of their own)
set handle [open $out/reports/cts_clock.txt w]
foreach corner {slow fast} {
  puts $handle [format "clock insertion %.1f ps at the registers (mean, %s corner)" [mean_clock_arrival clk $corner] $corner]
}
puts $handle [format "clock skew %.1f ps setup, %.1f ps hold (line buffer clocks included)" \
  [worst_clock_skew -setup] [worst_clock_skew -hold]]
puts $handle [join $macro_report \n]
puts $handle [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 standard cell area" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $handle
report_clock_skew -setup > $out/reports/cts_skew.txt
report_clock_skew -hold >> $out/reports/cts_skew.txt
puts [exec cat $out/reports/cts_clock.txt]

# level-specific clock report
if {[info exists clock_report_script]} {
  set port_arrivals_report $out/reports/cts_port_arrivals.txt
  source $clock_report_script
}

write_db $out/4_cts.odb
