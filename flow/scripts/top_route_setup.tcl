# The top's routing setup, sourced by the route stage before global routing.
#
# Over an inner lane the only horizontal layer open to the top is M6, in the lane's two reserved
# bands, which carry the outer lane's buses (about 230 nets a band, on about 380 tracks). On the global
# routes the bands' gcells are nearly full (7 to 9 of 9 tracks in use, r11), so M6 keeps its full
# capacity.
set_global_routing_layer_adjustment M6 0

# The lane's abstract keeps its M6 supply pins clear of its obstructions by one track pitch, so that
# the top's M7 vias onto them touch no obstruction. The routers counted the tracks in those slits
# outside the bands as free, and a net that crossed an inner lane through them shorted to the lane's
# straps (r11, lane_bist_done[0] over u_lane1). Each slit, from the pin's edge to the obstruction, is
# blocked here at the top. A database that already has them (the timing ECO's) gets none twice.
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

# The spine's middle column, between staging macros B and C, holds the compactor, which connects
# to both halves at every height, and over the macros beside it only M6 runs east to west. Its
# gcells keep their full capacity on M2 to M5 (r10).
set dbu [$block getDbUnitsPerMicron]
set middle_west [[[$block findInst {u_staging.g_macro\[1\].u_sram.u_mem}] getBBox] xMax]
set middle_east [[[$block findInst {u_staging.g_macro\[2\].u_sram.u_mem}] getBBox] xMin]
set core [$block getCoreArea]
set middle_region [list [expr {$middle_west / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {$middle_east / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach layer {M2 M3 M4 M5} {
  set_global_routing_region_adjustment $middle_region -layer $layer -adjustment 0
}
puts "route setup: full capacity on M2 to M5 in the middle column $middle_region"

# With overflow left the global router takes the non-default rules off the clock nets one at a
# time, restarting its extra iterations each time (about 25 nets an hour on the top). The clock
# nets are routed at default width and spacing from the start.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route setup: non-default rules taken off $ndr_nets nets"

# The clocks are read before global routing, so that the router finds the clock nets and routes
# them first on the clock layers. Without them it took the tree's nets for signals (GRT-0019, 0 clock
# nets), and a leaf net detoured round the congestion gave 122 ps on one buffer and -75.9 ps of hold at
# FF on the global routes (r10).
read_constraints func

# The global router's overflow over the bands is its own model's, so routing goes on with it and
# the detailed router, which sees every track, settles it; the overflow is reported either way.
set global_route_args {-allow_congestion -congestion_iterations 10}
