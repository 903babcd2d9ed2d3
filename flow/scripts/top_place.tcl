set start [clock seconds]
source flow/scripts/load.tcl
read_physical
read_timing
read_db $out/2_floorplan.odb
read_constraints func
set_parasitics
apply_dont_use
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# global placement
global_placement -density 0.6 -timing_driven -routability_driven

# Registers found in a channel or on an inner lane move to the spine's edge at their own height, since
# their data wire crosses the inner lane either way. On r14 five spine registers in the channel beside
# u_lane0's pins had a leaf clock across u_lane1's M6 bands, which arrived 85 ps late at FF, failed
# hold by 45.1 ps on the routes and left 74 of the 102 routing violations.
proc registers_to_spine {} {
  global block
  set moved 0
  foreach pair {{u_lane0 u_lane1 west} {u_lane3 u_lane2 east}} {
    lassign $pair outer inner side
    set outer_box [[$block findInst $outer] getBBox]
    set inner_box [[$block findInst $inner] getBBox]
    if {$side eq "west"} {
      set low [$outer_box xMax]
      set high [$inner_box xMax]
    } else {
      set low [$inner_box xMin]
      set high [$outer_box xMin]
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
      lassign [$inst getLocation] x y
      if {$x + [$master getWidth] <= $low || $x >= $high} continue
      if {$side eq "west"} {
        $inst setLocation $high $y
      } else {
        $inst setLocation [expr {$low - [$master getWidth]}] $y
      }
      incr moved
    }
  }
  return $moved
}
puts "place: [registers_to_spine] registers moved from the channels and inner lanes to the spine's edge"

# The scan ports of the outer lanes stand over the channels, which the soft blockage keeps the
# global placer out of, so their port buffers are put in the channel beside their port. Otherwise
# each would sit in the spine and its net to the port would run along the die's edge over a lane.
# The buffers of the top's own scan ports go beside their ports too, once the chains are stitched:
# stitching puts each at its chain's end, and the net to the port then crossed the spine (r23's
# first placement: 980 ps at scan_out[100] at SS, whose buffer stood 220 um away).
set dbu [$block getDbUnitsPerMicron]
set channels {}
foreach pair {{u_lane0 u_lane1} {u_lane2 u_lane3}} {
  lassign $pair west east
  lappend channels [list [[[$block findInst $west] getBBox] xMax] [[[$block findInst $east] getBBox] xMin]]
}
set core [$block getCoreArea]
proc buffers_beside_ports {scan} {
  global block channels core
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$scan} {
      if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
    } else {
      set inside 0
      foreach channel $channels {
        lassign $channel low high
        if {$x > $low && $x < $high} {
          set inside 1
        }
      }
      if {!$inside} continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set y [expr {[$box yMin] > [$core yMax] ? [$core yMax] - [[$inst getMaster] getHeight] : [$core yMin]}]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  return $moved
}
puts "place: [buffers_beside_ports 0] port buffers moved into the channels beside their ports"
source flow/scripts/scan_stitch.tcl
puts "place: [buffers_beside_ports 1] scan port buffers moved beside their ports"
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_high /]] 0]

# The case on scan_en and scan_mode is lifted for electrical repair alone. Repair skips a net held by
# case analysis, which would leave scan_en driving the scan flops and clock gates unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints func

# Repair puts buffers along the outer lanes' nets, some of them over an inner lane, whose nearest
# legal site is in a channel or the spine, up to half a lane's width away. The legalizer may move a
# cell that far (x and y in um).
set max_displacement {100 60}

detailed_placement -max_displacement $max_displacement

# Buffers that the legalizer moved off an inner lane leave long wires behind them, so electrical
# repair runs once more on the legal placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints func
detailed_placement -max_displacement $max_displacement

# registers brought back by repair and legalization
set moved [registers_to_spine]
if {$moved} {
  puts "place: $moved registers moved from the channels again"
  detailed_placement -max_displacement $max_displacement
}

# setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# detailed placement
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# repair buffers join the supplies
global_connect
check_gates

# slack at the slow corner in each functional mode, the lanes by their slow view
set handle [open $out/reports/place_slack.txt w]
foreach mode {func bist} {
  read_constraints $mode
  set setup [sta::worst_slack -max -corner slow]
  set total [sta::total_negative_slack -max -corner slow]
  puts $handle [format "%-8s setup worst slack %.1f ps, total negative slack %.1f ps (slow corner)" \
    $mode $setup $total]
  puts $handle [format "%-8s slew, capacitance and fanout violations %d, %d, %d" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/reports/place_$mode.txt
}

# size, utilization and cells
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set used 0.0
set cell_area 0.0
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set used [expr {$used + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast_cells
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $handle [format "die %.3f x %.3f um, utilization %.2f%% (cells, taps and macros over the core)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {100.0 * $used / $core_area}]]
puts $handle [format "cells %d, cell area %.1f um2, SLVT %.1f%%" $cells $cell_area \
  [expr {100.0 * $fast_cells / $cells}]]
puts $handle "run time [expr {[clock seconds] - $start}] s"
close $handle
puts [exec cat $out/reports/place_slack.txt]

read_constraints func
write_db $out/3_place.odb
