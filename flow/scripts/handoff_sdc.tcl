source flow/scripts/load.tcl
source flow/scripts/handoff_corner.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# at_mean_arrival picks the reference registers here as it does when the flow reads its
# constraints, so the fixed delays written below reproduce the flow's timing.
set helper /opt/signoff/sdc.tcl
source $helper
set flow_sdc $sdc_file
set work $::env(HANDOFF_WORK)
file mkdir $work
set handle [open $flow_sdc]
set source_lines [split [read $handle] \n]
close $handle

# numbers to a thousandth, object queries in brackets, other words as Tcl quotes them
proc sdc_word {word} {
  if {[string index $word 0] eq "\u0001"} {
    return "\[[string range $word 1 end]\]"
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    set word [regsub {\.?0+$} [format %.3f $word] ""]
    if {$word eq "-0"} {
      set word 0
    }
  }
  return [list $word]
}

proc sdc_line {command words} {
  return [join [lmap word [list $command {*}$words] {sdc_word $word}] " "]
}

proc wrap {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# clock arrival at a register pin, in ps after the clock edge, by edge and by early or late
proc pin_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set edge_time [[sta::find_clock $clock] time $edge]
    set mark [dict get {rise ^ fall v} $edge]
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> path_clock path_mark]} continue
        if {$path_clock ne $clock || $path_mark ne $mark} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {[dict exists $found $edge $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $edge $side]]
        }
        dict set found $edge $side $time
      }
      $paths finish
    }
  }
  if {[dict size $found] != 2 || [dict size [dict get $found rise]] != 2 || [dict size [dict get $found fall]] != 2} {
    error "handoff sdc: no clock arrival of $clock at [sta::get_full_name $pin]"
  }
  return $found
}

proc record_constraint {line command args} {
  global records
  lappend records [list $line $command $args]
  return ""
}

# The constraints read so far are those under which the flow measures the arrival, so they go to the
# timing engine before at_mean_arrival is called.
proc reference {mode clock} {
  global records references applied work design corner sdc_file
  if {!$applied} {
    set sdc_file $work/${design}_${mode}_${corner}_clocks.sdc
    set handle [open $sdc_file w]
    foreach record $records {
      lassign $record line command words
      puts $handle [sdc_line $command $words]
    }
    close $handle
    read_constraints $mode
    set applied 1
  }
  set words [at_mean_arrival $clock]
  if {[llength $words] < 4} {
    return $words
  }
  set pin [lindex $words end]
  dict set references $clock [dict create pin [sta::get_full_name $pin] mean [mean_clock_arrival $clock] \
    arrivals [pin_arrivals $pin $clock]]
  lappend records [list 0 reference $clock]
  return [list -clock $clock -reference_pin "\u0002$clock"]
}

# the comment block above a source line, over assignments and the openings of enclosing blocks
proc comment_above {line} {
  global source_lines
  set found {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $source_lines $index]]
    if {[string index $text 0] eq "#"} {
      set found [linsert $found 0 $index]
    } elseif {![regexp {^(set\s|(if|foreach)\s.*\{$)} $text]} {
      break
    }
  }
  return $found
}

# A port delay that counts from a reference pin becomes a fixed delay: the pin's early arrival for
# -min and its late arrival for -max, added to an input delay and taken from an output delay.
proc port_delay_lines {command words} {
  global references
  set options {}
  set sides {}
  set edge rise
  set clock ""
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall {
        set edge fall
        lappend options $word
      }
      -reference_pin {
        incr index
        set pin [lindex $words $index]
        if {[string index $pin 0] eq "\u0002"} {
          set clock [string range $pin 1 end]
        } else {
          lappend options $word $pin
        }
      }
      -clock {
        incr index
        lappend options $word [lindex $words $index]
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {$clock eq ""} {
    return [list [sdc_line $command $words]]
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set arrival [dict get $references $clock arrivals $edge $side]
    set delay [expr {[lindex $values 0] + $sign * $arrival}]
    lappend lines [sdc_line $command [list {*}$options -$side $delay {*}[lrange $values 1 end]]]
  }
  return $lines
}

proc reference_lines {clock first} {
  global references
  set lines {}
  if {$first} {
    lappend lines "" "# clock tree built" "set_propagated_clock \[all_clocks\]"
  }
  set reference [dict get $references $clock]
  set rise [dict get $reference arrivals rise]
  set fall [dict get $reference arrivals fall]
  set text [format "%s reaches its registers %.3f ps after the edge on average at this corner. Its port\
    delays count from %s, the register nearest that mean, whose clock arrives %.3f ps early and %.3f ps\
    late after the rising edge and %.3f ps early and %.3f ps late after the falling edge. Input delays\
    below add these arrivals and output delays subtract them, the early one for -min and the late one\
    for -max." $clock [dict get $reference mean] [dict get $reference pin] \
    [dict get $rise min] [dict get $rise max] [dict get $fall min] [dict get $fall max]]
  lappend lines "" {*}[wrap $text]
  return $lines
}

proc write_mode {mode file} {
  global records source_lines design corner
  set text [list "# $design in $mode mode at the $corner corner" "set_units -time ps -capacitance fF"]
  set said {}
  set first 1
  foreach record $records {
    lassign $record line command words
    if {$command eq "reference"} {
      lappend text {*}[reference_lines $words $first]
      set first 0
      continue
    }
    set comment {}
    foreach index [comment_above $line] {
      if {$index ni $said} {
        lappend comment $index
      }
    }
    if {[llength $comment]} {
      lappend text ""
      foreach index $comment {
        lappend text [string trim [lindex $source_lines $index]]
        lappend said $index
      }
    }
    if {$command in {set_input_delay set_output_delay}} {
      lappend text {*}[port_delay_lines $command $words]
    } else {
      lappend text [sdc_line $command $words]
    }
  }
  set handle [open $file w]
  puts $handle [join $text \n]
  close $handle
}

# each mode evaluated in an interpreter of its own, which records every constraint with its values
foreach mode {func bist shift capture} {
  set records {}
  set references {}
  set applied 0
  set child [interp create]
  interp alias $child constraint {} record_constraint
  interp alias $child at_mean_arrival {} reference $mode
  $child eval [list set ::SIGNOFF_MODE $mode]
  $child eval [list set helper $helper]
  $child eval {
    proc query {name args} {
      return "\u0001[list $name {*}$args]"
    }
    foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
      interp alias {} $name {} query $name
    }
    rename source read_script
    proc source {file} {
      if {$file ne $::helper} {
        error "handoff sdc: constraints source $file"
      }
    }
    proc unknown {command args} {
      set frame [info frame -1]
      constraint [expr {[dict exists $frame line] ? [dict get $frame line] : 0}] $command {*}$args
    }
  }
  $child eval [list read_script $flow_sdc]
  interp delete $child
  set file $::env(HANDOFF_OUT)/${design}_${mode}_$corner.sdc
  write_mode $mode $file
  puts "handoff sdc: $file, [llength $records] constraints, reference registers [dict keys $references]"
}
