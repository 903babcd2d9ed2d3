# M6 keeps its full capacity, because over an inner lane it is the only horizontal layer open to the
# top. The lane's two reserved bands carry the outer lane's buses, about 230 nets a band on about 380
# tracks, and their gcells are nearly full on the global routes (r11: 7 to 9 of 9 tracks in use).
set_global_routing_layer_adjustment M6 0

# The lane's abstract leaves one M6 track between its supply pins and its obstructions for the top's
# M7 vias. The routers took those slits for free tracks, and a net crossing an inner lane through one
# shorted to its straps (r11: lane_bist_done[0] over u_lane1), so each slit is blocked here. Slits
# already blocked (on the ECO database) are skipped.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [$m6 getPitch]
set existing [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
}
set slits 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  # the slits run the block's full width, so only a flip about the x axis moves them
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m6} continue
        if {$flipped} {
          set pin_low [expr {[$box yMax] - [$geometry yMax]}]
          set pin_high [expr {[$box yMax] - [$geometry yMin]}]
        } else {
          set pin_low [expr {[$box yMin] + [$geometry yMin]}]
          set pin_high [expr {[$box yMin] + [$geometry yMax]}]
        }
        foreach {low high} [list [expr {$pin_low - $m6_pitch}] $pin_low $pin_high [expr {$pin_high + $m6_pitch}]] {
          set key [list [$box xMin] $low [$box xMax] $high]
          if {[dict exists $existing $key]} continue
          odb::dbObstruction_create $block $m6 {*}$key
          dict set existing $key 1
          incr slits
        }
      }
    }
  }
}
puts "route setup: $slits M6 slits beside the lanes' supply pins blocked"

# Full capacity on M2 to M5 in the spine's middle column between the two staging pairs (r10). The
# compactor there connects to both halves at every height, and over the macros beside it only M6
# runs east to west.
set dbu [$block getDbUnitsPerMicron]
set staging_edges {}
foreach index {0 1 2 3} {
  set box [[$block findInst "u_staging.g_macro\\\[$index\\\].u_sram.u_mem"] getBBox]
  lappend staging_edges [list [$box xMin] [$box xMax]]
}
set staging_edges [lsort -integer -index 0 $staging_edges]
set middle_west [lindex $staging_edges 1 1]
set middle_east [lindex $staging_edges 2 0]
set core [$block getCoreArea]
set middle_region [list [expr {$middle_west / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {$middle_east / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach layer {M2 M3 M4 M5} {
  set_global_routing_region_adjustment $middle_region -layer $layer -adjustment 0
}
puts "route setup: full capacity on M2 to M5 in the middle column $middle_region"

# Clock nets are routed at default width and spacing. With overflow left, the global router takes the
# non-default rules off one net at a time and restarts its extra iterations each time (about 25 nets
# an hour on the top).
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route setup: non-default rules taken off $ndr_nets nets"

# The clocks are read before global routing, so that the router routes the clock nets first on the
# clock layers. Without them it took the tree's nets for signals (r10: GRT-0019, 0 clock nets), and a
# detoured leaf net gave 122 ps on one buffer and -75.9 ps of hold at FF on the global routes.
read_constraints func

# Routing goes on with overflow over the bands, because that overflow is the global router's own
# model. The detailed router sees every track and settles it, and the overflow is reported anyway.
set global_route_args {-allow_congestion -congestion_iterations 10}
