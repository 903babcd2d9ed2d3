set eco_vt_fast SL

proc eco_vt_master {inst} {
  global eco_vt_fast
  set cell [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_(L|R)$} $cell "_ASAP7_75t_$eco_vt_fast" faster]} {
    return ""
  }
  set lib_cell [lindex [get_lib_cells -quiet */$faster] 0]
  if {$lib_cell eq "" || [get_property $lib_cell dont_use]} {
    return ""
  }
  return $lib_cell
}

# Cells on failing setup paths go to SLVT, which keeps footprint and pins and needs no new routing.
# Registers and clock gates keep their cells. Paths within 5 ps of failing are swapped too, since the
# nets that the ECO reroutes are estimated from placement until the end (r22: +1.0 ps after the swaps,
# -2.8 ps on the extracted routes after the ECO).
set eco_vt_margin 5.0
set eco_vt_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $eco_vt_margin -group_path_count 100000 \
    -endpoint_path_count 1 -corner slow]
  if {![llength $paths]} {
    break
  }
  set swapped 0
  set seen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      # a port's pin belongs to the top instance, which has no cell
      set inst [[get_property $point pin] instance]
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[[$db_inst getMaster] isSequential]} continue
      set lib_cell [eco_vt_master $inst]
      if {$lib_cell eq ""} continue
      replace_cell $inst $lib_cell
      incr swapped
    }
  }
  incr eco_vt_swaps $swapped
  puts [format "eco: threshold round %d, %d paths within the margin at SS, %d cells swapped, worst slack now %.1f ps" \
    $round [llength $paths] $swapped [sta::worst_slack -max -corner slow]]
  if {!$swapped} {
    break
  }
}
