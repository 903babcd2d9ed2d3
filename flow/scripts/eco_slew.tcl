# Slew and load misses that repair_design leaves on the extracted routes, sourced by 5_eco.tcl after it.
# The resizer buffers a net along its Steiner tree from placement, so a net whose route detours far
# from that tree keeps its miss: r25 kept 10 pins over the 320 ps slew limit at SS and one driver over
# its load limit, on nets whose pins lie 32 to 66 um apart but whose wires came out of extraction at 25
# to 38 fF (stage_data[474] from an AOI21x1 already at its largest size, net7692 from a BUFx2), and a
# lane's scan output into an output buffer of 14 fF. Each such net gets one strong buffer at its
# driver, which then drives only that buffer, while the buffer drives the routed length.
if {![info exists eco_slew_buffer]} {
  set eco_slew_buffer BUFx4f_ASAP7_75t_L
}

# the pins over their slew or load limit at SS, as the timer reports them
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

set eco_slew_lines {}
set eco_slew_nets [dict create]
set eco_slew_count 0
set eco_slew_before [eco_slew_violators]
foreach name $eco_slew_before {
  # A flattened register's name matches with its brackets escaped, a bus pin of a block as printed.
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    lappend eco_slew_lines "eco: slew at $name, no pin of that name found, left"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set net_name [get_full_name $net]
  if {[dict exists $eco_slew_nets $net_name]} continue
  dict set eco_slew_nets $net_name 1
  set driver ""
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      set driver $candidate
    }
  }
  if {$driver eq "" || [catch {sta::sta_to_db_pin $driver} db_driver] || $db_driver eq "NULL"} {
    lappend eco_slew_lines "eco: slew on $net_name, driven by a port, left"
    continue
  }
  lassign [$db_driver getAvgXY] found x y
  set label [format "eco_slew_%d" $eco_slew_count]
  insert_buffer -buffer_cell $eco_slew_buffer -net $net -buffer_name $label -net_name ${label}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr eco_slew_count
  lappend eco_slew_lines [format "eco: slew on %s (driver %s, %d loads), %s %s at the driver" $net_name \
    [get_full_name $driver] [expr {[llength [get_pins -of_objects $net]] - 1}] $eco_slew_buffer $label]
}
foreach line $eco_slew_lines {
  puts $line
}
puts [format "eco: %d pins over their slew or load limit at SS after repair_design, %d buffers at drivers" \
  [llength $eco_slew_before] $eco_slew_count]
