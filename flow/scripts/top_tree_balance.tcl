# The top's own steps on the built tree, sourced by the clock-tree stage: clock buffers moved to the
# registers that they drive, then the port registers' gates moved to taps at the register mean.

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

source flow/scripts/top_clock_leaves.tcl
source flow/scripts/top_port_gates.tcl
