# one corner a session, with the lane's view of the same corner at the top
set corner $::env(HANDOFF_CORNER)
define_corners $corner
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach lib [kit_libs $vt_flavors $kit_corner] {
  read_liberty -corner $corner $lib
}
foreach macro $macro_masters {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
if {[info exists ::env(LANE_VIEWS)]} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/fac_lane_$corner.lib
}
