source flow/scripts/load.tcl
read_physical
read_timing
read_db $out/4_cts.odb
set_parasitics
apply_dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1

# global routing
# The M6 bands over the pin groups are routing obstructions from the floorplan, so they stay free here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {![info exists global_route_args]} {
  set global_route_args {}
}

# level-specific routing setup (layer adjustments, blockages)
if {[info exists route_setup_script]} {
  source $route_setup_script
}
file delete $out/reports/congestion.rpt
set congested [catch {global_route -congestion_report_file $out/reports/congestion.rpt -verbose {*}$global_route_args} message]
set overflow 0
if {[file exists $out/reports/congestion.rpt]} {
  set overflow [regexp -all -line {^\s*violation type} [exec cat $out/reports/congestion.rpt]]
}
set handle [open $out/reports/route_slack.txt w]
puts $handle "global route overflow markers $overflow"
close $handle
if {$congested} {
  error "global route: congestion left ($overflow markers), no detailed routing: $message"
}

# functional slack on the global routes, the other modes follow in sessions of their own
estimate_parasitics -global_routing
read_constraints func
estimate_parasitics -global_routing
set handle [open $out/reports/route_slack.txt a]
foreach corner {slow fast} {
  puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (global routes)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $handle

# Repair on the global routes, slew and load first, since a net that the router detours can leave
# its driver far over its limits. The global routes' parasitics are read back from files, so that the
# resizer estimates only the nets it changes from placement. With the global routes as its source it
# reroutes each change at once, and with overflow left repair_design alone took over half an hour on
# the top (r11).
if {[info exists route_repair] && $route_repair} {
  estimate_parasitics -global_routing -spef_file $out/5_grt.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/5_grt_$corner.spef
  }
  if {![info exists route_repair_design_args]} {
    set route_repair_design_args {}
  }
  repair_design {*}$route_repair_design_args
  repair_timing -setup -repair_tns 100
  if {![info exists hold_modes]} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[info exists hold_modes]} {
    foreach mode $hold_modes {
      read_constraints $mode
      foreach port [get_ports -quiet {rst_n cfg_rst_n}] {
        catch {unset_path_exceptions -hold -from $port}
      }
      repair_timing -hold -hold_margin $hold_margin
    }
    read_constraints func
  }
  detailed_placement
  check_placement

  # A full second global route, since with overflow left the incremental one had not ended after
  # 23 minutes on the top, where the first takes 5 (r11).
  global_route -congestion_report_file $out/reports/congestion_repair.rpt {*}$global_route_args
  estimate_parasitics -global_routing
  set handle [open $out/reports/route_slack.txt a]
  foreach corner {slow fast} {
    puts $handle [format "func %s setup worst slack %.1f ps, hold worst slack %.1f ps (global routes, repaired)" \
      $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  close $handle
}

# detailed routing
if {![info exists detailed_route_args]} {
  set detailed_route_args {}
}
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1 {*}$detailed_route_args
set violations [drt::detailed_route_num_drvs]
global_connect

# the database goes first, since extraction drops the router's patches
write_db $out/5_route.odb

# extraction, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_route.spef
}
set handle [open $out/reports/route_slack.txt a]
puts $handle "detailed route violations $violations"
puts $handle [format "clock skew %.1f ps setup, %.1f ps hold (extracted)" [worst_clock_skew -setup] [worst_clock_skew -hold]]
close $handle
puts [exec cat $out/reports/route_slack.txt]
