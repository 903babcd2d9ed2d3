# Guides for the ECO's rerouted nets, from a full global route of the edited database without any
# signal wire, in a session of its own (5_eco.tcl starts it). With the other nets' wires as
# obstructions the global router found the lanes' M6 bands full (r24: 5,287 overflow markers) and ran
# the ECO's new crossings straight over the lanes, where its detailed route left 399 violations after
# 15 iterations. Without the wires it counts every net as the route stage did, and the bands hold.
source flow/scripts/load.tcl
read_physical
read_timing
read_db $out/5_eco_edit.odb
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {![info exists global_route_args]} {
  set global_route_args {}
}
if {[info exists route_setup_script]} {
  source $route_setup_script
}
# Overflow left here is reported, not fatal: the detailed router takes the guides as they are.
file delete $out/reports/congestion_eco.rpt
global_route -allow_congestion -congestion_report_file $out/reports/congestion_eco.rpt {*}$global_route_args
set overflow 0
if {[file exists $out/reports/congestion_eco.rpt]} {
  set overflow [regexp -all -line {^\s*violation type} [exec cat $out/reports/congestion_eco.rpt]]
}

# one line a guide: net, layer, via layer, box in dbu
set handle [open $out/5_eco_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set handle [open $out/5_eco_guides.txt w]
set guides 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco guides: net $name is not in the edited database"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $handle [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr guides
  }
}
close $handle
puts "eco guides: $guides guides for [llength $names] nets, $overflow overflow markers in the full global route"
