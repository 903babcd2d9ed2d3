source flow/scripts/load.tcl
source flow/scripts/handoff_corner.tcl
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# Clocks as the tester applies them in capture. With scan_en held high, as in shift, the timer
# disables the kit clock gate's unconditional arc, which leaves the gated flops without a rising edge.
read_constraints capture
sta::worst_slack -max
set block [ord::get_db_block]
set handle [open $::env(HANDOFF_CLOCKS) w]

# the edge at a register's clock pin that captures in a flop or opens a latch
proc active_edge {vertex} {
  set kinds {"Reg Clk to Q" flop "Latch En to Q" latch}
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[dict exists $kinds [$edge role]]} {
      set found [list [dict get $kinds [$edge role]] [[lindex [$edge timing_arcs] 0] from_edge_name]]
    }
  }
  $edges finish
  return $found
}

# every register with the clock ports and their edges that make its active edge
set registers 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set active [active_edge $vertex]
  if {![llength $active]} continue
  lassign $active kind pin_edge
  set sources {}
  set paths [$vertex path_iterator $pin_edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
      lappend sources "$clock:[dict get {^ rise v fall} $mark]"
    }
  }
  $paths finish
  set sources [lsort -unique $sources]
  if {![llength $sources]} {
    set sources -
  }
  set instance [$pin instance]
  puts $handle [join [list register [sta::get_full_name $instance] [[$instance cell] name] $kind [join $sources ,]] \t]
  incr registers
}

# A scan port of the top that serves a partition reaches the partition's pin through buffers, or
# inverters, which are counted.
proc follow {net direction polarity} {
  for {set step 0} {$step < 16} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set output [$iterm isOutputSignal]
      if {($direction eq "in" && $output) || ($direction eq "out" && !$output)} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return [list [$master getName] [$inst getName] [[$iterm getMTerm] getName] $polarity]
      }
      set pins {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] || [$other isOutputSignal]} {
          lappend pins $other
        }
      }
      if {[llength $pins] != 2 || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        return {}
      }
      if {[string match INV* [$master getName]]} {
        set polarity [expr {1 - $polarity}]
      }
      foreach other $pins {
        if {$other ne $iterm} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

set partitions 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[} $name -> direction] || [$bterm getNet] eq "NULL"} continue
  set reached [follow [$bterm getNet] $direction 0]
  if {[llength $reached]} {
    puts $handle [join [list partition $name {*}$reached] \t]
    incr partitions
  }
}
close $handle
puts "handoff clocks: $registers registers, $partitions scan ports of partitions"
