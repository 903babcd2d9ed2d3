set pad_master [[ord::get_db] findMaster $macro_clock_buffer]
set pad_count 0

# Registers more than 30 ps before the register mean at SS get a delay buffer per clock net, round
# by round. They remain after the tap step where the tree builder hung them on an upper-level net
# (r16: stage_bist_rdata[535] and five more 115 ps early at SS, against 50 ps allowed for port
# registers) or where no tap in reach is late enough for their gate. Late registers are left to the
# tap step.
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  dict for {pin corners} $registers {
    set total [expr {$total + [dict get $corners slow] * 1e12}]
  }
  set target [expr {$total / [dict size $registers]}]
  set early [dict create]
  set worst 0.0
  dict for {pin corners} $registers {
    set offset [expr {$target - [dict get $corners slow] * 1e12}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > 30.0} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  puts [format "register pads %d: register mean %.1f ps, earliest register %.1f ps before it, %d nets to pad (slow corner)" \
    $round $target $worst [dict size $early]]
  if {![dict size $early]} break
  dict for {name iterms} $early {
    set old [[lindex $iterms 0] getNet]
    set label register_pad_buffer_$pad_count
    incr pad_count
    set buffer [odb::dbInst_create [ord::get_db_block] $pad_master $label]
    set net [odb::dbNet_create [ord::get_db_block] ${label}_net]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
