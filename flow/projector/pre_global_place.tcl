# Global placement set-up at the top
source [file join [file dirname [info script]] geometry.tcl]

# Hold the drain merge registers at the lane pins through global placement. West lanes' beats are
# merged at the pins of lanes 0 and 1, and merged again with lanes 2 and 3 at theirs, so that one
# beat of wires runs along the bus channel. Global placement otherwise pulls these registers into
# the east strip, and both lanes' 128 drain wires run the length of the channel's east end.
set channel_middle [expr {([lindex $bus_channel 0] + [lindex $bus_channel 1]) / 2.0}]
set anchored 0
foreach {pattern lane} {u_drain_arbiter/west_data* u_lane0 u_drain_arbiter/arrival_data* u_lane2} {
  set lane_inst [$block findInst $lane]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![regexp {_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      continue
    }
    set pin [$lane_inst findITerm "drn_data\[$bit\]"]
    lassign [$pin getAvgXY] found pin_x pin_y
    set row_offset [expr {(($bit % 8) - 4) * 0.54}]
    $inst setLocation $pin_x [expr {round(($channel_middle + $row_offset) * $dbu)}]
    $inst setPlacementStatus FIRM
    incr anchored
  }
}
puts "pre_global_place: $anchored drain merge registers held at the lane pins"

# Hold the shadow set's read word at the west end of the bus channel. The register file that reads
# it sits in the east strip, and global placement otherwise pulls some of its bits, with their
# selects from all 1,024 shadow bits, into the channel.
set west_gap_middle [expr {($slab_east + [lindex $lane_x 0]) / 2.0}]
set held 0
foreach inst [$block getInsts] {
  if {![string match "u_pass_engine.u_geometry_shadow/read_word*" [$inst getName]] || ![regexp {read_word\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  set row_offset [expr {(($bit % 16) - 8) * 0.54}]
  $inst setLocation [expr {round($west_gap_middle * $dbu)}] [expr {round(($channel_middle + $row_offset) * $dbu)}]
  $inst setPlacementStatus FIRM
  incr held
}
puts "pre_global_place: $held shadow read word registers held at the west end of the bus channel"
