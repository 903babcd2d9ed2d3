source $::env(FLOW_CONFIG)
source flow/scripts/kit.tcl
source flow/scripts/handoff_corner.tcl
set mode $::env(HANDOFF_MODE)

# the flow's constraints on its database in openroad, or a hand-off file on the netlist in any tool
if {[info exists ::env(HANDOFF_SDC)]} {
  set label handoff
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $design
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
} else {
  set label flow
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file
}

proc worst {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

set numbers {}
foreach {name filter} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
  foreach side {max min} {
    lappend numbers [format "%s %s %s" $name [dict get {max setup min hold} $side] [worst $side {*}$filter]]
  }
}
set handle [open $::env(HANDOFF_REPORT) w]
puts $handle "$label $design $mode $corner [join $numbers {, }]"
close $handle
