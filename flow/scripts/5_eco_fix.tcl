# The ECO's fix round (flow/top.mk), on the slew round's database and extraction, where every net has
# its extracted values. Two misses outlive the first two rounds (r32):
# - A scan enable net of 49 loads, which eco_slew.tcl had given a BUFx4f at its driver in each round,
#   left 33 pins at up to 453 ps against the 320 ps slew limit at SS: the buffer was weaker than the
#   net. Here every buffer that drives a net with a pin over its slew or load limit at SS is sized up
#   to the strongest buffer, in place.
# - Hold buffers placed on estimates missed by 10.7 ps once routed: the full round read +10.0 ps of
#   hold at SS, and its extraction -0.7 ps on seven staging SRAM outputs. Here hold is repaired again,
#   in every hold mode, with the extracted values.
# - The tree builder clones a clock gate whose sinks lie a long wire apart and hangs the far ones on
#   the clone (r32: u_out_slice.g_word[0].u_skid_gate, two sinks on the clone). The chains were
#   stitched by clock net before the tree was built, so a chain that passes from the gate's flops to
#   the clone's crosses clock branches without a lockup latch. Here each clone is replaced by a clock
#   buffer beside its gate, which drives the clone's tree, so every gate drives all the flops that it
#   was stitched with. Holding the gates fixed through the tree builder, which then clones none, made
#   the tree 213 ps deeper at SS on the same placement. Hanging the clone's tree on the gate's output
#   without a buffer loaded the gate with the wire to it (33 fF, 530 ps of slew at SS in r33).
# The round runs in two parts (flow/top.mk), each one session of this script with its own steps: the
# gates first, then sizing and hold on the first part's extraction, since the new clock wire's
# placement estimate was far below its extracted value. What changes is legalized and rerouted as in
# 5_eco.tcl. With nothing to change the database passes on as it is.
source flow/scripts/load.tcl
read_physical
read_timing
set eco_source [expr {[info exists ::env(ECO_FIX_SOURCE)] ? $::env(ECO_FIX_SOURCE) : "5_eco"}]
set eco_target [expr {[info exists ::env(ECO_FIX_TARGET)] ? $::env(ECO_FIX_TARGET) : "5_eco_fix"}]
set eco_steps [expr {[info exists ::env(ECO_FIX_STEPS)] ? $::env(ECO_FIX_STEPS) : "gates sizing hold"}]
foreach step $eco_steps {
  if {$step ni {gates sizing hold}} {
    error "eco fix: unknown step $step"
  }
}
read_db $out/$eco_source.odb
set_parasitics
apply_dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1
set eco_fix_buffer BUFx16f_ASAP7_75t_L
set eco_fix_hold_margin 10
set eco_gate_buffer BUFx12_ASAP7_75t_L

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {![info exists global_route_args]} {
  set global_route_args {}
}
if {[info exists route_setup_script]} {
  source $route_setup_script
}

proc annotate {} {
  global out eco_source
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$eco_source.spef
  }
}
proc report_line {what} {
  global out
  set handle [open $out/reports/eco_slack.txt a]
  foreach corner {slow fast} {
    puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (%s)" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] $what]
  }
  close $handle
}
annotate
read_constraints func
annotate
set handle [open $out/reports/eco_slack.txt a]
puts $handle "fix round on $eco_source: $eco_steps"
close $handle
report_line "routed, before"

# cells and nets as routed; a flavor swap keeps footprint and pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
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

# clock gates cloned by the tree builder: a clock buffer beside the gate drives the clone's loads; the
# gate's net and the buffer's take new names, which the extraction does not hold, so that their wires
# are estimated until they are routed
set merged 0
foreach clone [expr {"gates" in $eco_steps ? [$block getInsts] : {}}] {
  if {![regexp {^clone_[0-9]+_(.+)$} [$clone getName] -> name]
      || ![string match ICG* [[$clone getMaster] getName]]} continue
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "eco fix: clock gate clone [$clone getName] without its gate $name"
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set clone_net [[$clone findITerm GCLK] getNet]
  set gate_loads {}
  foreach iterm [$gate_net getITerms] {
    lappend gate_loads $iterm
  }
  set clone_loads {}
  foreach iterm [$clone_net getITerms] {
    if {[$iterm getInst] ne $clone} {
      lappend clone_loads $iterm
    }
  }
  set whole [odb::dbNet_create $block "[$gate_net getName]_whole"]
  set far [odb::dbNet_create $block "[$gate_net getName]_far"]
  foreach net [list $whole $far] {
    $net setSigType CLOCK
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_gate_buffer] \
    "[$gate getName]_far_buffer"]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $gate_loads {
    $iterm disconnect
    $iterm connect $whole
  }
  [$buffer findITerm A] connect $whole
  [$buffer findITerm Y] connect $far
  foreach iterm $clone_loads {
    $iterm disconnect
    $iterm connect $far
  }
  puts "eco fix: clock gate clone [$clone getName] removed; [$buffer getName] beside the gate\
    drives its [llength $clone_loads] loads on [$far getName]"
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $gate_net
  odb::dbNet_destroy $clone_net
  incr merged
}
if {$merged} {
  annotate
}
if {"gates" in $eco_steps} {
  report_line "$merged clock gate clones merged into their gates"
}

if {"sizing" in $eco_steps} {
  # slew and load: the buffers that drive a pin over its limit at SS, sized up in place
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [sta::redirect_string_end]
  set slew_pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend slew_pins $name
    }
  }
  set slew_pins [lsort -unique $slew_pins]
  set sized [dict create]
  set left 0
  foreach name $slew_pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set driver ""
    if {$net ne ""} {
      foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} {
          set driver $candidate
        }
      }
    }
    if {$driver eq ""} {
      puts "eco fix: slew at $name, no driving cell found, left"
      incr left
      continue
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $sized $cell_name]} continue
    if {![regexp {^BUFx} $master] || $master eq $eco_fix_buffer} {
      puts "eco fix: slew at $name, driven by $cell_name ($master), left"
      incr left
      continue
    }
    replace_cell $cell $eco_fix_buffer
    dict set sized $cell_name $master
    puts "eco fix: slew at $name, driver $cell_name from $master to $eco_fix_buffer"
  }
  # The sizing leaves the resizer's parasitics in a state that it refuses (EST-0104), so they are read
  # again; the sized cells' nets keep their names and pins, and so their extracted values.
  annotate
  report_line "[dict size $sized] buffers sized up for [llength $slew_pins] pins over their slew or load limit, $left left"
}

if {"hold" in $eco_steps} {
  # hold, in every hold mode, on the extracted values
  set eco_hold_modes [lsort -unique [concat func [expr {[info exists hold_modes] ? $hold_modes : {}}]]]
  foreach mode $eco_hold_modes {
    read_constraints $mode
    foreach port [get_ports -quiet {rst_n cfg_rst_n}] {
      catch {unset_path_exceptions -hold -from $port}
    }
    repair_timing -hold -hold_margin $eco_fix_hold_margin
  }
  read_constraints func
  report_line "hold repaired over [join $eco_hold_modes /], placement estimate for new nets"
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
set changed 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![cell_changed $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set nets $name $net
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
strip_wires
set handle [open $out/reports/eco_slack.txt a]
puts $handle "cells changed $changed, nets rerouted [dict size $nets]"
close $handle

set violations -1
if {[dict size $nets]} {
  # guides from a full global route of the edited database without its signal wires (eco_guides.tcl)
  write_db $out/5_eco_edit.odb
  set handle [open $out/5_eco_nets.txt w]
  puts $handle [join [dict keys $nets] \n]
  close $handle
  file delete $out/5_eco_guides.txt
  if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/eco_guides.tcl \
                -log $out/logs/${eco_target}_guides.log > /dev/null 2>@1} message]} {
    error "eco fix: the guide session failed (see $out/logs/${eco_target}_guides.log): $message"
  }
  set tech [ord::get_db_tech]
  set guided [dict create]
  set handle [open $out/5_eco_guides.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line name layer via_layer x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco fix: guide for $name, which is not in the database"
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
  set handle [open $out/reports/eco_slack.txt a]
  puts $handle "guides for [dict size $guided] of [dict size $nets] rerouted nets from the full global route"
  puts $handle [exec grep {^eco guides:} $out/logs/${eco_target}_guides.log]
  close $handle

  set route_args [expr {[info exists eco_detailed_route_args] ? $eco_detailed_route_args : {}}]
  pin_access
  detailed_route -output_drc $out/reports/${eco_target}_drc.rpt -verbose 1 {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    error "eco fix: $violations router violations left, see $out/reports/${eco_target}_drc.rpt"
  }
}
global_connect
write_db $out/$eco_target.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$eco_target.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$eco_target.spef
}
report_line "extracted, after"
set handle [open $out/reports/eco_slack.txt a]
puts $handle [format "%d pins over their slew limit and %d over their load limit on the extracted routes" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $handle [expr {$violations >= 0 ? "detailed route violations $violations" : "detailed route not run, no net changed"}]
close $handle
puts [exec cat $out/reports/eco_slack.txt]
