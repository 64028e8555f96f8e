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

# Hold each merge register's own input multiplexer with it. The tenth route's global placement left
# the registers at the pins but put 110 of the 128 east merge multiplexers in the east strip, so lanes
# 2 and 3's drain wires ran to the strip and back, and global routing of the channel's east end
# still overflowed after 20 extra rounds. The ninth route's placement had kept them at the pins.
proc merge_fanin {inst depth} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      set master [$driver getMaster]
      if {[$other getIoType] ne "OUTPUT" || [$driver getPlacementStatus] eq "FIRM" || [$master isBlock]
          || ![string match "u_drain_arbiter/*" [$driver getName]] || [string match "*DFF*" [$master getName]]
          || [string match "*SDF*" [$master getName]]} {
        continue
      }
      lappend cells $driver
      if {$depth > 1} {
        lappend cells {*}[merge_fanin $driver [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}
set merge_cells 0
foreach inst [$block getInsts] {
  if {![string match "u_drain_arbiter/west_data*" [$inst getName]] && ![string match "u_drain_arbiter/arrival_data*" [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] register_x register_y
  foreach cell [lsort -unique [merge_fanin $inst 3]] {
    $cell setLocation $register_x $register_y
    $cell setPlacementStatus FIRM
    incr merge_cells
  }
}
if {$merge_cells < 500} {
  utl::error FLW 213 "Only $merge_cells drain merge multiplexer cells found"
}
puts "pre_global_place: $merge_cells drain merge multiplexer cells held with their registers"

# Hold the register file, with the shadow read word that it reads, in the column between the slab
# array and the west lanes, level with the bus channel. Global placement otherwise put 1,304 of its
# cells in the east strip, beside the reply's consumer, and about 100 of its inputs from the decoder,
# the shadow set, the slot table and the pass control ran the length of the bus channel
# (runs/projector_census_1.rst). From the column only its reply and a few status bits cross. The
# cells are laid out row by row at a density of 45%, because the placer's own region support kept
# its overflow at 1.04 for 2,000 rounds, and held cells that overlap would overfill their bins.
# Global placement then filled the column's free sites with the cone limiter and the pass control,
# which read the registers, to 73% and 18.8 signal pins a um2, and the fifth route's detailed router
# left 7,118 of its 7,150 violations there (runs/projector_route_5.rst). The column's total density
# is therefore capped as well, at PLACE_COLUMN_CAP percent.
set held_members {}
set held_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_register_file*" $name] || [string match "u_pass_engine.u_geometry_shadow/read_word*" $name]} {
    lappend held_members $inst
    set held_area [expr {$held_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / ($dbu * $dbu)}]
  }
}
if {[llength $held_members] < 100} {
  utl::error FLW 212 "Only [llength $held_members] register file cells found"
}
set held_density [expr {$::env(PLACE_COLUMN_DENSITY) / 100.0}]
set column_x1 [snap_up [expr {$slab_east + 1.3}] 0.054]
set column_x2 [snap_down [expr {[lindex $lane_x 0] - 0.5}] 0.054]
set row_height 0.27
set column_rows [expr {int(ceil($held_area / $held_density / ($column_x2 - $column_x1) / $row_height))}]
set row_first [expr {int(floor(($channel_middle - $column_rows * $row_height / 2) / $row_height))}]
set row $row_first
set cursor [expr {round($column_x1 * $dbu)}]
# Order the held cells by their connections before laying them out: start from name order, then for
# 40 rounds move each cell to the mean rank of the cells that share a net with it (nets joining 2 to
# 32 held cells) and rank again. Name order put the registers of one word together, so the read
# multiplexers of each bit ran the column's whole height.
set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $held_members]
set count [llength $members]
set index {}
for {set i 0} {$i < $count} {incr i} {
  dict set index [[lindex $members $i] getName] $i
}
set groups {}
set seen {}
foreach inst $members {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set list {}
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {[dict exists $index $other_name]} {
        lappend list [dict get $index $other_name]
      }
    }
    set list [lsort -unique -integer $list]
    if {[llength $list] >= 2 && [llength $list] <= 32} {
      lappend groups $list
    }
  }
}
proc held_spread {groups pos} {
  set total 0
  foreach list $groups {
    set ranks {}
    foreach m $list {
      lappend ranks [lindex $pos $m]
    }
    set total [expr {$total + [tcl::mathfunc::max {*}$ranks] - [tcl::mathfunc::min {*}$ranks]}]
  }
  return $total
}
set pos {}
for {set i 0} {$i < $count} {incr i} {
  lappend pos $i
}
set spread_before [held_spread $groups $pos]
for {set round 0} {$round < 40} {incr round} {
  set sum $pos
  set weight [lrepeat $count 1.0]
  foreach list $groups {
    set total 0.0
    foreach m $list {
      set total [expr {$total + [lindex $pos $m]}]
    }
    set k [llength $list]
    foreach m $list {
      lset sum $m [expr {[lindex $sum $m] + ($total - [lindex $pos $m]) / ($k - 1)}]
      lset weight $m [expr {[lindex $weight $m] + 1.0}]
    }
  }
  set keyed {}
  for {set i 0} {$i < $count} {incr i} {
    lappend keyed [list [expr {[lindex $sum $i] / [lindex $weight $i]}] $i]
  }
  set rank 0
  foreach entry [lsort -real -index 0 $keyed] {
    lset pos [lindex $entry 1] $rank
    incr rank
  }
}
set ordered [lrepeat $count ""]
for {set i 0} {$i < $count} {incr i} {
  lset ordered [lindex $pos $i] [lindex $members $i]
}
puts [format "pre_global_place: held cells ordered by connection, %d nets, rank spread %d in name order, %d after" \
  [llength $groups] $spread_before [held_spread $groups $pos]]
foreach inst $ordered {
  set width [[$inst getMaster] getWidth]
  if {$cursor + $width > round($column_x2 * $dbu)} {
    incr row
    set cursor [expr {round($column_x1 * $dbu)}]
  }
  $inst setLocation $cursor [expr {round($row * $row_height * $dbu)}]
  $inst setPlacementStatus FIRM
  set cursor [expr {$cursor + round($width / $held_density / 54.0) * 54}]
}
puts [format "pre_global_place: %d register file cells (%.1f um2) held in x %.3f to %.3f um, y %.3f to %.3f um" \
  [llength $held_members] $held_area $column_x1 $column_x2 [expr {$row_first * $row_height}] [expr {($row + 1) * $row_height}]]
set column_cap $::env(PLACE_COLUMN_CAP)
set column_y1 [expr {$row_first * $row_height - 5.0}]
set column_y2 [expr {($row + 1) * $row_height + 5.0}]
create_blockage -region [list [expr {$slab_east + 0.2}] $column_y1 [expr {[lindex $lane_x 0] - 0.2}] $column_y2] \
  -max_density $column_cap
puts [format "pre_global_place: column x %.3f to %.3f um, y %.3f to %.3f um capped at %d%%" \
  [expr {$slab_east + 0.2}] [expr {[lindex $lane_x 0] - 0.2}] $column_y1 $column_y2 $column_cap]

# Cap cell density in the east slab pin channel north of the slab gap, between slab columns 2 and 3.
# Its cells reach their neighbours in the register-file column only over slab column 3, on M5 and
# above. Trial Q's placement put 388 slot-table cells in one 10 um bin there (x 70 to 80 um, y 150 to
# 160 um): 69% of the channel's area and 20.5 signal pins a um2 after the tree. 1,196 of the 1,203
# violations left after the detailed router's round 5 lay in that bin, while the lower half of the
# channel, at 17 pins a um2 but with no wires over the macro, had none.
set pin_channel_cap 40
set pin_channel_x1 [expr {[lindex $slab_columns 2 0] + $slab_width + 0.2}]
set pin_channel_x2 [expr {[lindex $slab_columns 3 0] - 0.2}]
create_blockage -region [list $pin_channel_x1 [lindex $slab_gap 1] $pin_channel_x2 [expr {$die_height - 1.0}]] \
  -max_density $pin_channel_cap
puts [format "pre_global_place: east pin channel x %.3f to %.3f um, y %.3f to %.3f um capped at %d%%" \
  $pin_channel_x1 $pin_channel_x2 [lindex $slab_gap 1] [expr {$die_height - 1.0}] $pin_channel_cap]

# Cap cell density where the bus channel crosses the gap between the lane columns. Every net along
# the channel passes there, and the tenth route's placement put 222 cells in its 10 um bin (144 on
# the ninth route), so global routing ended with 93 tracks over there and sent long nets round the
# lanes along the die's south edge.
set crossing_cap 30
set crossing_x1 [expr {[lindex $lane_x 0] + $lane_width - 5.0}]
set crossing_x2 [expr {[lindex $lane_x 1] + 25.0}]
create_blockage -region [list $crossing_x1 [lindex $bus_channel 0] $crossing_x2 [lindex $bus_channel 1]] \
  -max_density $crossing_cap
puts [format "pre_global_place: channel crossing x %.3f to %.3f um, y %.3f to %.3f um capped at %d%%" \
  $crossing_x1 $crossing_x2 {*}$bus_channel $crossing_cap]

# Cap cell density at the west end of the slab gap, where the input stream enters. The tree stage
# adds a delay cell to every clk_noc scan flop there and about three to every stream input, which
# took the end from 55% after placement to 75% and 10 um bins to 91% after the tree.
set stream_end [expr {$::env(PLACE_STREAM_END_WIDTH) + 0.0}]
set stream_density $::env(PLACE_STREAM_END_DENSITY)
create_blockage -region [list 0.864 [lindex $slab_gap 0] $stream_end [lindex $slab_gap 1]] -max_density $stream_density
puts [format "pre_global_place: slab gap x 0.864 to %.3f um, y %.3f to %.3f um capped at %d%%" \
  $stream_end {*}$slab_gap $stream_density]
