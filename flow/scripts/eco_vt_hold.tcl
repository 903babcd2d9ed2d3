set eco_hold_setup_room 25.0

proc eco_vt_slower {inst} {
  set cell [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_(L|SL)$} $cell {_ASAP7_75t_R} slower]} {
    return ""
  }
  set lib_cell [lindex [get_lib_cells -quiet */$slower] 0]
  if {$lib_cell eq "" || [get_property $lib_cell dont_use]} {
    return ""
  }
  return $lib_cell
}

# worst setup slack at a cell's pins, in ps
proc eco_setup_room {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc eco_hold_worst {} {
  set worst 1e9
  foreach mode $::eco_hold_modes {
    read_constraints $mode
    annotate
    set worst [expr {min($worst, [sta::worst_slack -min -corner fast])}]
  }
  return $worst
}

# Cells on paths missing hold at FF in any hold mode, launching registers included, go from LVT or
# SLVT to RVT where setup in func keeps some room at their pins. The footprint stays, so no net is
# rerouted.
set eco_hold_modes [lsort -unique [concat func [expr {[info exists hold_modes] ? $hold_modes : {}}]]]
set eco_vt_hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set candidates [dict create]
  set missing 0
  foreach mode $eco_hold_modes {
    read_constraints $mode
    annotate
    set paths [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 \
      -endpoint_path_count 1 -corner fast]
    incr missing [llength $paths]
    foreach path $paths {
      foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {[sta::sta_to_db_inst $inst] eq "NULL"} continue
        dict set candidates [get_full_name $inst] $inst
      }
    }
  }
  read_constraints func
  annotate
  set swapped [dict create]
  dict for {name inst} $candidates {
    set lib_cell [eco_vt_slower $inst]
    if {$lib_cell eq "" || [eco_setup_room $inst] < $eco_hold_setup_room} continue
    dict set swapped $name [get_property $inst ref_name]
    replace_cell $inst $lib_cell
  }
  # a swap that leaves setup failing at SS goes back
  set undone 0
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 \
      -endpoint_path_count 1 -corner slow] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      set name [get_full_name $inst]
      if {![dict exists $swapped $name]} continue
      replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict unset swapped $name
      incr undone
    }
  }
  incr eco_vt_hold_swaps [dict size $swapped]
  puts [format "eco: hold flavor round %d, %d endpoints missing hold at FF over %s, %d cells to RVT, %d of them back" \
    $round $missing [join $eco_hold_modes /] [expr {[dict size $swapped] + $undone}] $undone]
  if {![dict size $swapped]} {
    break
  }
}
set eco_hold_after [eco_hold_worst]
read_constraints func
annotate
puts [format "eco: after the hold swaps, hold %.1f ps at FF over the hold modes, setup %.1f ps at SS in func" \
  $eco_hold_after [sta::worst_slack -max -corner slow]]
