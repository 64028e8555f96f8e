# Lane floorplan
set scripts [file normalize [file join [file dirname [info script]] .. scripts]]
source $scripts/pins.tcl
source $scripts/utilization.tcl

# Check the outline against the utilization target
report_utilization_estimate $::env(UTILIZATION_TARGET)

# Place every pin on the north edge, which faces the bus channel. Configuration, z-limits and
# voxels come from the slab side (west), drain beats leave towards the arbiter (east), and
# clock, reset and scan sit mid-edge, where the top's tree and scan routing reach every lane alike.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
place_pin_groups north M5 2.0 [expr {$width - 2.0}] {
  {cfg_*}
  {zlim_*}
  {vox_*}
  {clk_core core_rst_n scan_en scan_in* scan_out*}
  {cmt_* sts_*}
  {drn_*}
}
check_pins_placed
