source flow/scripts/load.tcl
read_physical
read_timing
read_db $out/5_route.odb
set_parasitics
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# Timing ECO on the routed database: repair against the extracted parasitics, legalization of the
# new and resized cells only, and routing of the nets whose wires that disturbs.

# the level's routing setup, for the global route that gives the changed nets their guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {![info exists global_route_args]} {
  set global_route_args {}
}
if {[info exists route_setup_script]} {
  source $route_setup_script
}

# The extracted parasitics stand for every net that the repair leaves. The resizer estimates the
# nets that it changes from placement, since with the global routes as its source it would reroute
# each change at once. Parasitics come before the constraints and again after them, since the port
# delays count from the registers' mean clock arrival. Once the repair has begun they are not read
# again, since a net that a buffer has split keeps its name and would get its old parasitics back.
proc annotate {} {
  global out
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/5_route.spef
  }
}
annotate
read_constraints func
annotate
set handle [open $out/reports/eco_slack.txt w]
foreach corner {slow fast} {
  puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (routed, before)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $handle

# cells and nets as routed, so that only the nets of new, resized or moved cells and the nets whose
# pins changed lose their wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_before [$net getName] [net_pins $net]
}

# repair, setup last so that the hold buffers' delay is seen, then legalization with the unchanged
# cells locked, so that only new and resized cells move. Pin swaps are left out, since they change a
# net's pins without moving a cell.
proc cell_changed {inst} {
  global before
  lassign [$inst getLocation] x y
  set name [$inst getName]
  return [expr {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] $x $y]}]
}
repair_design
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_modes]} {
  foreach mode $hold_modes {
    read_constraints $mode
    foreach port [get_ports -quiet {rst_n cfg_rst_n}] {
      catch {unset_path_exceptions -hold -from $port}
    }
    repair_timing -hold -hold_margin $hold_margin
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

# Wires come off every net of a changed cell, every net whose pins changed, every net of a cell that
# abuts a changed one in its row (whose pin access the new neighbour can take), and every net that the
# routed database left with a violation.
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
set rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(0.3 * $dbu)}]

# the nets of a cell and of the cells beside it in its row
proc take_neighbourhood {inst} {
  global rows reach
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry left right neighbour
    if {$right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach} {
      take_nets $neighbour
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
  take_neighbourhood $inst
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
set violated 0
if {[file exists $out/reports/route_drc.rpt]} {
  set handle [open $out/reports/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ {}} $name]
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets $name]} {
        dict set nets $name $net
        incr violated
      }
    }
  }
  close $handle
}
strip_wires
set handle [open $out/reports/eco_slack.txt a]
puts $handle "cells changed $changed, nets rerouted [dict size $nets], $violated of them for a violation left by routing"
close $handle

# A full global route gives the unrouted nets their guides, since with overflow left the incremental
# one did not end (r11). The detailed router then routes only the nets without wires.
global_route -congestion_report_file $out/reports/congestion_eco.rpt {*}$global_route_args

# Access points for every pin, stored in the database for the detailed router. Without them the
# router stopped in its third iteration on a scan input of a cell that the ECO had not touched
# (DRT-1231, stage_bist_rdata[444]_reg/SI), whose net it had ripped up (trial on r11); pin_access run
# alone on the same legalized database gave that pin an access point. Should a pin still be left
# without one, its cell's nets and its neighbours' lose their wires too, and routing starts again, at
# most three times.
if {![info exists detailed_route_args]} {
  set detailed_route_args {}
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
  if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $said -> inst_name pin_name]} {
    error "eco: detailed route stopped: $message"
  }
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: detailed route stopped on $inst_name, which is not in the database: $message"
  }
  puts "eco: $inst_name/$pin_name has no access point, its cell's nets and its neighbours' are rerouted"
  set nets [dict create]
  take_neighbourhood $inst
  strip_wires
}
set violations [drt::detailed_route_num_drvs]
global_connect
write_db $out/5_eco.odb

# extraction, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_eco.spef
}
set handle [open $out/reports/eco_slack.txt a]
foreach corner {slow fast} {
  puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (extracted, after)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts $handle "detailed route violations $violations"
close $handle
puts [exec cat $out/reports/eco_slack.txt]
