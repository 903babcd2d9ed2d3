# Registers on every port path in clk, scan ports included, since sign-off counts the chains' ends
# too (r13: 1,545 with the stream ports alone against sign-off's 1,636).
proc port_registers {} {
  set names [dict create]
  set inputs [get_ports -quiet {s_axis_* m_axis_tready scan_in* scan_en scan_mode rst_n}]
  set outputs [get_ports -quiet {s_axis_tready m_axis_t* scan_out*}]
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    port_register_add [[get_property $path endpoint] instance]
  }
  foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 1000000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    port_register_add [[get_property $path startpoint] instance]
  }
  return $names
}

proc port_register_add {inst} {
  upvar 1 names names
  if {![string match ICG* [get_property $inst ref_name]]} {
    dict set names [get_full_name $inst] 1
  }
}
