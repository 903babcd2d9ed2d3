proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The place stage holds the clock gates firm so that the tree builder clones none of them; the taps
# below move them, so they are placed cells again from here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# leaf buffers, then the taps of the gates and leaves, then delay buffers for early registers
source flow/scripts/top_clock_leaves.tcl
source flow/scripts/top_tree_taps.tcl
source flow/scripts/top_tree_pad.tcl
