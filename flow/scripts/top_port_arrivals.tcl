source flow/scripts/top_port_registers.tcl
set names [port_registers]
set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set lines {}
foreach corner {slow fast} {
  set total 0.0
  set times {}
  dict for {pin corners} $all {
    set arrival [expr {[dict get $corners $corner] * 1e12}]
    set total [expr {$total + $arrival}]
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend times [list $arrival [get_full_name $pin]]
    }
  }
  set mean [expr {$total / [dict size $all]}]
  set sorted [lsort -real -index 0 $times]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  lappend lines [format "%s corner: %d port registers from %.1f ps (%s) to %.1f ps (%s), register mean %.1f ps, worst offset %.1f ps" \
    $corner [llength $times] $low $low_pin $high $high_pin $mean [expr {max($high - $mean, $mean - $low)}]]
}
set handle [open $port_arrivals_report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
