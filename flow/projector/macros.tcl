# Projector macro placement
source [file join [file dirname [info script]] geometry.tcl]

# Collect the slab macros by slot and the lanes by index. Names from the hierarchy keep their
# escaped brackets (slot\[3\]).
set slabs {}
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {slot\\?\[(\d+)\\?\]} $name -> slot]} {
    dict set slabs $slot $name
  } elseif {$master eq "lane" && [regexp {u_lane(\d)$} $name -> index]} {
    dict set lanes $index $name
  }
}
if {[dict size $slabs] != 16 || [dict size $lanes] != 4} {
  utl::error FLW 211 "Expected 16 slab macros and 4 lanes, found [dict size $slabs] and [dict size $lanes]"
}

# Place slot 4c + r in column c, row r (south to north). place_macro snaps the origin to the
# tracks, so the pins of mirrored copies stay on track.
foreach slot [lsort -integer [dict keys $slabs]] {
  lassign [lindex $slab_columns [expr {$slot / 4}]] x orient
  set y [lindex $slab_rows [expr {$slot % 4}]]
  place_macro -macro_name [dict get $slabs $slot] -location [list $x $y] -orientation $orient
}

# Place the lanes: 0 and 2 in the south row, 1 and 3 mirrored about x in the north row, so that
# the pins of all four face the bus channel
foreach index {0 1 2 3} {
  set x [lindex $lane_x [expr {$index / 2}]]
  set y [lindex $lane_y [expr {$index % 2}]]
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  place_macro -macro_name [dict get $lanes $index] -location [list $x $y] -orientation $orient
}

# Report each macro's place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macros: %-48s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
puts [format "macros: bus channel y %.3f to %.3f um, slab array ends at x %.3f um" {*}$bus_channel $slab_east]
