# Projector floorplan
set scripts [file normalize [file join [file dirname [info script]] .. scripts]]
source $scripts/pins.tcl
source $scripts/utilization.tcl

source [file join [file dirname [info script]] geometry.tcl]
set tech [ord::get_db_tech]

# Check the outline against the utilization target
report_utilization_estimate $::env(UTILIZATION_TARGET)

# Reserve the northeast corner for the fuse bank: no cells, and no wires on any layer, the supply
# grid included. Rows that reach into it are cut back to its west edge, so that no tap or end cap
# lands there either.
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x1 keep_y1 keep_x2 keep_y2
odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keep_x1 $keep_y1 $keep_x2 $keep_y2
  }
}

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box xMax] <= $keep_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($keep_x1 - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  }
  incr cut
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um, %d rows cut back" {*}$keepout $cut]

# Cap cell density in the channels between the lanes at 10% during global placement. The lanes face
# all their pins into the bus channel, and the placer otherwise packs the top's logic there and into
# the gap between the lane columns, which leaves no room to route. At 30% the limiter, the shadow set
# and the decoder still spread along the channel and global routing overflowed there
# (runs/projector_route_2.rst). Logic that does not feed a lane pin then moves to the west region and
# the east strip.
set channel_density 10
set lane_top [expr {[lindex $lane_y 1] + $lane_height}]
create_blockage -region [list [lindex $lane_x 0] [lindex $bus_channel 0] $lane_east [lindex $bus_channel 1]] -max_density $channel_density
create_blockage -region [list [expr {[lindex $lane_x 0] + $lane_width}] [lindex $lane_y 0] [lindex $lane_x 1] $lane_top] -max_density $channel_density
puts [format "floorplan: bus channel y %.3f to %.3f um and lane gap x %.3f to %.3f um capped at %d%%" \
  {*}$bus_channel [expr {[lindex $lane_x 0] + $lane_width}] [lindex $lane_x 1] $channel_density]

# Input stream on the west edge, at mid-height, where the slab array leaves a gap for the
# input FIFO and the decoder
place_pin_groups west M4 [expr {[lindex $slab_gap 0] + 0.5}] [expr {[lindex $slab_gap 1] - 0.5}] {
  {s_axis_tvalid s_axis_tlast s_axis_tready}
  {s_axis_tdata*}
}

# Output stream on the east edge, south of the keep-out
place_pin_groups east M4 40.0 150.0 {
  {m_axis_tvalid m_axis_tlast m_axis_tready}
  {m_axis_tdata*}
}

# Return exact-match patterns for bits first..last of a bus
proc bus_bits {name first last} {
  set patterns {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend patterns "$name\\\[$bit\\\]"
  }
  return $patterns
}

# Scan chains on the south edge below the slab array (top chains 0 to 7 and the west lanes'
# chains 8 to 15) and below the east strip (east lanes' chains 16 to 23). Clocks, resets and
# scan enable come in through the gap between the lane columns, which runs the full height.
place_pin_groups south M5 2.0 98.0 [list \
  [concat [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]] \
  [concat [bus_bits scan_in 8 15] [bus_bits scan_out 8 15]]]
set lane_gap_west [expr {[lindex $lane_x 0] + $lane_width}]
place_pin_groups south M5 [expr {$lane_gap_west + 1.0}] [expr {$lane_gap_west + 9.4}] {
  {clk_noc noc_rst_n}
  {scan_en}
  {clk_core core_rst_n}
} 4
place_pin_groups south M5 [expr {$die_width - 52.0}] [expr {$die_width - 2.0}] [list \
  [concat [bus_bits scan_in 16 23] [bus_bits scan_out 16 23]]]
check_pins_placed
