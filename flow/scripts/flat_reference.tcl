# Flat timing counts the port budgets from the mean clock arrival of the top's own registers, as
# sign-off does on the top, where the lanes and the SRAMs are blocks that the SDC helper leaves out.
# In the flat netlist the lanes' registers are leaf cells, and their mean arrival is earlier than the
# top's (r22 at SS: 481 against 548 ps), which made every input's hold budget look 67 ps short. This
# file is sourced right after the helper; the helper itself is not changed.
rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
proc ::clock_arrival::latencies {{skip {}}} {
  global macro_masters
  set found [::clock_arrival::latencies_flat $skip]
  dict for {clock pins} $found {
    dict for {pin corners} $pins {
      set inst [$pin instance]
      if {[regexp {^u_lane\d/} [sta::get_full_name $inst]] || [[$inst cell] name] in $macro_masters} {
        dict unset found $clock $pin
      }
    }
  }
  return $found
}
