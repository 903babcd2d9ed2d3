proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# leaf buffers, then the taps of the gates and leaves, then delay buffers for early registers
source flow/scripts/top_clock_leaves.tcl
source flow/scripts/top_tree_taps.tcl
source flow/scripts/top_tree_pad.tcl
