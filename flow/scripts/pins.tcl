# Pin placement by interface

# Order port names by bus name, then bit
proc compare_port_names {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  if {$bit_a eq "" || $bit_b eq ""} {
    return [string compare $bit_a $bit_b]
  }
  return [expr {$bit_a - $bit_b}]
}

# Place groups of ports along one edge, on the tracks of one layer, from low to high coordinate.
# A group is a list of name patterns. Its ports follow the pattern order, then bus name and bit.
# Groups are spread evenly over the span from..to (um), with a gap of gap_slots pin slots between them.
proc place_pin_groups {edge layer_name from to groups {gap_slots 6}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]

  # Collect the ports of each group
  set taken {}
  set ordered {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      set matched {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[string match $pattern $name] && ![dict exists $taken $name]} {
          lappend matched $name
          dict set taken $name 1
        }
      }
      lappend members {*}[lsort -command compare_port_names $matched]
    }
    if {[llength $members] == 0} {
      utl::error FLW 101 "No port matches the pin group {$group}"
    }
    lappend ordered $members
  }

  # Find the tracks inside the span
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }

  # Spread the slots evenly over the tracks
  set count 0
  foreach members $ordered {
    incr count [llength $members]
  }
  set slots [expr {$count + $gap_slots * ([llength $ordered] - 1)}]
  set step [expr {[llength $usable] / $slots}]
  if {$step < 2} {
    utl::error FLW 102 "$count pins do not fit $edge between $from and $to um on $layer_name"
  }
  set first [expr {([llength $usable] - ($slots - 1) * $step - 1) / 2}]

  # Place each pin at the die edge
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {8 * $width}]
  set slot 0
  foreach members $ordered {
    foreach name $members {
      set track [lindex $usable [expr {$first + $slot * $step}]]
      set along [expr {$track / double($dbu)}]
      switch $edge {
        north {set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]]}
        south {set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]]}
        east {set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along]}
        west {set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along]}
      }
      if {$edge in {north south}} {
        set size [list $width $depth]
      } else {
        set size [list $depth $width]
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      incr slot
    }
    incr slot $gap_slots
  }
  puts "place_pin_groups: $count pins on the $edge edge, $layer_name, every [expr {$step * ([lindex $usable 1] - [lindex $usable 0]) / double($dbu)}] um"
}

# Stop when a signal port has no pin
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 103 "Ports without a pin: [lrange $missing 0 9]"
  }
}
