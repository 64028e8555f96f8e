# Window bank placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site 0.054

# Find the banks by master, in the order of their instance names
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  utl::error FLW 111 "Expected 8 fakeregfile_128x64 banks, found [llength $banks]"
}

# Put the banks in a row on the south edge, as four pairs. The first of each pair is mirrored
# (MY) so that both pin edges face one pin channel, which holds the pair's read-modify-write logic.
# The backs of neighbouring pairs are 2.16 um apart, room for the halos and nothing else.
set bank_width [expr {[[[$block findInst [lindex $banks 0]] getMaster] getWidth] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
# Raise the banks to a multiple of 2.16 um. Their pins lie 60 nm above a 48 nm step, so only an
# origin on the 48 nm step puts them on the M4 tracks (12 nm + 48 nm k), and 2.16 um is also a row
# pair. At the core's edge (1.08 um) every pin was half a track off, and the router failed there.
set bank_bottom [expr {ceil($core_bottom / 2.16 - 1e-6) * 2.16}]
set pair_pitch [expr {[$core dx] / double($dbu) / 4}]
set back_gap 2.16
set channel [expr {$pair_pitch - 2 * $bank_width - $back_gap}]
puts [format "macros: pair pitch %.2f um, pin channel %.2f um" $pair_pitch $channel]

foreach {mirrored upright} $banks pair {0 1 2 3} {
  set left [expr {$core_left + $pair * $pair_pitch + $back_gap / 2}]
  set right [expr {$left + $bank_width + $channel}]

  # Snap both to the site grid
  set left [expr {$core_left + round(($left - $core_left) / $site) * $site}]
  set right [expr {$core_left + round(($right - $core_left) / $site) * $site}]
  place_macro -macro_name $mirrored -location [list $left $bank_bottom] -orientation MY -exact
  place_macro -macro_name $upright -location [list $right $bank_bottom] -orientation R0 -exact
}

# Report the result
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macros: %s %s at (%.3f, %.3f) %s" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getPlacementStatus]]
}
