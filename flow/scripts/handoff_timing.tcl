source flow/scripts/load.tcl
source flow/scripts/handoff_corner.tcl
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# Constraints without the port driving cell, which write_timing_model would add to every arc and
# which the design around the block replaces with its own drivers.
set handle [open $sdc_file]
set lines {}
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend lines $line
  }
}
close $handle
set sdc_file $::env(HANDOFF_WORK)/${design}_${corner}_views.sdc
set handle [open $sdc_file w]
puts $handle [join $lines \n]
close $handle
read_constraints func
read_spef $::env(HANDOFF_SPEF)

set view $::env(HANDOFF_OUT)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view
puts "handoff timing view: $view"
