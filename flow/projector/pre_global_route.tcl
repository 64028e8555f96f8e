# Global routing set-up at the top

# Take the tree builder's non-default rules (double spacing) off the clock nets. With them, the
# router reached no end at the top: after each ten rounds it dropped the rule from a few clock nets
# (GRT-0273) and started again, and the tree has about 2,000 nets.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: non-default rules taken off $cleared nets"

# The layer margins are set at the floorplan from FASTROUTE_TCL and kept in the database; set them
# again here, so that a database from before a change to them routes with the current ones.
source $::env(FASTROUTE_TCL)

# Give global routing every track of M4 to M7, where FASTROUTE_TCL holds back a twentieth. Those
# layers carry the bus channel's long straight runs, with few vias and no cell pins, and elsewhere
# less than a fifth of their tracks is used. With the margin, the tenth route's channel stayed 13 to
# 16 tracks over from the 15th round on, all in the channel beside the lane pins at x 280 and 340 um,
# once the repeaters of the lane column gap had moved into it (below). The margin of M2 and M3,
# where the cells' pins are reached, stays.
set_global_routing_layer_adjustment M4-M7 0.0

# Give global routing up to 35 extra rounds to remove overflow, not the flow's 10. The eighth and
# ninth routes reached 0 after 14 and 15 rounds. The tenth route's placement, before the cap on the
# channel crossing (flow/projector/pre_global_place.tcl), still had 93 tracks over there after 35
# rounds, and swung between 9 and 31 edges up to round 60; with the cap it reached 0 within 35.
regsub -- {-congestion_iterations \d+} $::env(GLOBAL_ROUTE_ARGS) {-congestion_iterations 35} ::env(GLOBAL_ROUTE_ARGS)
puts "pre_global_route: global_route arguments $::env(GLOBAL_ROUTE_ARGS)"

# With power recovery off and no repair after global routing, the flow still wraps "nothing" in a
# global_route -start_incremental / -end_incremental pair. Skip that pair when nothing can change
# between its two calls.
set ::grt_incremental_noop [expr {$::env(RECOVER_POWER) == 0 && $::env(SKIP_INCREMENTAL_REPAIR)}]
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    set incremental [expr {[lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0}]
    if {$incremental && $::grt_incremental_noop} {
      puts "pre_global_route: global_route $args skipped, nothing changed since the route"
      return
    }
    ::grt_global_route {*}$args
  }
}

# Widen the detailed placer's search during repair, as after the tree (flow/scripts/pre_cts.tcl)
if {[info commands ::grt_detailed_placement] eq ""} {
  rename ::detailed_placement ::grt_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {5000 1000}
    }
    ::grt_detailed_placement {*}$args
  }
}

# Repair only setup on the global route. Its hold repair reached a floor after about 1,000 rounds
# (TNS -1.8 ns, worst -63.6 ps at a lane status capture) and then ran on for 1,000 more without
# gain; -max_iterations does not bound it. Hold stays as the tree's repair left it, with 10 ps of
# margin on placement parasitics, and the misses that remain after routing are listed.
if {[info commands ::grt_repair_timing] eq ""} {
  rename ::repair_timing ::grt_repair_timing
  proc ::repair_timing {args} {
    if {[lsearch -exact $args -hold] < 0 && [lsearch -exact $args -setup] < 0} {
      lappend args -setup
    }
    ::grt_repair_timing {*}$args
  }
}

# Move repeaters whose net would have to cross a lane sideways. Over a lane only M7 is free for the
# top, and M7 runs vertically, so a net with pins west and east of a lane, both level with it, has
# no path but a detour through the bus channel, which global routing does not search that far: two
# reset repeater nets across lane 2 left 516 edges of overflow on M2 in one trial. The resizer places
# repeaters along a straight line and the detailed placer sets them on the lane's edges. The net's
# driver, or else a repeater among its loads, goes into the bus channel at its own x, so that its
# wires can turn there; a moved cell's other net is checked in the next round.
source [file join [file dirname [info script]] geometry.tcl]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $lane_boxes] != 4} {
  utl::error FLW 221 "Found [llength $lane_boxes] lanes, not 4"
}

# The lane that a net has pins on both sides of, level with it, or ""
proc straddled_lane {net lane_boxes dbu} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  foreach lane $lane_boxes {
    lassign $lane name x1 y1 x2 y2
    set west 0
    set east 0
    foreach point $points {
      lassign $point x y
      if {$y < $y1 + 1.0 || $y > $y2 - 1.0} {
        continue
      }
      if {$x < $x1} {
        incr west
      } elseif {$x > $x2} {
        incr east
      }
    }
    if {$west && $east} {
      return $name
    }
  }
  return ""
}

proc is_power_net {net} {
  return [expr {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"}]
}

proc is_movable_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst getPlacementStatus] ne "FIRM" && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

set moved 0
for {set round 1} {$round <= 3} {incr round} {
  set moved_now 0
  foreach net [$block getNets] {
    if {[is_power_net $net] || [set lane [straddled_lane $net $lane_boxes $dbu]] eq ""} {
      continue
    }
    set repeater ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_movable_repeater [$iterm getInst]]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq ""} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_movable_repeater [$iterm getInst]]} {
          set repeater [$iterm getInst]
          break
        }
      }
    }
    if {$repeater eq ""} {
      continue
    }
    lassign [$repeater getLocation] x y
    if {abs($y - $bus_centre * $dbu) < 1.0 * $dbu} {
      continue
    }
    $repeater setLocation $x [expr {round($bus_centre * $dbu)}]
    incr moved_now
    puts [format "pre_global_route: round %d, %s of %s across %s moved from y %.2f to the bus channel at x %.2f um" \
      $round [$repeater getName] [$net getName] $lane [expr {$y / double($dbu)}] [expr {$x / double($dbu)}]]
  }
  if {$moved_now == 0} {
    break
  }
  incr moved $moved_now
  detailed_placement
}
# Move repeaters that stand in the gap between the lane columns, away from the bus channel, where
# nothing that they connect lies. The resizer buffers a net from the east strip to the west region
# along a straight line over the lanes, and the detailed placer sets the repeater over the gap on
# the gap's edge, level with the line. The moves above take the chain's ends into the channel, but
# this repeater stays, so the chain climbs the gap and comes back: on the tenth route, chains of the
# retirement controller stood 60 um north of the channel, and global routing took their nets round
# the lanes along the die's north edge (runs/projector_route_10.rst). Such a repeater goes into the
# channel at its own x. Only the resizer's long-wire repeaters move, and one that connects to a cell
# of the gap, a port or a clock stays where it is.
set gap_x1 [expr {[lindex $lane_x 0] + $lane_width}]
set gap_x2 [lindex $lane_x 1]
set channel_y1 [lindex $bus_channel 0]
set channel_y2 [lindex $bus_channel 1]
proc in_gap_outside_channel {x y} {
  upvar gap_x1 gap_x1 gap_x2 gap_x2 channel_y1 channel_y1 channel_y2 channel_y2
  return [expr {$x > $gap_x1 - 0.5 && $x < $gap_x2 + 0.5 && ($y < $channel_y1 - 0.5 || $y > $channel_y2 + 0.5)}]
}
set gap_moved 0
foreach inst [$block getInsts] {
  if {![is_movable_repeater $inst] || ![regexp {^wire\d+$} [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {![in_gap_outside_channel $x $y]} {
    continue
  }
  set local 0
  set signal 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_power_net $net]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      set local 1
    }
    incr signal
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set other_box [[$other getInst] getBBox]
      if {[[[$other getInst] getMaster] isBlock]} {
        lassign [$other getAvgXY] found other_x other_y
        set other_x [expr {$other_x / double($dbu)}]
        set other_y [expr {$other_y / double($dbu)}]
      } else {
        set other_x [expr {([$other_box xMin] + [$other_box xMax]) / 2.0 / $dbu}]
        set other_y [expr {([$other_box yMin] + [$other_box yMax]) / 2.0 / $dbu}]
      }
      if {[in_gap_outside_channel $other_x $other_y]} {
        set local 1
      }
    }
  }
  if {$local || $signal < 2} {
    continue
  }
  $inst setLocation [$box xMin] [expr {round(($bus_centre - 0.135) * $dbu)}]
  incr gap_moved
  puts [format "pre_global_route: %s moved from the lane column gap at (%.2f, %.2f) to the bus channel" [$inst getName] $x $y]
}
if {$gap_moved} {
  detailed_placement
}
puts "pre_global_route: $gap_moved repeaters moved from the lane column gap into the bus channel"

# Name what is left after legalization
set left {}
foreach net [$block getNets] {
  if {![is_power_net $net] && [set lane [straddled_lane $net $lane_boxes $dbu]] ne ""} {
    lappend left "[$net getName] ($lane)"
  }
}
puts "pre_global_route: $moved repeaters moved into the bus channel, [llength $left] nets still straddle a lane: [join $left {, }]"
