source $::env(FLOW_CONFIG)
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# every other cell to SLVT
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {![regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL fast_name]} continue
  if {[incr count] % 2} continue
  set fast_master [$db findMaster $fast_name]
  if {$fast_master ne "NULL" && [$inst swapMaster $fast_master]} {
    incr swapped
  }
}
puts "faults: $swapped cells swapped to SLVT"

if {$design eq "fac_lane"} {
  # hold buffers at the largest buffer size
  set large [$db findMaster BUFx24_ASAP7_75t_R]
  set upsized 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && [$inst swapMaster $large]} {
      incr upsized
    }
  }
  puts "faults: $upsized hold buffers swapped to BUFx24"

  # chain 3 ten flops short, chain 1 without its first lockup latch
  set input [open $::env(FAULT_CHAINS)]
  set output [open $::env(FAULT_CHAINS_OUT) w]
  while {[gets $input line] >= 0} {
    if {[regexp {^chain (\d+) (.*) flops \d+ lockups \d+ (inverted [01])$} $line -> chain ports inverted]} {
      set records {}
      continue
    }
    if {[regexp {^  \d+ (flop|lockup) (.*)$} $line -> kind rest]} {
      lappend records [list $kind $rest]
      continue
    }
    if {$line ne "end"} {
      error "faults: unread chain line: $line"
    }
    if {$chain == 3} {
      set cut 0
      while {$cut < 10} {
        if {[lindex $records end 0] eq "flop"} {
          incr cut
        }
        set records [lrange $records 0 end-1]
      }
    }
    if {$chain == 1} {
      set records [lreplace $records [lsearch -index 0 $records lockup] [lsearch -index 0 $records lockup]]
    }
    set flops [llength [lsearch -all -index 0 $records flop]]
    set lockups [llength [lsearch -all -index 0 $records lockup]]
    puts $output "chain $chain $ports flops $flops lockups $lockups $inverted"
    set position 0
    foreach record $records {
      puts $output "  [incr position] [join $record { }]"
    }
    puts $output end
  }
  close $input
  close $output
  puts "faults: chain 3 cut by ten flops, chain 1 lost its first lockup latch"
} else {
  # one input and one register port pin to the south edge, one output to the north
  set die [$block getDieArea]
  set pin_height [expr {round(0.192 * $dbu)}]
  foreach {name edge} {s_axis_tvalid south cfg_req south m_axis_tvalid north} {
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    if {$edge eq "south"} {
      odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $pin_height}]
    } else {
      odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $pin_height}] $x1 [$die yMax]
    }
    $bpin setPlacementStatus PLACED
  }
  puts "faults: s_axis_tvalid and cfg_req moved to the south edge, m_axis_tvalid to the north"

  # lane 1 one micron west, which widens its channel to the spine
  set lane [$block findInst u_lane1]
  set status [$lane getPlacementStatus]
  lassign [$lane getLocation] x y
  $lane setPlacementStatus PLACED
  $lane setLocation [expr {$x - $dbu}] $y
  $lane setPlacementStatus $status
  puts "faults: u_lane1 moved 1 um west"

  # a signal wire on M8, in place of the routed one on a routed database
  set net [[$block findBTerm s_axis_tlast] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M8] ROUTED
  $encoder addPoint [expr {[$die xMin] + 10 * $dbu}] [expr {[$die yMax] / 2}]
  $encoder addPoint [expr {[$die xMin] + 20 * $dbu}] [expr {[$die yMax] / 2}]
  $encoder end
  puts "faults: [$net getName] routed on M8"
}

write_db $::env(FAULT_DB_OUT)
