# Clock nets split where an edge is too slow (sourced by post_cts.tcl, after the tree is built and
# before it is balanced)
#
# Sign-off holds every register clock pin to 60 ps of slew at TT, and the macro's Liberty view holds
# its clock pin to 227 ps. On the global route of the seventh route's first build (placement
# parasitics, TT, scratch probe) 51 clock pins were over 60 ps, on three kinds of net: the slab
# macros' two leaves, where one BUFx8 drives eight macro clock pins of 25 fF each over 75 x 90 um
# (241 to 393 ps); leaves of the E2 payload registers' gated tree that run 68 to 134 um (78 to
# 145 ps), one of them behind a repeater that the tree builder's own wire repair added; and the
# clock pins of two voxel gates and one E3 gate (60 to 93 ps).
#
# Each clock net with a register, clock gate or macro clock pin over 45 ps at SS
# (slower than TT, so the SS figure bounds the TT one) has its sinks grouped: each macro alone, and
# the rest in groups no wider or taller than 20 um. Each group gets a buffer of its
# own beside it, fed from the net, and a group farther than 50 um from the net's
# driver gets repeaters on the way, one every 50 um. A net whose sinks form one group
# near its driver has its driver made the strongest clock buffer instead, if it is a buffer. The
# balance that follows pads the other leaves to the new buffer level, and the legalizer places the
# new cells.

# Limit at SS (ps), group size (um) and repeater step (um)
set clock_split_limit 45
set clock_split_group 20
set clock_split_reach 50
set block [ord::get_db_block]
set clock_split_dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
sta::worst_slack_cmd max
set clock_split_small [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set clock_split_large [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set clock_split_strongest [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach master [list $clock_split_small $clock_split_large $clock_split_strongest] {
  if {$master eq "NULL"} {
    error "clock_split: a clock buffer master is missing from the library"
  }
}

# Worst slew at a pin over both edges and every corner, in ps; a pin that the timer cannot find
# stops the repair
proc clock_split_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "clock_split: the timer has no pin $name"
  }
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# A clock pin that sign-off holds to the slew limit: a register's, a clock gate's or a macro's
proc clock_split_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc clock_split_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A new buffer at x, y (dbu), its input on net_in; returns its output net
proc clock_split_buffer {master net_in x y} {
  upvar #0 clock_split_count count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master "clock_split_buffer_$count"]
  $inst setLocation [expr {max(0, round($x - [$master getWidth] / 2))}] [expr {max(0, round($y))}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_split_net_$count"]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getName] {
      A { $iterm connect $net_in }
      Y { $iterm connect $net }
    }
  }
  incr count
  return $net
}

# Nets with a register, gate or macro clock pin over the limit, with the worst such slew
set ::clock_split_count 0
set slow_nets {}
set worst_before 0.0
set slow_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_split_is_sink $iterm]} {
      set slew [clock_split_slew $iterm]
      if {$slew > $clock_split_limit} {
        incr slow_pins
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > $clock_split_limit} {
    lappend slow_nets [list $net $worst]
  }
  set worst_before [expr {max($worst_before, $worst)}]
}
puts [format "clock_split: %d register, gate and macro clock pins on %d nets over %.0f ps at SS, worst %.1f ps" \
  $slow_pins [llength $slow_nets] $clock_split_limit $worst_before]

set group_dbu [expr {$clock_split_group * $clock_split_dbu}]
set reach_dbu [expr {$clock_split_reach * $clock_split_dbu}]
set resized 0
foreach entry $slow_nets {
  lassign $entry net worst
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} {
    puts "clock_split: [$net getName] has no driving cell, left as it is"
    continue
  }
  lassign [clock_split_pin_xy $driver] driver_x driver_y

  # Group the sinks: macros alone, the rest greedily in x order within the group box
  set groups {}
  set rest {}
  foreach iterm $sinks {
    lassign [clock_split_pin_xy $iterm] x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend groups [list [list $iterm] $x $y $x $y 1]
    } else {
      lappend rest [list $iterm $x $y]
    }
  }
  set rest [lsort -integer -index 1 $rest]
  while {[llength $rest] > 0} {
    lassign [lindex $rest 0] first x0 y0
    set members [list $first]
    set x1 $x0
    set y1 $y0
    set y2 $y0
    set left {}
    foreach entry_rest [lrange $rest 1 end] {
      lassign $entry_rest iterm x y
      if {$x - $x0 <= $group_dbu && max($y2, $y) - min($y1, $y) <= $group_dbu} {
        lappend members $iterm
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set y2 [expr {max($y2, $y)}]
      } else {
        lappend left $entry_rest
      }
    }
    lappend groups [list $members $x0 $y1 $x1 $y2 0]
    set rest $left
  }

  # One group beside its driver: make the driver stronger instead
  if {[llength $groups] == 1} {
    lassign [lindex $groups 0] members gx0 gy0 gx1 gy1 macro
    set distance [expr {abs(($gx0 + $gx1) / 2 - $driver_x) + abs(($gy0 + $gy1) / 2 - $driver_y)}]
    if {$distance <= $reach_dbu / 2} {
      set inst [$driver getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [$inst getMaster] ne $clock_split_strongest} {
        $inst swapMaster $clock_split_strongest
        incr resized
        puts [format "clock_split: %s (%.1f ps) driver %s made %s" [$net getName] $worst [$inst getName] \
          [$clock_split_strongest getName]]
      } else {
        puts [format "clock_split: %s (%.1f ps) has one group beside its driver %s, left as it is" \
          [$net getName] $worst [[$driver getInst] getName]]
      }
      continue
    }
  }

  set added_before $::clock_split_count
  foreach group $groups {
    lassign $group members gx0 gy0 gx1 gy1 macro
    if {$macro} {
      # Beside the macro's pin, on the side away from the macro
      set inst [[lindex $members 0] getInst]
      set box [$inst getBBox]
      set gx [expr {$gx0 < ([$box xMin] + [$box xMax]) / 2 ? $gx0 - 500 : $gx0 + 500}]
      set gy $gy0
      set master $clock_split_large
    } else {
      set gx [expr {($gx0 + $gx1) / 2}]
      set gy [expr {($gy0 + $gy1) / 2}]
      set master [expr {[llength $members] > 12 ? $clock_split_large : $clock_split_small}]
    }
    # Repeaters from the driver towards the group, one every reach
    set feed $net
    set distance [expr {abs($gx - $driver_x) + abs($gy - $driver_y)}]
    set steps [expr {int(floor($distance / double($reach_dbu)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {$step / double($steps + 1)}]
      set feed [clock_split_buffer $clock_split_large $feed \
        [expr {$driver_x + ($gx - $driver_x) * $fraction}] [expr {$driver_y + ($gy - $driver_y) * $fraction}]]
    }
    set out [clock_split_buffer $master $feed $gx $gy]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $out
    }
  }
  puts [format "clock_split: %s (%.1f ps, %d sinks) split into %d groups with %d buffers" [$net getName] \
    $worst [llength $sinks] [llength $groups] [expr {$::clock_split_count - $added_before}]]
}
global_connect
puts "clock_split: $::clock_split_count buffers added, $resized drivers made stronger"
