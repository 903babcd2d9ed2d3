set leaf_reach_um 50.0
set leaf_dbu [$block getDbUnitsPerMicron]

proc leaf_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# The tree builder can leave a small gated tree's buffer at its branch point, far from its registers
# (r13: 163 um and 218.7 ps of clock slew at TT). Such a buffer moves to its registers' median, which
# trades leaf wire for input wire and keeps the arrival close.
set leaf_moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_net_driver $net]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]} continue

  # only a net whose loads are registers and the tree's dummy loads
  set xs {}
  set ys {}
  set dummies {}
  set other 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    } else {
      incr other
    }
  }
  if {$other || ![llength $xs]} continue
  lassign [$buffer getLocation] buffer_x buffer_y
  set reach 0.0
  foreach x $xs y $ys {
    set reach [expr {max($reach, (abs($x - $buffer_x) + abs($y - $buffer_y)) / double($leaf_dbu))}]
  }
  if {$reach <= $leaf_reach_um} continue
  set x [leaf_median $xs]
  set y [leaf_median $ys]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach dummy $dummies {
    $dummy setLocation $x $y
    $dummy setPlacementStatus PLACED
  }
  lappend leaf_moved [format "%s: %d registers, farthest %.0f um before" [$buffer getName] [llength $xs] $reach]
}
puts "clock leaves: [llength $leaf_moved] buffers moved to their registers' median"
if {[llength $leaf_moved]} {
  puts [join $leaf_moved \n]
}

# A leaf whose registers lie in two groups far apart keeps its buffer with the larger group, and the
# registers and lockup latches beyond reach get a copy of the buffer beside them, on the same input
# net (r22: u_out_slice.skid_q[512] and its lockup latch stood 148 um from the five other registers
# of their gated leaf, 108.7 ps of clock slew at TT).
set leaf_split {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_net_driver $net]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]} continue
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL"} continue
  lassign [$buffer getLocation] buffer_x buffer_y
  set far {}
  set other 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {[$master isBlock] || !([$master isSequential] || [string match DLL* [$master getName]])} {
      incr other
      continue
    }
    lassign [$inst getLocation] x y
    if {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($leaf_dbu) > $leaf_reach_um} {
      lappend far $iterm
    }
  }
  if {$other || ![llength $far]} continue
  set xs {}
  set ys {}
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_far"]
  set copy_net [odb::dbNet_create $block "[$net getName]_far"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [leaf_median $xs] [leaf_median $ys]
  $copy setPlacementStatus PLACED
  lappend leaf_split [format "%s: %d sinks beyond %.0f um moved to %s" [$buffer getName] [llength $far] \
    $leaf_reach_um [$copy getName]]
}
puts "clock leaves: [llength $leaf_split] buffers copied beside their far sinks"
if {[llength $leaf_split]} {
  puts [join $leaf_split \n]
}
estimate_parasitics -placement
