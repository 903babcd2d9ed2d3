proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# leaf buffers, then port register gates, then delay buffers for early port registers
source flow/scripts/top_clock_leaves.tcl
source flow/scripts/top_port_gates.tcl
source flow/scripts/top_port_pad.tcl
