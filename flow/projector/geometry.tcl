# Projector floorplan geometry
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Round up or down to a grid, in um
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Take the partition and macro outlines from their LEFs
set lane_master [[ord::get_db] findMaster lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set slab_master [[ord::get_db] findMaster fakeram_256x64]
set slab_width [expr {[$slab_master getWidth] / double($dbu)}]
set slab_height [expr {[$slab_master getHeight] / double($dbu)}]

# Slab columns, west to east. Columns 0 and 2 are mirrored, so each pair turns its pins into one
# shared channel, and columns 1 and 2 stand back to back. Macro x stays on 0.432 um (sites and M5
# tracks) and y on 4.32 um (M4 tracks, which the pins sit on, and row pairs).
set slab_columns {}
set x [snap_up 2.0 0.432]
foreach {orient gap} {MY 11.0 R0 2.0 MY 11.0 R0 0.0} {
  lappend slab_columns [list $x $orient]
  set x [snap_up [expr {$x + $slab_width + $gap}] 0.432]
}
set slab_east [expr {[lindex $slab_columns end 0] + $slab_width}]

# Lane grid: 2 x 2 east of the slab array, with the bus channel between the rows
set lane_channel 11.88
set lane_column_gap 10.368
set lane_x [list [snap_up [expr {$slab_east + 11.3}] 0.432]]
lappend lane_x [expr {[lindex $lane_x 0] + $lane_width + $lane_column_gap}]
set lane_y [list 2.16 [expr {2.16 + $lane_height + $lane_channel}]]
set bus_channel [list [expr {[lindex $lane_y 0] + $lane_height}] [lindex $lane_y 1]]
set lane_east [expr {[lindex $lane_x 1] + $lane_width}]
set keepout [list [expr {$die_width - 50.0}] [expr {$die_height - 40.0}] $die_width $die_height]

# Slab rows: two macros below and two above a gap at mid-height, centred on the bus channel, which
# holds the input FIFO, the decoder and the E2 select
set bus_centre [expr {([lindex $bus_channel 0] + [lindex $bus_channel 1]) / 2.0}]
set slab_lower [snap_down [expr {$bus_centre - 12.0 - 2 * $slab_height}] 4.32]
set slab_upper [snap_up [expr {$bus_centre + 12.0}] 4.32]
# The two macros of a pair stand 4.32 um apart (the common step of M4 tracks and row pairs), not abutted: the
# macro's lowest pin, rd_out[0], lies on M4 0.048 um above its outline, so the M4 obstruction of an
# abutted neighbour stood too close to its wire, a spacing violation that the router could never
# clear (eight, one at each pair, in every round of the sixth route). The inner macros keep their
# place beside the gap; the outer ones move out.
set slab_pair_gap 4.32
set slab_rows [list [expr {$slab_lower - $slab_pair_gap}] [expr {$slab_lower + $slab_height}] \
  $slab_upper [expr {$slab_upper + $slab_height + $slab_pair_gap}]]
set slab_gap [list [expr {$slab_lower + 2 * $slab_height}] $slab_upper]

# Stop on an outline that the grid does not fit
if {[lindex $lane_y 1] + $lane_height > $die_height || [lindex $slab_rows 3] + $slab_height > $die_height} {
  utl::error FLW 201 "The lane rows need [expr {[lindex $lane_y 1] + $lane_height}] um of height, the die has $die_height"
}
if {$lane_east + 2.0 > [lindex $keepout 0]} {
  utl::error FLW 202 "The northeast lane ends at $lane_east um, within 2 um of the keep-out at [lindex $keepout 0] um"
}
if {[lindex $lane_x 0] - $slab_east > 12.0 || [lindex $keepout 0] - $lane_east > 12.0} {
  utl::error FLW 203 "A channel beside the lanes is wider than 12 um"
}
