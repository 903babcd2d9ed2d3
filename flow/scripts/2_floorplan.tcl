source flow/scripts/load.tcl
read_physical
read_timing
read_verilog $out/1_synth.v
link_design $design
read_constraints func
apply_dont_use

# Scan flops and port buffers go in first, since they count in the area. The synthesis buffers are
# removed because repair after placement sizes those nets better.
source flow/scripts/scan_swap.tcl
remove_buffers
buffer_ports -inputs -outputs

# outline from the target utilization, with the taps estimated per row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

set width 20.0
for {set pass 0} {$pass < 50} {incr pass} {
  set height [expr {$aspect_ratio * $width}]
  set rows [expr {($height - 2 * $core_margin) / $row_height}]
  set taps [expr {$rows * (2 + $width / (2.0 * $tap_distance))}]
  set needed [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
  set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  set width [expr {$width * sqrt($needed / $core_area)}]
}
set die_width [expr {ceil($width / $site_width) * $site_width}]
set die_height [expr {round($aspect_ratio * $die_width / $row_height) * $row_height}]
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height $cell_area $macro_area]

# pins on the west edge, inputs and outputs in bands, ordered by name and bit
if {$pin_side ne "west"} {
  error "floorplan: pin bands and macro rows are laid out for pins on the west edge, not $pin_side"
}
proc port_order {ports} {
  set keyed {}
  foreach port $ports {
    set name [get_name $port]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    lappend keyed [list $name $bit [get_name $port]]
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

proc place_band {pins center height} {
  global block dbu die_height pin_layer pin_length
  set layer [[[ord::get_db] getTech] findLayer $pin_layer]
  set pitch [expr {[$layer getPitch] / double($dbu)}]
  set origin [expr {[lindex [[$block findTrackGrid $layer] getGridY] 0] / double($dbu)}]
  set low [expr {$center * $die_height - $height / 2.0}]
  set tracks [expr {int($height / $pitch)}]
  set step [expr {max(1, $tracks / [llength $pins])}]
  set offset [expr {($tracks - $step * ([llength $pins] - 1)) / 2}]
  set index 0
  foreach pin $pins {
    set y [expr {(ceil($low / $pitch) + $offset + $step * $index) * $pitch + $origin}]
    place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$pin_length / 2}] $y] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr index
  }
  return [list $low [expr {$low + $height}]]
}

# Each band keeps some of its supply strap pairs, so that the cells under it are fed from within a
# few um. The bands grow by the gaps, which keeps a third of the M6 tracks to the top.
lassign $strap_m6 strap_width strap_spacing strap_pitch strap_offset
set m6 [[[ord::get_db] getTech] findLayer M6]
set clearance [expr {4 * [$m6 getPitch] / double($dbu)}]
set gap_height [expr {2 * $strap_width + $strap_spacing + 2 * $clearance}]
set band_height [expr {$m6_reserved_share * $die_height / 2.0 + $band_straps * $gap_height}]
set input_band [place_band [port_order [get_ports $input_pins]] $input_band_center $band_height]
set output_band [place_band [port_order [get_ports $output_pins]] $output_band_center $band_height]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$pin_length / 2}] [expr {$die_height / 2.0}]] \
  -pin_size [list $pin_length 0.024] -force_to_die_boundary

# line buffer in the half away from the pins, bank 0 north and bank 1 south, pins facing west
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  error "floorplan: expected four line buffer macros, found [llength $macros]"
}
# Origins sit on multiples of the M4 pitch, which puts the macro pins on M4 tracks, and of 0.432 um
# in x, where the site and M5 grids meet.
lassign $core_box core_llx core_lly core_urx core_ury
set m4_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
set snap 0.432
foreach inst $macros {
  if {![regexp {u_sram(\d+)\.u_mem$} [$inst getName] -> index]} {
    error "floorplan: no macro index in [$inst getName]"
  }
  set master [$inst getMaster]
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  set bank [expr {$index / 2}]
  set half [expr {$index % 2}]
  set x [expr {$core_urx - (2 - $half) * $macro_width - (1 - $half) * $macro_channel}]
  set x [expr {floor($x / $snap) * $snap}]
  if {$bank == 0} {
    set y [expr {floor(($core_ury - $macro_height) / $m4_pitch) * $m4_pitch}]
  } else {
    set y [expr {ceil($core_lly / $m4_pitch) * $m4_pitch}]
  }
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: macro %d %s at (%.3f, %.3f) R0" $index [$inst getName] $x $y]

  # pin-access channel on the west side, kept free of placement but open to repair
  set channel [odb::dbBlockage_create $block \
    [expr {round(($x - $macro_channel) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x * $dbu)}] [expr {round(($y + $macro_height) * $dbu)}]]
  $channel setSoft
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
proc build_grid {} {
  global rail_width strap_m5 strap_m6 macro_masters macro_halo
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name lane -voltage_domains CORE -pins M6
  add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
  lassign $strap_m5 width spacing pitch offset
  add_pdn_stripe -grid lane -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  lassign $strap_m6 width spacing pitch offset
  add_pdn_stripe -grid lane -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid lane -layers {M1 M2}
  add_pdn_connect -grid lane -layers {M2 M5}
  add_pdn_connect -grid lane -layers {M5 M6}
  define_pdn_grid -name line_buffer -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid line_buffer -layers {M4 M5}
  pdngen
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# a first grid without the bands gives the M6 pairs, by their lower (VSS) edge
build_grid
set pairs {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
      lappend pairs [expr {[$wire yMin] / double($dbu)}]
    }
  }
}
set pairs [lsort -real -unique $pairs]
pdngen -ripup
pdngen -reset

# M6 blockage over both bands for the top's buses, open around the kept pairs spread over each band
foreach band [list $input_band $output_band] {
  lassign $band low high
  set inside {}
  foreach y $pairs {
    if {$y - $clearance >= $low + $clearance && $y + $gap_height - $clearance <= $high - $clearance} {
      lappend inside $y
    }
  }
  set kept {}
  for {set index 0} {$index < $band_straps && $band_straps <= [llength $inside]} {incr index} {
    lappend kept [lindex $inside [expr {int(($index + 0.5) * [llength $inside] / $band_straps)}]]
  }
  if {[llength $kept] != $band_straps} {
    error "floorplan: band at $low um holds [llength $kept] of $band_straps strap pairs"
  }
  set bottom $low
  foreach y $kept {
    odb::dbObstruction_create $block $m6 0 [expr {round($bottom * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round(($y - $clearance) * $dbu)}]
    set bottom [expr {$y + $gap_height - $clearance}]
  }
  odb::dbObstruction_create $block $m6 0 [expr {round($bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($high * $dbu)}]
}
build_grid

# utilization as sign-off counts it
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set handle [open $out/reports/floorplan.txt w]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
puts $handle "instances [llength [$block getInsts]]"
close $handle
puts [exec cat $out/reports/floorplan.txt]

write_db $out/2_floorplan.odb
