# The top's routing setup, sourced by the route stage before global routing.
#
# Over an inner lane the only horizontal layer open to the top is M6, in the lane's two reserved
# bands, which carry the outer lane's buses (about 230 nets a band, on about 380 tracks). The
# global router counts 4 M6 tracks in each 0.57 um gcell of a band (r10), fewer than the track
# grid's 8.9, so every layer adjustment on M6 only adds overflow there: M6 keeps its full capacity.
set_global_routing_layer_adjustment M6 0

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

# The global router's overflow over the bands is its own model's, so routing goes on with it and
# the detailed router, which sees every track, settles it; the overflow is reported either way.
set global_route_args {-allow_congestion -congestion_iterations 10}
