set design fac_lane
set sdc_file flow/sdc/fac_lane.sdc

# libraries
set vt_flavors {L R SL}
set macro_masters {fakeram_256x64}

# synthesis
set rtl_package rtl/fac_pkg.sv
set rtl_list flow/config/fac_lane.files
set synth_blackboxes {}
set synth_flatten 1
set abc_flavors {L R}
set abc_delay_ps 700
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# every flop needs a scan twin, so DFFHQN (twin SDFH) is the only flop left to mapping
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL*
  DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* DFFASRHQNx1_*
}
set synth_dont_use {SDFH*}

# floorplan
set core_utilization 0.46
set aspect_ratio 1.5
set core_margin 1.08
set pin_side west
set pin_layer M4
set pin_length 0.192
set m6_reserved_share [expr {1.0 / 3.0}]
set band_straps 3
set input_pins {rst_n stall bist_start scan_en scan_in* in_*}
set output_pins {out_* bist_done bist_fail* scan_out*}
set input_band_center 0.70
set output_band_center 0.30
set macro_halo 1.0
set macro_channel 4.5
set tap_distance 25
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# power grid
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}

# placement
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M6
set slack_modes {func bist}

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_lead 60
set hold_margin 15

# routing
set routing_adjustment 0.25
set min_clock_routing_layer M4

# Repair on the global routes, with a fifth in hand on slew and load. With hold repaired only in the
# clock-tree stage, a routing at another thread count left six pins at up to 335.5 ps of slew at SS
# and rst_n into lane_rst_n_reg at -16.6 ps of hold at FF on the global routes, -11.8 ps at sign-off
# (r14).
set route_repair 1
set route_repair_design_args {-slew_margin 20 -cap_margin 20}
