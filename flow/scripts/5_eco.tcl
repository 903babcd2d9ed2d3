source flow/scripts/load.tcl
read_physical
read_timing

# The ECO runs in two rounds (flow/top.mk). The full round takes the routed database through every
# repair below. The slew round takes the full round's database and extraction through the slew and
# load repair alone, since the full round's detailed router, repairing round its new wires, can give
# untouched nets longer detours (r26: four pins from 202 to 222 ps before the ECO came out at up to
# 344 ps); with no pin over its limit it leaves the database as it is.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "full"}]
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set eco_target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "5_eco"}]
if {$eco_round ni {full slew}} {
  error "eco: unknown round $eco_round"
}
read_db $out/$eco_source.odb
set_parasitics
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# the level's routing setup, for the global route that gives the changed nets their guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {![info exists global_route_args]} {
  set global_route_args {}
}
if {[info exists route_setup_script]} {
  source $route_setup_script
}

# Extracted parasitics for the untouched nets, placement estimates for changed ones. They are read
# before and after the constraints, because the port delays count from the mean clock arrival, and
# never again once repair begins, because a split net keeps its name and would get its old values.
proc annotate {} {
  global out eco_source
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$eco_source.spef
  }
}
annotate
read_constraints func
annotate
set handle [open $out/reports/eco_slack.txt [expr {$eco_round eq "full" ? "w" : "a"}]]
puts $handle "$eco_round round on $eco_source"
foreach corner {slow fast} {
  puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (routed, before)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $handle

# cells and nets as routed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
# a flavor swap keeps footprint and pins, so the flavor is left out of a cell's identity
proc cell_footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  lassign [$inst getLocation] x y
  return [list $name $x $y]
}
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  dict set before [$inst getName] [cell_footprint $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_before [$net getName] [net_pins $net]
}

proc cell_changed {inst} {
  global before
  set name [$inst getName]
  return [expr {![dict exists $before $name] || [dict get $before $name] ne [cell_footprint $inst]}]
}

if {$eco_round eq "full"} {
  # the level's clock edits on the extracted routes, ahead of the swaps
  if {[info exists eco_clock_script]} {
    source $eco_clock_script
  }

  # Setup is fixed by flavor swaps first, since they reroute nothing. Rerouting the resizer's 3,547
  # nets on r13 took as long as a full route (41,851 violations after the first iteration).
  source flow/scripts/eco_vt.tcl

  # The swaps leave the resizer's parasitics in a state that it refuses (EST-0104), so they are read
  # again. No net has changed yet, so every net gets its own extracted values back.
  annotate
  set handle [open $out/reports/eco_slack.txt a]
  foreach corner {slow fast} {
    puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (%d cells swapped to a faster flavor)" \
      $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] $eco_vt_swaps]
  }
  close $handle

  # What the swaps leave is repaired by sizing alone, which moves no net's pins to another cell: r24
  # kept -9.5 ps on the estimates after its swaps (a register behind a late clock leaf, and a lockup
  # latch driving three wire buffers into the next chain) and -1.2 ps on the extracted routes. A
  # resized cell's nets are rerouted like every other changed cell's.
  set eco_size_margin 5
  repair_timing -setup -setup_margin $eco_size_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
  set handle [open $out/reports/eco_slack.txt a]
  foreach corner {slow fast} {
    puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (setup repaired by sizing)" \
      $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  close $handle

  source flow/scripts/eco_vt_hold.tcl
  set handle [open $out/reports/eco_slack.txt a]
  foreach corner {slow fast} {
    puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (%d cells swapped to RVT for hold)" \
      $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] $eco_vt_hold_swaps]
  }
  puts $handle [format "hold worst slack %.1f ps at FF over %s" $eco_hold_after [join $eco_hold_modes /]]
  close $handle
}

# The slew round ends here when no pin is over its slew or load limit on the extracted routes.
if {$eco_round eq "slew" && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} {
  set handle [open $out/reports/eco_slack.txt a]
  puts $handle "no pin over its slew or load limit on the extracted routes, database unchanged"
  close $handle
  file copy -force $out/$eco_source.odb $out/$eco_target.odb
  file copy -force $out/$eco_source.spef $out/$eco_target.spef
  puts [exec cat $out/reports/eco_slack.txt]
  exit
}

# Slew and load on the extracted routes. The repair on the global routes keeps 20% in hand, but the
# hold buffers placed after it and the detailed routes take that back (r22: 109 pins over the 320 ps
# limit at SS on the extracted routes, after a repair that had left none on the global routes). The
# new buffers' nets have only placement estimates, so 10% is kept in hand here.
repair_design -slew_margin 10 -cap_margin 10
set handle [open $out/reports/eco_slack.txt a]
foreach corner {slow fast} {
  puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (slew and load repaired, %d pins over the slew limit)" \
    $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] [sta::max_slew_violation_count]]
}
close $handle
source flow/scripts/eco_slew.tcl
set handle [open $out/reports/eco_slack.txt a]
foreach corner {slow fast} {
  puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (%d buffers at the drivers of %d pins left over their slew or load limit)" \
    $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] $eco_slew_count [llength $eco_slew_before]]
}
close $handle

# After the flavor swaps and the slew repair only hold buffers are added, on the few endpoints left
# (r14: 9 over the hold modes at FF), because the resizer's setup changes need more detailed routing
# than a build allows (r14: 1,732 rerouted nets left 15,330 violations after the first iteration, in
# 21 min). Setting eco_resize to 1 also repairs setup by resizing. The hold buffers keep 10 ps in
# hand: flat timing read a lane output into the top 4.5 ps worse than the lane's timing view did
# (r22: -1.8 ps flat, +2.7 ps on the views, u_lane3/out_north[10] to u_nw_forward at FF).
set eco_hold_margin 10
set eco_resize 0
if {$eco_round ne "full"} {
  # the slew round adds no hold buffer
} elseif {!$eco_resize} {
  foreach mode $eco_hold_modes {
    read_constraints $mode
    foreach port [get_ports -quiet {rst_n cfg_rst_n}] {
      catch {unset_path_exceptions -hold -from $port}
    }
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  read_constraints func
  set handle [open $out/reports/eco_slack.txt a]
  foreach corner {slow fast} {
    puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (hold buffers, placement estimate for their nets)" \
      $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  close $handle
} else {
  # Setup is repaired last so that it sees the hold buffers, and without pin swaps, which change a
  # net's pins without moving a cell. The wires are already extracted, so slew and load are repaired
  # to the limits themselves.
  repair_design
  repair_timing -setup -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin
  if {[info exists hold_modes]} {
    foreach mode $hold_modes {
      read_constraints $mode
      foreach port [get_ports -quiet {rst_n cfg_rst_n}] {
        catch {unset_path_exceptions -hold -from $port}
      }
      repair_timing -hold -hold_margin $eco_hold_margin
    }
    read_constraints func
  }
  repair_timing -setup -repair_tns 100 -skip_pin_swap
  set handle [open $out/reports/eco_slack.txt a]
  foreach corner {slow fast} {
    puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (repaired, placement estimate for changed nets)" \
      $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  close $handle
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires off the changed cells' nets and the nets whose pins changed
set nets [dict create]
proc take_nets {inst} {
  global nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

proc strip_wires {} {
  global nets
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set changed 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![cell_changed $inst]} continue
  incr changed
  take_nets $inst
}
set repinned 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    if {![dict exists $nets $name]} {
      incr repinned
    }
    dict set nets $name $net
  }
}
strip_wires
set handle [open $out/reports/eco_slack.txt a]
puts $handle "cells changed $changed, nets rerouted [dict size $nets], $repinned of them only for a changed pin list"
close $handle

# With no net changed the routing stands as it was.
set violations -1
if {[dict size $nets]} {
  # Guides for the rerouted nets come from a full global route of the edited database without its
  # signal wires, in a session of its own (eco_guides.tcl). Routed with every other net's wires as
  # obstructions, the global router found the lanes' M6 bands full and ran new crossings straight
  # over the lanes (r24: 5,287 overflow markers, 399 violations left after 15 iterations). The other
  # nets keep their wires and the route stage's guides.
  write_db $out/5_eco_edit.odb
  set handle [open $out/5_eco_nets.txt w]
  puts $handle [join [dict keys $nets] \n]
  close $handle
  file delete $out/5_eco_guides.txt
  if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/eco_guides.tcl \
                -log $out/logs/${eco_target}_guides.log > /dev/null 2>@1} message]} {
    error "eco: the guide session failed (see $out/logs/${eco_target}_guides.log): $message"
  }
  set tech [ord::get_db_tech]
  set guided [dict create]
  set handle [open $out/5_eco_guides.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line name layer via_layer x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: guide for $name, which is not in the database"
    }
    if {![dict exists $guided $name]} {
      $net clearGuides
      dict set guided $name 1
    }
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
  }
  close $handle
  # a net routed within one gcell may have no guide; every other rerouted net must have one
  set unguided 0
  dict for {name net} $nets {
    if {![dict exists $guided $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "eco: no guide for $name"
      incr unguided
    }
  }
  set handle [open $out/reports/eco_slack.txt a]
  puts $handle "guides for [dict size $guided] of [dict size $nets] rerouted nets from the full global route, $unguided without"
  puts $handle [exec grep {^eco guides:} $out/logs/${eco_target}_guides.log]
  close $handle

  # The router can stop on a pin without an access point (DRT-1231), even on a cell that the ECO did
  # not touch (r11, r13, r14, r15). Only that pin's net is then stripped and routed again, at most four
  # times. Stripping all of the cell's nets, clock and scan enable included, left 715 violations after
  # the first iteration on r15. Cells are looked up by the escaped name that the database keeps.
  if {![info exists detailed_route_args]} {
    set detailed_route_args {}
  }
  if {[info exists eco_detailed_route_args]} {
    set detailed_route_args $eco_detailed_route_args
  }
  pin_access
  # The router's messages are teed into a string, since the caught error holds only the message's id.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1 {*}$detailed_route_args} message]
    set said [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $said]
    if {$attempt >= 4 || ![llength $pins]} {
      error "eco: detailed route stopped: $message"
    }
    set nets [dict create]
    foreach {-> inst_name pin_name} $pins {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: detailed route stopped on $inst_name, which is not in the database: $message"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: detailed route stopped on $inst_name/$pin_name, which has no net in the database: $message"
      }
      set net [$iterm getNet]
      puts "eco: $inst_name/$pin_name has no access point, its net [$net getName] ([llength [$net getITerms]] pins) is rerouted"
      dict set nets [$net getName] $net
    }
    strip_wires
  }
  set violations [drt::detailed_route_num_drvs]

  # Violations left after the router's iterations (r27: 1,467 after 15) are taken up again: the wires
  # of every net named in the router's report are stripped, and those nets routed once more along
  # their guides, at most twice.
  for {set pass 1} {$violations > 0 && $pass <= 2} {incr pass} {
    set nets [dict create]
    set handle [open $out/reports/eco_drc.rpt]
    foreach line [split [read $handle] \n] {
      if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^(\w+):(.*)$} $source -> kind name] && $kind ne "net"} continue
        regsub {^net:} $source {} name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    close $handle
    if {![dict size $nets]} {
      error "eco: $violations router violations, and no net named in $out/reports/eco_drc.rpt"
    }
    strip_wires
    file copy -force $out/reports/eco_drc.rpt $out/reports/eco_drc_$pass.rpt
    set handle [open $out/reports/eco_slack.txt a]
    puts $handle "detailed route left $violations violations: [dict size $nets] nets named in them are routed again (pass $pass)"
    close $handle
    detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1 {*}$detailed_route_args
    set violations [drt::detailed_route_num_drvs]
  }
}
global_connect
write_db $out/$eco_target.odb

# extraction, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$eco_target.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$eco_target.spef
}
set handle [open $out/reports/eco_slack.txt a]
foreach corner {slow fast} {
  puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (extracted, after)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts $handle [format "%d pins over their slew limit and %d over their load limit on the extracted routes" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {$violations >= 0} {
  puts $handle "detailed route violations $violations"
} else {
  puts $handle "detailed route not run, no net changed"
}
close $handle
puts [exec cat $out/reports/eco_slack.txt]
