set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# memory BIST runs at the core rate, so bist shares the functional constraints
switch $mode {
  func - bist { set period 1000 }
  shift { set period 10000 }
  capture { set period 4000 }
  default { error "fac_lane.sdc: unknown mode $mode" }
}

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is high only while shifting, and then opens every clock gate and selects every scan input
# In shift the case goes on the scan flops' SE pins alone, because a clock gate's SE pin held at 1
# disables the gate's rising CLK to GCLK arc in OpenSTA, which left the flops behind the gate with no
# timed shift path (4,306 of 5,202 scan inputs in the lane, r13). The few flops that synthesis renamed
# (3 in the lane) escape the name match and have both inputs timed. A netlist before the scan swap
# takes the case on the port.
set scan_enables [get_pins -quiet -hierarchical *_reg/SE]
if {$mode eq "shift" && [llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the line buffer macros have a typical view only, so they get twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every functional port meets one spine flop over at most 230 um of wire with repeaters in the
# channels. That side gets 60% of the core period and the lane keeps 40% for one flop, the port
# buffer and its own wire to the edge. Test modes give every port 30% of the test period.
if {$mode in {func bist}} {
  set spine_budget [expr {0.6 * $period}]
} else {
  set spine_budget [expr {0.3 * $period}]
}
set test_budget [expr {0.3 * $period}]

# spine to lane
set spine_inputs [get_ports {rst_n stall in_* bist_start}]
set_input_delay {*}$core -max $spine_budget $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs

# lane to spine
set spine_outputs [get_ports {out_* bist_done bist_fail*}]
set_output_delay {*}$core -max $spine_budget $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $test_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
