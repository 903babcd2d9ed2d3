set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set output_master [$db findMaster BUFx2_ASAP7_75t_R]

set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]

# chain ports, the lower ones belong to the partitions at the top
set first_chain 0
if {[info exists scan_first_chain]} {
  set first_chain $scan_first_chain
}
set last_chain $first_chain
while {[$block findBTerm "scan_in\[$last_chain\]"] ne "NULL"} {
  incr last_chain
}
set chains [expr {$last_chain - $first_chain}]
if {$chains == 0 || [$block findBTerm "scan_out\[[expr {$last_chain - 1}]\]"] eq "NULL"} {
  error "scan_stitch: found $chains scan inputs from $first_chain without matching scan outputs"
}

# scan flops by clock net, which is one clock gate's output or the free clock before the tree
set branches [dict create]
set clock_nets [dict create]
set flops 0
set muxed [dict create]
foreach inst [$block getInsts] {
  set cell [lindex [split [[$inst getMaster] getName] _] 0]
  if {[info exists scan_excluded] && [$inst getName] in $scan_excluded} {
    continue
  }
  if {[info exists scan_exempt_cells] && $cell in $scan_exempt_cells} {
    dict set muxed [$inst getName] 1
  } elseif {![string match SDF* $cell]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  dict set clock_nets [$clock getName] $clock
  dict lappend branches [$clock getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr flops
}

proc serpentine {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set bands [expr {max(1, round(sqrt([llength $points] * $height / (2.0 * $width))))}]
  set keyed {}
  foreach point $points {
    lassign $point -> x y
    set band [expr {min($bands - 1, int(double($y - $bottom) * $bands / $height))}]
    set along [expr {double($x - $left) / $width}]
    if {$band % 2} {
      set along [expr {1.0 - $along}]
    }
    lappend keyed [list [expr {$band + $along}] $point]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# the clock port at the root of a clock net, through clock gates and clock buffers
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root ""
  set visited 0
  while {$root eq "" && $visited < 16} {
    incr visited
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} break
    set net $next
  }
  if {$root eq ""} {
    error "scan_stitch: clock net $name reaches no clock port"
  }
  dict set clock_roots $name $root
  return $root
}

proc end_in_clock {members port_clock port_index} {
  global clock_nets
  set roots [lmap member $members {clock_root [dict get $clock_nets [lindex $member 1]]}]
  if {[lindex $roots 0] eq $port_clock && [lindex $roots end] eq $port_clock} {
    return $members
  }

  # taken as a ring, the chain is cut between two neighbours of the port clock, the last such
  # place first, so that the chain starts and ends in that clock
  set count [llength $members]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set next [expr {($index + 1) % $count}]
    if {[lindex $roots $index] eq $port_clock && [lindex $roots $next] eq $port_clock} {
      return [concat [lrange $members $next end] [lrange $members 0 [expr {$next - 1}]]]
    }
  }
  error "scan_stitch: chain $port_index has no two neighbouring flops clocked from $port_clock to start and end on"
}

proc first_stage {inst} {
  global scan_not_last
  foreach pattern $scan_not_last {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc good_follower {members index clock} {
  global muxed
  if {$index >= [llength $members]} {
    return 0
  }
  lassign [lindex $members $index] inst inst_clock
  return [expr {$inst_clock eq $clock && ![dict exists $muxed [$inst getName]]}]
}

# Each first stage without a scan flop of its own branch after it gets the nearest such flop of
# its branch moved in behind it, one that no other first stage needs.
proc settle_first_stages {members port_index} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    set count [llength $members]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $members $index] inst clock
      if {![first_stage $inst] || [good_follower $members [expr {$index + 1}] $clock]} continue
      set best -1
      for {set distance 2} {$distance < $count && $best < 0} {incr distance} {
        foreach candidate [list [expr {$index + $distance}] [expr {$index - $distance + 1}]] {
          if {$candidate < 0 || $candidate >= $count || $candidate == $index} continue
          if {![good_follower $members $candidate $clock] || [first_stage [lindex $members $candidate 0]]} continue
          if {$candidate > 0 && [first_stage [lindex $members [expr {$candidate - 1}] 0]]} continue
          set best $candidate
          break
        }
      }
      if {$best < 0} {
        error "scan_stitch: [$inst getName] in chain $port_index has no scan flop of its clock branch to follow it"
      }
      set follower [lindex $members $best]
      set members [lreplace $members $best $best]
      if {$best < $index} {
        incr index -1
      }
      set members [linsert $members [expr {$index + 1}] $follower]
      incr moved
    }
    if {!$moved} {
      return $members
    }
  }
  error "scan_stitch: the first stages in chain $port_index did not settle"
}

# branches in serpentine order of their centres, each walked from the end nearer the last one
set centres {}
dict for {clock points} $branches {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
  lappend centres [list $clock $x $y]
}
set order {}
set last_x 0
set last_y 0
foreach centre [serpentine $centres] {
  set clock [lindex $centre 0]
  set walk [serpentine [dict get $branches $clock]]
  lassign [lindex $walk 0] -> first_x first_y
  lassign [lindex $walk end] -> end_x end_y
  if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
    set walk [lreverse $walk]
  }
  # a synchronizer's first stage keeps a flop of its own branch on either side, so that a chain
  # boundary or a change of branch next to it leaves it a follower of its own clock
  if {[info exists scan_not_last] && [llength $walk] >= 3} {
    foreach {outer inner} {0 1 end end-1} {
      if {[first_stage [lindex $walk $outer 0]] && ![first_stage [lindex $walk $inner 0]]} {
        set swapped [lindex $walk $outer]
        lset walk $outer [lindex $walk $inner]
        lset walk $inner $swapped
      }
    }
  }
  foreach point $walk {
    lappend order [list [lindex $point 0] $clock]
  }
  lassign [lindex $walk end] -> last_x last_y
}

# Flops without a scan twin (asynchronous set and reset) get a multiplexer on D, whose select
# shares one inverted scan enable. The returned net is the flop's output for the next link.
set scan_enable_low ""
proc scan_mux {inst scan_input} {
  global block mux_master inverter_master scan_enable_low
  if {$scan_enable_low eq ""} {
    set inverter [odb::dbInst_create $block $inverter_master scan_enable_inverter]
    $inverter setLocation {*}[$inst getLocation]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect [$block findNet scan_en]
    set scan_enable_low [odb::dbNet_create $block scan_en_low]
    [$inverter findITerm Y] connect $scan_enable_low
  }
  set name [$inst getName]
  set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
  $mux setLocation {*}[$inst getLocation]
  $mux setPlacementStatus PLACED
  set data [$inst findITerm D]
  [$mux findITerm A1] connect [$block findNet scan_en]
  [$mux findITerm A2] connect $scan_input
  [$mux findITerm B1] connect $scan_enable_low
  [$mux findITerm B2] connect [$data getNet]
  $data disconnect
  set selected [odb::dbNet_create $block "${name}_scan_d"]
  [$mux findITerm Y] connect $selected
  $data connect $selected
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $output
  }
  return $output
}

# scan outputs leave their tie cells
set old_nets {}
for {set chain $first_chain} {$chain < $last_chain} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    lappend old_nets $net
  }
}
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# stitch and write the chain definitions
set file [open $out/scan_chains.txt w]
set first 0
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$flops / $chains + ($chain < $flops % $chains ? 1 : 0)}]
  set members [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length
  set port_index [expr {$first_chain + $chain}]

  # The scan ports are timed in one clock, so each chain is rotated to start and end in that clock.
  # A chain that ended in a cfg_clk register (r11) made an undeclared crossing to its scan output, and
  # the false paths between the clocks cut the hold checks of the ports at such ends.
  if {[info exists scan_out_clock]} {
    set members [end_in_clock $members $scan_out_clock $port_index]
  }

  # A synchronizer's first stage may feed only the next flop of its own clock branch, because a lockup
  # latch, scan multiplexer or scan output buffer after it would be a second fanout to the crossing
  # check. Such a flop trades places with its predecessor.
  if {[info exists scan_not_last]} {
    set members [settle_first_stages $members $port_index]
  }

  # the port gets its own buffer too, as every port must
  set port_net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$port_index"]
    [$block findBTerm "scan_in\[$port_index\]"] connect $port_net
  }
  set buffer [odb::dbInst_create $block $output_master "scan_in_buffer_$port_index"]
  $buffer setLocation {*}[[lindex $members 0 0] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_${port_index}_buffered"]
  [$buffer findITerm Y] connect $previous
  set previous_clock ""
  set inverted 0
  set position 0
  set chain_lockups 0
  set records {}
  foreach member $members {
    lassign $member inst clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [dict get $clock_nets $previous_clock]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      incr position
      incr chain_lockups
      lappend records [format "  %d lockup %s clock %s inverted %d" $position $name $previous_clock $inverted]
    }
    if {[dict exists $muxed [$inst getName]]} {
      set previous [scan_mux $inst $previous]
    } else {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
    }
    if {![dict exists $muxed [$inst getName]]} {
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set inverted [expr {1 - $inverted}]
    incr position
    lappend records [format "  %d flop %s inverted %d" $position [$inst getName] $inverted]
    set previous_inst $inst
    set previous_clock $clock
  }

  # the port gets its own buffer so the functional net keeps its load
  set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$port_index"]
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block "scan_out_$port_index"]
  [$buffer findITerm Y] connect $output
  [$block findBTerm "scan_out\[$port_index\]"] connect $output

  puts $file "chain $port_index scan_in\[$port_index\] scan_out\[$port_index\] flops $length lockups $chain_lockups inverted $inverted"
  puts $file [join $records \n]
  puts $file end
  incr lockups $chain_lockups
}
close $file

puts "scan_stitch: $flops flops in $chains chains of [expr {$flops / $chains}] to [expr {($flops + $chains - 1) / $chains}], $lockups lockup latches"
