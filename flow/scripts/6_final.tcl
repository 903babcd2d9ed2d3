source flow/scripts/load.tcl
read_physical
# routed database, or the ECO's where configured; make names the ECO's last round (FINAL_SOURCE)
if {[info exists ::env(FINAL_SOURCE)]} {
  set final_source $::env(FINAL_SOURCE)
} elseif {![info exists final_source]} {
  set final_source 5_route
}
read_db $out/$final_source.odb
set block [ord::get_db_block]

# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each
# threshold flavor has its own implant, so each needs its own fillers.
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# antenna report, the kit has no diode cell
check_antennas -report_file $out/reports/antenna.rpt
set antenna_nets [ant::antenna_violation_count]

write_db $out/6_final.odb
write_def $out/6_final.def

# netlist without the cells that have no logic
set physical_only $fill_cells
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] && $name ni $physical_only} {
    lappend physical_only $name
  }
}
write_verilog -remove_cells $physical_only $out/6_final.v

# extraction for the views and the flow's own reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef

# fill and antenna report
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill
  }
}
set handle [open $out/reports/final.txt w]
puts $handle "antenna violations $antenna_nets"
puts $handle "fill cells $fill"
close $handle
