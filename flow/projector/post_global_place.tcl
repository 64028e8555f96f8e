# Global placement wrap-up at the top

# Lift the density caps on the channels before legalization. The detailed placer takes a partial
# blockage as a hard one and would search for a place outside the channel for every cell in it.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "post_global_place: $lifted channel density caps lifted"

# Release the cells held through global placement, so that legalization can move them onto
# free sites
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "post_global_place: $released held cells released"

source [file join [file dirname [info script]] clear_keepout.tcl]

# Stitch the scan chains
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
