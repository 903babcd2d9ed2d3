if {![info exists hold_fix_buffer]} {
  set hold_fix_buffer BUFx2_ASAP7_75t_L
}
if {![info exists hold_fix_limit]} {
  set hold_fix_limit 8
}
if {![info exists hold_fix_floor]} {
  set hold_fix_floor 5.0
}

proc hold_fix_worst {} {
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path endpoint] [get_property $path slack]]
}

proc hold_fix_slack {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  return [get_property $path slack]
}

# Each endpoint under hold_fix_floor gets delay buffers in front of its pin, one at a time, until it
# meets the hold margin or has hold_fix_limit buffers. repair_timing gives up on a short path from an
# input port into a synchronizer's first stage (RSZ-0064, cfg_rst_n into u_rst_cfg.meta_q in shift
# and capture), and legalization and the last setup repair take a few ps from others (r10: rst_n
# into u_rst_clk.meta_q at -1.1 ps in capture at FF).
set hold_fix_count 0
set hold_fix_pins {}
set hold_fix_counts [dict create]
foreach mode $hold_modes {
  read_constraints $mode
  foreach port [get_ports -quiet {rst_n cfg_rst_n}] {
    catch {unset_path_exceptions -hold -from $port}
  }
  estimate_parasitics -placement
  while 1 {
    lassign [hold_fix_worst] pin slack
    if {$pin eq "" || $slack >= $hold_fix_floor} {
      break
    }
    set name [get_full_name $pin]
    if {![dict exists $hold_fix_counts $name]} {
      dict set hold_fix_counts $name 0
      lappend hold_fix_pins $name
    }
    if {[dict get $hold_fix_counts $name] >= $hold_fix_limit} {
      puts [format "hold fix: %s %s at %.1f ps with %d buffers, left" $mode $name $slack $hold_fix_limit]
      break
    }
    if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} {
      puts [format "hold fix: %s %s at %.1f ps is not a cell pin, left" $mode $name $slack]
      break
    }
    lassign [$db_pin getAvgXY] found x y
    while {$slack < $hold_margin && [dict get $hold_fix_counts $name] < $hold_fix_limit} {
      set label [format "hold_fix_%d" $hold_fix_count]
      insert_buffer -buffer_cell $hold_fix_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name $label -net_name ${label}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr hold_fix_count
      dict incr hold_fix_counts $name
      estimate_parasitics -placement
      set before $slack
      set slack [hold_fix_slack $pin]
      puts [format "hold fix: %s %s %.1f to %.1f ps, buffer %s" $mode $name $before $slack $label]
    }
  }
}
puts [format "hold fix: %d buffers on %d pins" $hold_fix_count [llength $hold_fix_pins]]
