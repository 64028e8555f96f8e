# Projector clock structure
source [file join [file dirname [info script]] .. scripts pre_cts.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set db [ord::get_db]
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set lane_gap [list [expr {[lindex $lane_x 0] + $lane_width}] [lindex $lane_x 1]]
set bus_middle [expr {([lindex $bus_channel 0] + [lindex $bus_channel 1]) / 2.0}]

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Name the region of a point: the west region, the east strip, the gap between the lane columns
# south and north of the bus channel, and the bus channel's west and east halves
proc clock_region {x y} {
  upvar #0 ::clock_geometry geometry
  lassign [dict get $geometry gap] gap_west gap_east
  lassign [dict get $geometry channel] channel_south channel_north
  if {$x < [dict get $geometry west]} {
    return west
  }
  if {$x >= [dict get $geometry east]} {
    return east
  }
  if {$x >= $gap_west && $x <= $gap_east && $y < $channel_south - 2.0} {
    return gap_south
  }
  if {$x >= $gap_west && $x <= $gap_east && $y > $channel_north + 2.0} {
    return gap_north
  }
  if {$x < ($gap_west + $gap_east) / 2.0} {
    return channel_west
  }
  return channel_east
}
set ::clock_geometry [dict create gap $lane_gap channel $bus_channel west [lindex $lane_x 0] \
  east [expr {[lindex $lane_x 1] + $lane_width}]]

# Place a new cell at a point in um; the legalizer moves it onto a free site after the tree
proc new_clock_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [to_dbu [expr {$x - [to_um [$master getWidth]] / 2.0}]] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Return a new buffer's output net, with the buffer fed from a net
proc clock_buffer {master name x y input} {
  set inst [new_clock_cell $master $name $x $y]
  set output [new_clock_net ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Gated nets behind a clock gate's output, gates behind gates included
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend found $gated {*}[gated_nets $gated]
      }
    }
  }
  return $found
}

# Move each clock gate to the middle of its registers, so that its gated branch stays short
set moved_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  incr moved_gates
}
puts "clock_structure: $moved_gates clock gates moved to the middle of their registers"

# Build each clock's trunk and taps. The trunk runs north from the clock pin up the gap between the
# lane columns, one buffer every trunk pitch, as far as its northernmost tap. Each register region,
# the slab macros and each lane clock pin hang on a tap of their own, so that the taps can be
# delayed one by one after the tree to balance them.
set trunk_pitch $::env(CTS_TRUNK_PITCH)
set lane_master_name [$lane_master getName]
set tree_nets {}
set gated_all {}
set ::clock_taps {}
foreach clock_port {clk_core clk_noc} {
  set port [$block findBTerm $clock_port]
  set root [$port getNet]
  if {$root eq "NULL"} {
    utl::error FLW 301 "Clock port $clock_port drives no net"
  }

  # Start below a port buffer, if placement left one
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[lindex $loads 0] getInst] findITerm Y]
    set root [$root getNet]
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set trunk_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]

  # Sort the loads into regions, slab macros and lanes
  set groups {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $lane_master_name} {
      dict lappend groups lane:[$inst getName] $iterm
    } elseif {[$master isBlock]} {
      dict lappend groups slab $iterm
    } else {
      lassign [inst_centre $inst] x y
      dict lappend groups [clock_region $x $y] $iterm
    }
  }

  # Anchor each group on the trunk: a region with its own half of the gap at its middle, all others
  # where the trunk crosses the bus channel
  set anchors {}
  dict for {group pins} $groups {
    set anchor $bus_middle
    if {$group in {gap_south gap_north}} {
      set ys {}
      foreach iterm $pins {
        lappend ys [lindex [inst_centre [$iterm getInst]] 1]
      }
      set anchor [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    dict set anchors $group $anchor
  }
  set top [tcl::mathfunc::max {*}[dict values $anchors]]
  set stops [expr {int(ceil(($top - 4.0) / $trunk_pitch)) + 1}]

  # Trunk buffers, each driving the next
  set trunk {}
  set feed $root
  for {set stop 0} {$stop < $stops} {incr stop} {
    set y [expr {4.0 + $stop * ($top - 4.0) / max(1, $stops - 1)}]
    set feed [clock_buffer $trunk_master ${clock_port}_trunk_$stop $trunk_x $y $feed]
    lappend trunk [list $y $feed]
  }

  # Taps: one buffer a group, fed from the trunk stop nearest its anchor
  set tap_offset 3.0
  dict for {group pins} $groups {
    set anchor [dict get $anchors $group]
    set nearest [lindex [lsort -real -index 0 [lmap stop $trunk {list [expr {abs([lindex $stop 0] - $anchor)}] [lindex $stop 1]}]] 0 1]
    set name ${clock_port}_tap_[string map {: _ . _ / _} $group]
    set x $trunk_x
    set y [lindex [lindex $trunk [lsearch -exact -index 1 $trunk $nearest]] 0]
    if {[string match lane:* $group]} {
      lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
      set x [to_um $pin_x]
      set y [expr {[to_um $pin_y] + ([to_um $pin_y] < $bus_middle ? 1.0 : -2.0)}]
    }

    # Put the taps of the west region, the slab macros and the east strip at the ends of the bus
    # channel, fed along it. From a tap on the trunk the tree builder ran its first branches straight
    # across a lane, where the top has no horizontal layer, and global routing overflowed on them.
    if {$group in {west slab}} {
      set x [expr {[lindex $lane_x 0] - $tap_offset}]
      set y $bus_middle
    } elseif {$group eq "east"} {
      set x [expr {$lane_east + $tap_offset}]
      set y $bus_middle
    }
    set net [clock_buffer $trunk_master $name $x $y $nearest]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    dict set ::clock_taps $name [list $clock_port $group]
    if {![string match lane:* $group]} {
      lappend tree_nets [$net getName]
      foreach gated [gated_nets $net] {
        lappend gated_all $gated
      }
    }
    puts [format "clock_structure: %s %-16s %5d sinks, tap at %.1f %.1f um" $clock_port $group [llength $pins] $x $y]
  }
  puts [format "clock_structure: %s trunk of %d buffers at x %.1f um up to y %.1f um" $clock_port $stops $trunk_x $top]
}

# Give the gated nets plain names. The tree builder looks its nets up by name through the timer,
# which does not find synthesis names that hold a hierarchy separator (CTS-0056). The nets are taken
# in the order of their synthesis names: sorted as database handles, which are memory addresses, the
# numbering and with it the tree changed from run to run (a clean checkout's tree stage gave another
# tree than the kept build's, on the same placement).
set gated_by_name [dict create]
foreach gated $gated_all {
  dict set gated_by_name [$gated getName] $gated
}
set renamed 0
foreach gated_name [lsort [dict keys $gated_by_name]] {
  set gated [dict get $gated_by_name $gated_name]
  if {[regexp {[/\\]} [$gated getName]]} {
    $gated rename clock_gated_$renamed
    incr renamed
  }
  lappend tree_nets [$gated getName]
}
puts "clock_structure: $renamed gated nets renamed"

# Build the trees below the taps alone. The trunk and the lane taps are left as placed, and each
# listed net gets its own tree, clustered with a bounded diameter.
set cts_args [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [lsort -unique $tree_nets]]
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  lappend cts_args -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
set ::env(CTS_ARGS) $cts_args
puts "clock_structure: [llength [lsort -unique $tree_nets]] nets get a tree of their own"
