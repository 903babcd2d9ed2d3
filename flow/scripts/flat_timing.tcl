source flow/config/urtica_fac.tcl
source flow/scripts/kit.tcl
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lane build/fac_lane
set top build/urtica_fac

# one corner a session, as sign-off times them
define_corners $corner
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [kit_libs $vt_flavors $kit_corner] {
  read_liberty -corner $corner $lib
}
foreach macro $macro_masters {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# both netlists, each lane with its own copy of the lane's parasitics
read_verilog $lane/6_final.v
read_verilog $top/6_final.v
link_design urtica_fac
read_spef $top/6_final.spef
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $lane/6_final.spef
}

set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
# The constraints as given, with the register mean of the port budgets taken over the top's own
# registers (flat_reference.tcl).
set handle [open $::env(FLAT_SDC)]
set text [read $handle]
close $handle
set helper "source /opt/signoff/sdc.tcl"
if {[string first $helper $text] < 0} {
  error "flat timing: $::env(FLAT_SDC) does not source the SDC helper"
}
set handle [open $::env(FLAT_REPORT).sdc w]
puts $handle [string map [list $helper "$helper\nsource flow/scripts/flat_reference.tcl"] $text]
close $handle
read_sdc $::env(FLAT_REPORT).sdc

# drivers without parasitics, less the clock tree's dummy loads, which drive nothing
set unannotated 0
foreach line [split [report_parasitic_annotation -report_unannotated] \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match clkload* $pin]} {
    incr unannotated
  }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set handle [open $::env(FLAT_REPORT) w]
puts $handle [format "%-8s %-4s setup worst slack %7.1f ps, hold worst slack %7.1f ps, %d drivers unannotated" \
  $mode $corner $setup $hold $unannotated]
close $handle
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 3 > $::env(FLAT_REPORT).setup
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3 > $::env(FLAT_REPORT).hold
