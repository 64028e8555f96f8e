# Global placement probe
utl::set_metrics_stage "globalplace__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_2_place_iop.odb 2_floorplan.sdc
source_step_tcl PRE GLOBAL_PLACE
set_dont_use $::env(DONT_USE_CELLS)
set variant $::env(GPX_VARIANT)
set block [ord::get_db_block]
if {[string match "*nocap*" $variant]} {
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
    }
  }
  puts "gpx: caps removed"
}
if {[regexp {cap(\d+)} $variant -> cap]} {
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      $blockage setMaxDensity $cap
    }
  }
  puts "gpx: caps set to $cap%"
}
if {[string match "*nohold*" $variant]} {
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "gpx: $count held cells released"
}
set args [list -density [place_density_with_lb_addon] -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -force_center_initial_place \
  -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF) -overflow $::env(GPX_OVERFLOW)]
if {[string match "*routability*" $variant]} {
  lappend args -routability_driven
}
set failed [catch {global_placement {*}$args} message]
puts "gpx: variant $variant failed $failed $message"
write_db $::env(RESULTS_DIR)/gpx_$variant.odb

# Legalize and route globally, to judge the placement by its overflow
source $::env(PLATFORM_DIR)/setRC.tcl
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
source [file join $::env(LEVEL_DIR) clear_keepout.tcl]
detailed_placement -max_displacement {5000 1000}
source $::env(FASTROUTE_TCL)
catch {global_route -congestion_iterations 10 -allow_congestion -verbose} message
puts "gpx: global route $message"
write_db $::env(RESULTS_DIR)/gpx_${variant}_grt.odb
