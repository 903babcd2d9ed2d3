source flow/scripts/load.tcl
read_physical
read_timing
read_verilog $out/1_synth.v
link_design $design
read_constraints func
apply_dont_use

# scan flops and port buffers first, since both count in the area
source flow/scripts/scan_swap.tcl
set block [ord::get_db_block]
set db [ord::get_db]
remove_buffers

# buffer_ports skips inputs held by case analysis, which left scan_en driving scan flops directly
# (r15 sign-off, port_buffers), so the case is lifted while the ports are buffered
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
read_constraints func

# blocks by master, cells by area
set dbu [$block getDbUnitsPerMicron]
set lanes {}
set staging {}
set length_table {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    fac_lane { lappend lanes $inst }
    fakeram7_256x256 { lappend staging $inst }
    fakeram_256x64 { lappend length_table $inst }
    default {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}
if {[llength $lanes] != 4 || [llength $staging] != 4 || [llength $length_table] != 1} {
  error "floorplan: expected 4 lanes, 4 staging macros and 1 length table, found\
    [llength $lanes], [llength $staging] and [llength $length_table]"
}
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
lassign [size_of [lindex $staging 0]] staging_width staging_height
lassign [size_of $length_table] table_width table_height

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]

# Die size. The core is exactly one lane tall, and its 2.16 um margin is a multiple of the row height
# and the M4 pitch, which puts the lanes' pins on track. Each lane channel is the widest multiple of
# 0.432 um (eight sites) within the 12 um limit. The spine is as wide as the larger of its macro row
# (with side bands of at least 8.64 um for the lane pins) and its area at a cell density of 0.5, which
# leaves room for hold buffers, the clock tree and repair. Half of what the row leaves over goes to
# the middle column, which holds the compactor, and a quarter to each side band.
set grid 0.432
set core_margin 2.16
set lane_channel [expr {floor(12.0 / $grid) * $grid}]
set staging_channel 10.8
set macro_halo 1.0
set macro_channel 4.5
set side_min 8.64
set spine_density 0.5
set core_height $lane_height

set middle_min [expr {$table_width + 2 * $macro_halo + $macro_channel}]
set row_width [expr {4 * $staging_width + 2 * $staging_channel + $middle_min + 2 * $side_min}]
set macro_area [expr {4 * ($staging_width + 2 * $macro_halo) * ($staging_height + 2 * $macro_halo) \
  + 2 * $staging_channel * $staging_height \
  + ($table_width + 2 * $macro_halo + $macro_channel) * ($table_height + 2 * $macro_halo)}]
set area_width [expr {($cell_area / $spine_density + $macro_area) / $core_height}]
set spine_width [expr {ceil(max($row_width, $area_width) / $grid) * $grid}]

# A side band is also the channel between a lane and its staging macro, so it stops at the lanes'
# channel width and the middle column takes the rest (r20: 12.096 um against the 12 um limit).
set leftover [expr {$spine_width - 4 * $staging_width - 2 * $staging_channel}]
set middle [expr {max($middle_min, $leftover / 2)}]
set side [expr {min(($leftover - $middle) / 2, $lane_channel)}]
set middle [expr {$leftover - 2 * $side}]

set core_width [expr {4 * $lane_width + 2 * $lane_channel + $spine_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
  [expr {$die_height - $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um wide (row %.3f, area %.3f), cells %.1f um2" \
  $die_width $die_height $spine_width $row_width $area_width $cell_area]

# lanes west to east, every pin edge facing the spine
lassign $core_box core_llx core_lly core_urx core_ury
set lane_x [list $core_llx [expr {$core_llx + $lane_width + $lane_channel}] \
  [expr {$core_llx + 2 * $lane_width + $lane_channel + $spine_width}] \
  [expr {$core_llx + 3 * $lane_width + 2 * $lane_channel + $spine_width}]]
set spine_llx [expr {$core_llx + 2 * $lane_width + $lane_channel}]
set spine_urx [expr {$spine_llx + $spine_width}]
foreach inst $lanes {
  if {![regexp {^u_lane(\d)$} [$inst getName] -> index]} {
    error "floorplan: unexpected lane instance [$inst getName]"
  }
  set orient [expr {$index < 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [lindex $lane_x $index] $core_lly] \
    -orientation $orient
}

# The lane abstract's open M6 intervals, as offsets from the lane's lower edge: two bands, each
# in pieces between the supply strap pairs that it keeps.
set m6 [[$db getTech] findLayer M6]
set lane_master [$db findMaster fac_lane]
set covered {}
foreach box [$lane_master getObstructions] {
  if {[$box getTechLayer] eq $m6} {
    lappend covered [list [$box yMin] [$box yMax]]
  }
}
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6} {
        lappend covered [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set bands {}
set reach 0
foreach interval [lsort -integer -index 0 $covered] {
  lassign $interval low high
  if {$low - $reach > $dbu} {
    lappend bands [list $reach $low]
  }
  set reach [expr {max($reach, $high)}]
}
if {[llength $bands] < 2} {
  error "floorplan: expected two open M6 bands in the lane abstract or their pieces, found [llength $bands]"
}
# Pieces less than 3 um apart (a kept strap pair and its clearance) make one band.
set band_spans {}
foreach band $bands {
  lassign $band low high
  if {[llength $band_spans] > 0 && $low - [lindex $band_spans end 1] < 3 * $dbu} {
    lset band_spans end 1 $high
  } else {
    lappend band_spans $band
  }
}
if {[llength $band_spans] != 2} {
  error "floorplan: expected two M6 bands in the lane abstract, found [llength $band_spans]: $band_spans"
}

# The channels between the outer and inner lanes hold only the repeaters of the outer lanes'
# buses. Level with the M6 bands a soft blockage keeps the global placer's spine cells out of them
# but lets repair and legalization put buffers there. Above, below and between the bands the
# channel has no rows (cut after the taps below) and a hard blockage. A channel cell there sits at
# the height of its driver in the spine, so its net's bounding box misses the band, and the global
# router ran it straight over the inner lane through rows that have no M6 track (r22: four nets,
# 1,059 overflow markers, 120 router violations). Four rows stay open, under a soft blockage, at the
# channel's north and south ends for the buffers of the outer lane's scan ports there (place stage).
set channel_closed {}
set channel_ends [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach west {0 2} {
  foreach inst $lanes {
    if {[$inst getName] eq "u_lane$west"} {
      set west_box [$inst getBBox]
    } elseif {[$inst getName] eq "u_lane[expr {$west + 1}]"} {
      set east_box [$inst getBBox]
    }
  }
  set bottom [$west_box yMin]
  set reach 0
  foreach span [concat $band_spans [list [list [$west_box getDY] [$west_box getDY]]]] {
    lassign $span low high
    set closed_low [expr {$reach == 0 ? $channel_ends : $reach}]
    set closed_high [expr {$low == [$west_box getDY] ? $low - $channel_ends : $low}]
    if {$closed_high > $closed_low} {
      set closed [list [$west_box xMax] [expr {$bottom + $closed_low}] [$east_box xMin] \
        [expr {$bottom + $closed_high}]]
      odb::dbBlockage_create $block {*}$closed
      lappend channel_closed $closed
    }
    if {$high > $low} {
      set blockage [odb::dbBlockage_create $block [$west_box xMax] [expr {$bottom + $low}] \
        [$east_box xMin] [expr {$bottom + $high}]]
      $blockage setSoft
    }
    set reach $high
  }
  foreach {low high} [list 0 $channel_ends [expr {[$west_box getDY] - $channel_ends}] [$west_box getDY]] {
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [expr {$bottom + $low}] \
      [$east_box xMin] [expr {$bottom + $high}]]
    $blockage setSoft
  }
  puts [format "floorplan: channel u_lane%d to u_lane%d, %.3f um, soft blockage over the bands %s and\
    the ends, closed elsewhere" $west [expr {$west + 1}] [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}] \
    [lmap span $band_spans {format "%.3f-%.3f" [expr {[lindex $span 0] / double($dbu)}] \
      [expr {[lindex $span 1] / double($dbu)}]}]]
}

# Staging row across the middle of the spine, west to east A, C, B, D. A and C hold the low half of
# every beat and B and D the high half, so each write data bit and each read word has its two macros
# facing each other across one pin channel. In index order the two pins of a bit lay about 100 um
# apart, and the staging write data were the worst endpoints of r20's extracted routes.
set staging_x [expr {$spine_llx + $side}]
set staging_y [expr {$core_lly + ($core_height - $staging_height) / 2}]
foreach inst $staging {
  if {![regexp {g_macro\W*(\d)\W} [$inst getName] -> index]} {
    error "floorplan: no staging index in [$inst getName]"
  }
  set slot [lindex {0 2 1 3} $index]
  set x [expr {$staging_x + $slot * $staging_width + ($slot + 1) / 2 * $staging_channel \
    + $slot / 2 * $middle}]
  set x [expr {round($x / $site_width) * $site_width}]
  set orient [expr {$slot % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $staging_y] -orientation $orient
  set box [$inst getBBox]
  puts [format "floorplan: staging %s %s at (%.3f, %.3f) %s" [lindex {A B C D} $index] \
    [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]

  # pin-access channel on the pin side, kept free of placement but open to repair
  set channel [expr {round($macro_channel * $dbu)}]
  if {$orient eq "R0"} {
    set channel_x [expr {[$box xMin] - $channel}]
  } else {
    set channel_x [$box xMax]
  }
  set blockage [odb::dbBlockage_create $block $channel_x [$box yMin] \
    [expr {$channel_x + $channel}] [$box yMax]]
  $blockage setSoft
}

# Length table at mid-height of the middle column, pins facing west. M2 and M4 cross the spine only
# above and below the staging row, and a table at either end of the column closed one of those ways to
# the compactor (r10: 2,371 of overflow at the south end, 1,800 at the north end, 672 at mid-height).
set middle_llx [expr {$staging_x + 2 * $staging_width + $staging_channel}]
set table_x [expr {($middle_llx + ($middle - $table_width + $macro_channel) / 2)}]
set table_x [expr {round($table_x / $site_width) * $site_width}]
set row_height 0.27
set table_y [expr {round(($core_lly + ($core_height - $table_height) / 2) / $row_height) * $row_height}]
place_macro -macro_name [$length_table getName] -location [list $table_x $table_y] -orientation R0
set box [$length_table getBBox]
set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - round($macro_channel * $dbu)}] \
  [$box yMin] [$box xMin] [$box yMax]]
$blockage setSoft
puts [format "floorplan: length table %s at (%.3f, %.3f) R0" [$length_table getName] \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# Pins on M5 along the north and south edges, with stream words west to east in word order. A lane's
# scan ports sit over the space its pins face, inputs north and outputs south like its own pin bands.
# The spine's chains enter north and leave south, half at each end of the spine.
proc place_row {pins low high edge} {
  global die_height
  set pitch 0.048
  set step [expr {($high - $low) / [llength $pins]}]
  set y [expr {$edge eq "north" ? $die_height : 0}]
  set index 0
  foreach pin $pins {
    set x [expr {(floor(($low + ($index + 0.5) * $step) / $pitch)) * $pitch + 0.012}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc stream_words {data keep first last} {
  set pins {}
  for {set word $first} {$word <= $last} {incr word} {
    lappend pins {*}[bus_bits $data [expr {32 * $word}] [expr {32 * $word + 31}]]
    if {$keep ne ""} {
      lappend pins {*}[bus_bits $keep [expr {4 * $word}] [expr {4 * $word + 3}]]
    }
  }
  return $pins
}

set lane_chain_count 0
foreach mterm [[$db findMaster fac_lane] getMTerms] {
  if {[string match {scan_in\[*} [$mterm getName]]} {
    incr lane_chain_count
  }
}
set lane_chains [expr {4 * $lane_chain_count}]
set spine_chains [expr {[llength [get_ports scan_in*]] - $lane_chains}]
set half_chains [expr {$lane_chains + $spine_chains / 2}]
set last_chain [expr {$lane_chains + $spine_chains - 1}]

set register_pins {}
foreach port [get_ports {cfg_* jtag_*}] {
  lappend register_pins [get_name $port]
}
set north [concat \
  [bus_bits scan_in $lane_chains [expr {$half_chains - 1}]] \
  [lsort -dictionary $register_pins] \
  [stream_words s_axis_tdata "" 0 7] \
  {clk rst_n scan_mode scan_en s_axis_tvalid s_axis_tlast s_axis_tready} \
  [stream_words s_axis_tdata "" 8 15] \
  [bus_bits scan_in $half_chains $last_chain]]
set south [concat \
  [bus_bits scan_out $lane_chains [expr {$half_chains - 1}]] \
  [stream_words m_axis_tdata m_axis_tkeep 0 7] \
  {m_axis_tvalid m_axis_tlast m_axis_tready} \
  [stream_words m_axis_tdata m_axis_tkeep 8 15] \
  [bus_bits scan_out $half_chains $last_chain]]
set placed [expr {[llength $north] + [llength $south] + 2 * $lane_chains}]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: $placed pins in the pin plan, [llength [get_ports *]] ports"
}
place_row $north [expr {$spine_llx + $side}] [expr {$spine_urx - $side}] north
place_row $south [expr {$spine_llx + $side}] [expr {$spine_urx - $side}] south

set pin_spans [list \
  [list [expr {$core_llx + $lane_width}] [lindex $lane_x 1]] \
  [list $spine_llx [expr {$spine_llx + $side}]] \
  [list [expr {$spine_urx - $side}] $spine_urx] \
  [list [expr {[lindex $lane_x 2] + $lane_width}] [lindex $lane_x 3]]]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $pin_spans $lane] low high
  set first [expr {$lane * $lane_chain_count}]
  set last [expr {$first + $lane_chain_count - 1}]
  place_row [bus_bits scan_in $first $last] $low $high north
  place_row [bus_bits scan_out $first $last] $low $high south
}

# taps, with rows cut around the lanes and macros
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The closed parts of the channels lose their row pieces, with the tap and end cells on them, since
# the legalizer's row check fails on a cell under a hard blockage.
set cut_rows 0
set cut_cells 0
foreach closed $channel_closed {
  lassign $closed low_x low_y high_x high_y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $low_x && [$box xMax] <= $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
      odb::dbRow_destroy $row
      incr cut_rows
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $low_x && [$box xMax] <= $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
      odb::dbInst_destroy $inst
      incr cut_cells
    }
  }
}
puts "floorplan: $cut_rows row pieces and $cut_cells tap and end cells taken out of the closed channel parts"

# Power grid. The lanes' M6 reserved bands carry the top's buses, so they are blocked while
# the grid is built and opened again after, which keeps M6 straps out of them.
set band_blocks {}
foreach inst $lanes {
  set box [$inst getBBox]
  foreach band $bands {
    lassign $band low high
    lappend band_blocks [odb::dbObstruction_create $block $m6 [$box xMin] \
      [expr {[$box yMin] + $low}] [$box xMax] [expr {[$box yMin] + $high}]]
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE

# rails and straps as in the lane, M7 across the lanes' M6 pins, then the M8 and M9 mesh
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
# The M8 and M9 mesh carries the whole die's current from the bumps, so its straps stand at 6.4 um,
# a quarter of each layer for each supply. At 8 um the drop was 4.41% against 1.8% (r11).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# vias above M6 at the deck's cut spacing, which pdngen's default arrays break
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over the lanes the M7 straps stand at half the pitch, since each lane's current enters through them
# and the top routes little on M7 there. On the floorplan alone (lanes and SRAMs drawing their power,
# the spine's cells not) the static drop fell from 1.54% to 1.32%.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fac_lane
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

foreach obstruction $band_blocks {
  odb::dbObstruction_destroy $obstruction
}

# Sign-off feed points from bumps at a 50 um pitch centred on the die, VDD and VSS in a checkerboard
# (three rows of twelve). A bump's supply pins are the pieces of its net's M9 straps under its 16 um
# pad. Feed points of 1.6 um on two rows gave a 4.41% drop (r11), mostly from spreading through M9.
set bump_pitch 50.0
set pad 16.0
set m9 [[$db getTech] findLayer M9]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
      dict lappend straps $net [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}
set columns [expr {max(1, round($die_width / $bump_pitch))}]
set bump_rows [expr {max(1, round($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set handle [open $out/reports/power_sources.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set bumps 0
  set net_object [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net_object $net]
  }
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {[lindex {VDD VSS} [expr {($column + $row) % 2}]] ne $net} continue
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      set found 0
      foreach strap [dict get $straps $net] {
        lassign $strap center low high
        if {abs($center - $x) <= $pad / 2 && $y >= $low && $y <= $high} {
          lappend points [format {["M9", %.3f, %.3f]} $center $y]

          # a supply pin on the piece of the strap under the pad
          set half [expr {int(0.8 * $dbu)}]
          set reach [expr {int($pad / 2 * $dbu)}]
          set pin [odb::dbBPin_create $bterm]
          $pin setPlacementStatus FIRM
          odb::dbBox_create $pin $m9 [expr {int($center * $dbu) - $half}] \
            [expr {max(int($low * $dbu), int($y * $dbu) - $reach)}] [expr {int($center * $dbu) + $half}] \
            [expr {min(int($high * $dbu), int($y * $dbu) + $reach)}]
          incr found
        }
      }
      if {!$found} {
        error [format "floorplan: no %s strap under the bump at (%.1f, %.1f)" $net $x $y]
      }
      incr bumps
    }
  }
  puts $handle "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts [format "floorplan: %s fed from %d bumps, %d points" $net $bumps [llength $points]]
}
close $handle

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
puts $handle [format "spine_um %.3f %.3f side %.3f middle %.3f" $spine_width $core_height $side $middle]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
puts $handle "instances [llength [$block getInsts]]"
close $handle
puts [exec cat $out/reports/floorplan.txt]

write_db $out/2_floorplan.odb
