# The registers on the paths of the ports that are timed in clk, by instance name: every endpoint of a
# path from an input and every startpoint of a path to an output, clock gates left out. The scan
# ports count too, since in func the chains' first and last flops are on port paths as well; with the
# stream ports alone the set held 1,545 registers on r13's routed top, against sign-off's 1,636, and
# sign-off's worst, a window word of the compactor, was among those left out.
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
