source flow/scripts/load.tcl
read_physical
read_timing
read_db $out/2_floorplan.odb
read_constraints func
set_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# global placement
global_placement -density $place_density -timing_driven -routability_driven
source flow/scripts/scan_stitch.tcl
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_high /]] 0]

# electrical repair, then setup repair on the legal placement
estimate_parasitics -placement

# The case on scan_en is lifted for electrical repair alone. Repair skips a net held by case
# analysis, which would leave scan_en driving the scan flops and clock gates unbuffered.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints func
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# repair buffers join the supplies
global_connect
check_gates

# slack at the slow corner in each functional mode
set handle [open $out/reports/place_slack.txt w]
foreach mode $slack_modes {
  read_constraints $mode
  set setup [sta::worst_slack -max -corner slow]
  set total [sta::total_negative_slack -max -corner slow]
  puts $handle [format "%-8s setup worst slack %.1f ps, total negative slack %.1f ps (slow corner)" $mode $setup $total]
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/reports/place_$mode.txt
}

# cells and threshold voltage mix
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr fast_cells
  }
}
puts $handle [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $fast_cells / $cells}]]
close $handle
puts [exec cat $out/reports/place_slack.txt]

read_constraints func
write_db $out/3_place.odb
