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
# A cell is known by its master's name without the threshold flavor, since the flavors of a cell
# share its footprint and pins, so that a swap of flavor alone reroutes nothing.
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

# Setup first by threshold flavor, which needs no new routing. The rerouting that the resizer's
# changes need took the detailed router as long as the route stage itself: 1,800 changed cells and
# 3,547 nets began its first iteration with 41,851 violations in a trial on r13.
source flow/scripts/eco_vt.tcl
set handle [open $out/reports/eco_slack.txt a]
foreach corner {slow fast} {
  puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (%d cells swapped to a faster flavor)" \
    $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] $eco_vt_swaps]
}
close $handle

# The resizer then repairs what is left, setup last so that the hold buffers' delay is seen, and
# legalization follows with the unchanged cells locked, so that only new and resized cells move. Pin
# swaps are left out, since they change a net's pins without moving a cell.
if {![info exists route_repair_design_args]} {
  set route_repair_design_args {}
}
repair_design {*}$route_repair_design_args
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

# Wires come off the nets of new, resized and moved cells and the nets whose pins changed, and no
# others. Taking them also off every cell that abuts a changed one in its row rerouted 5,839 nets for
# 1,206 changed cells, and the detailed router's first pass then left 40,099 violations after 28
# minutes (r13). Only where a pin is left without an access point do its cell's other nets lose
# theirs too (below).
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

# A full global route gives the unrouted nets their guides, since with overflow left the incremental
# one did not end (r11). The detailed router then routes only the nets without wires.
global_route -congestion_report_file $out/reports/congestion_eco.rpt {*}$global_route_args

# Access points for every pin, stored in the database for the detailed router. Without them the
# router stopped in its third iteration on a scan input of a cell that the ECO had not touched
# (DRT-1231, stage_bist_rdata[444]_reg/SI), whose net it had ripped up (trial on r11); pin_access run
# alone on the same legalized database gave that pin an access point. Should a pin still be left
# without one (u_bist.g_stage[0].u_slice.mismatch_q[9]_reg/SE in a trial on r13), the nets of its
# cell lose their wires too, and routing starts again, at most four times. Taking the nets of the
# cells beside it as well doubled the first iteration's violations in that trial.
# The database keeps the backslashes of escaped names, so a cell is looked up by its name as given.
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
    puts "eco: $inst_name/$pin_name has no access point, its cell's nets are rerouted"
    take_nets $inst
  }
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
