# the registers on the stream ports' paths, by instance name
proc port_registers {} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -from [get_ports {s_axis_* m_axis_tready}] \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [get_full_name [[get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -path_delay max -to [get_ports {s_axis_tready m_axis_t*}] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set names [get_full_name [[get_property $path startpoint] instance]] 1
  }
  return $names
}
