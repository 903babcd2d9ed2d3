set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# memory BIST runs at the core rate, so bist shares the functional constraints
switch $mode {
  func - bist {
    set core_period 1000
    set register_period 10000
    set tap_period 40000
  }
  shift {
    set core_period 10000
    set register_period 10000
    set tap_period 10000
  }
  capture {
    set core_period 4000
    set register_period 4000
    set tap_period 4000
  }
  default { error "urtica_fac.sdc: unknown mode $mode" }
}
set functional [expr {$mode in {func bist}}]

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $register_period [get_ports cfg_clk]
create_clock -name jtag_tck -period $tap_period [get_ports jtag_tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_mode is high in both test modes, where it hands every reset to its pin
set_case_analysis [expr {$functional ? 0 : 1}] [get_ports scan_mode]

# scan_en is high only while shifting, and then opens every clock gate and selects every scan input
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

# the SRAM macros have a typical view only, so they get twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The cells' own slew limit of 320 ps on every pin of the design, so that it also holds at the lanes'
# input pins, whose timing view gives no limit (r22: 585 ps at u_lane0/in_data[124] at SS, unchecked).
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]
set tap [at_mean_arrival jtag_tck]

# port budgets, in test modes 30% of the test period on every port
if {$functional} {
  set stream_in_budget 500
  set stream_out_budget 400
  set register_budget 4500
  set tap_budget 20000
  set scan_budget [expr {0.3 * $core_period}]
} else {
  set stream_in_budget [expr {0.3 * $core_period}]
  set stream_out_budget [expr {0.3 * $core_period}]
  set register_budget [expr {0.3 * $register_period}]
  set tap_budget [expr {0.3 * $tap_period}]
  set scan_budget [expr {0.3 * $core_period}]
}

# input stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max $stream_in_budget $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# output stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max $stream_out_budget $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max $stream_out_budget [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$register -max $register_budget $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register -max $register_budget $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# TAP, with TDO launched and captured on the falling edge of TCK
set tap_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$tap -max $tap_budget $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -clock_fall -max $tap_budget [get_ports jtag_tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports jtag_tdo]

# TDO's flop is reset by jtag_trst_n and captures on the falling edge. Its input is 0 in every state
# but Shift-IR and Shift-DR, which the TAP cannot reach within one rising edge of Test-Logic-Reset
# (asserted in fac_tap), so the release is checked one period later than the next falling edge.
set_multicycle_path -setup 2 -from [get_ports jtag_trst_n] -to [get_pins jtag_tdo_reg/RESETN]
set_multicycle_path -hold 1 -from [get_ports jtag_trst_n] -to [get_pins jtag_tdo_reg/RESETN]

# scan
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
if {$functional} {
  # rst_n is asynchronous at the pin and reaches only the first stages of its synchronizers in clk and
  # cfg_clk, so it gets a bound from the pin instead of a budget. The zero input delay only names its
  # clock.
  set_input_delay {*}$core 0 [get_ports rst_n]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
  # no hold check on the asynchronous rst_n, which the synchronizers sample at any time
  set_false_path -hold -from [get_ports rst_n]

  # cfg_rst_n is asynchronous at the pin and reaches only the first stage of its synchronizer in cfg_clk
  set_input_delay {*}$register 0 [get_ports cfg_rst_n]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports cfg_rst_n]
  # no hold check on the asynchronous cfg_rst_n, which its synchronizer samples at any time
  set_false_path -hold -from [get_ports cfg_rst_n]
} else {
  set_input_delay {*}$core -max $stream_in_budget [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$register -max $register_budget [get_ports cfg_rst_n]
  set_input_delay {*}$register -min 0 [get_ports cfg_rst_n]
}

# crossings between the asynchronous clocks
if {$functional} {
  # length entry, core idle and the BIST status words cross from clk to cfg_clk through synchronizers or
  # held stable behind a synchronized flag, so one core period bounds them
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
  # the receiving synchronizer or qualified register tolerates any hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

  # enable, geometry and the length handshake cross from cfg_clk to clk through synchronizers or are
  # sampled only behind a synchronized enable, so one core period bounds them
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
  # the receiving synchronizer or qualified register tolerates any hold relation
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

  # the BIST start level crosses from jtag_tck to clk through a synchronizer
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
  # the receiving synchronizer tolerates any hold relation
  set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]

  # BIST done, busy and refused cross from clk to jtag_tck through a synchronizer, the per-macro status
  # as data qualified by the synchronized done
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
  # the receiving synchronizer or qualified register tolerates any hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
} else {
  # In capture each cycle pulses one clock port and holds the other two, so no edge both launches in
  # one domain and captures in another. In shift scan_en deselects every functional input, and a
  # chain changes domain only behind a lockup latch that opens half a period after the edge. Setup
  # between the clocks stays timed at the test period.
  foreach launch {clk cfg_clk jtag_tck} {
    foreach capture {clk cfg_clk jtag_tck} {
      if {$launch ne $capture} {
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
}
