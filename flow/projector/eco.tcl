# Timing ECO on the routed top: slew, setup and hold repair on the extracted wires
#
# Repair needs the extracted wires, which the flow's repair after global routing did not see. New
# and resized cells are legalized with every other cell locked, only the nets whose pins are new or
# moved lose their wiring, and flow/projector/eco_route.tcl then routes those nets.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
# Route the changed nets globally with all of M4 to M7's tracks, as the route stage does
# (flow/projector/pre_global_route.tcl). With FASTROUTE_TCL's margin the bus channel, full after
# the route stage, had no room for them: the eleventh route's first ECO round sent the drain
# arbiter's new repeater nets round the lanes, with up to 2.7 ns of slew, and setup read -780.6 ps
# after that round (runs/projector_route_11.rst).
set_global_routing_layer_adjustment M4-M7 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: $::env(ECO_SOURCE)"

# Bar the cells that the flow bars. Without this the eighth route's ECO repaired slew with the
# delay cell HB1xp67 as a long-wire repeater (wire4900 and wire4901, each driving about 100 um of
# wire to an E3 payload register of copy 1), and sign-off then read 1.82 ns of slew and -344 ps of
# setup there. The hold pass frees the flow's own delay cell alone, as the tree stage does
# (flow/projector/post_cts.tcl).
set_dont_use $::env(DONT_USE_CELLS)
set eco_delay_cells [get_lib_cells */HB4xp67_ASAP7_75t_L]
if {[llength $eco_delay_cells] == 0} {
  error "eco: no hold delay cell HB4xp67_ASAP7_75t_L in the libraries"
}

# Annotate both corners with the routed database's own extraction (the flow's final report writes
# it), then read the constraints, whose port budgets follow the registers' clock arrivals, and
# annotate again (as flow/scripts/eco_timing.tcl does). No extraction runs in this session: after
# extract_parasitics in the same session, the router read over a million violations in the untouched
# wiring of the top, as it did hundreds of thousands in the lane's.
set spef [file rootname $::env(ECO_SOURCE)].spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Derate the lanes' early delays by a further 5% for hold repair. Each lane view holds the late arcs
# alone (write_timing_model times the lane once, with the libraries' upper pin capacitances), and the
# lane's own early path to drn_data was 19 ps shorter than the view's arc at SS and 9 ps at FF on the
# ninth route, which flat timing read as hold misses of 9.2 and 2.9 ps at the drain arbiter. With this
# derate the views read those paths 2 to 3 ps worse than flat timing did.
set lane_views [get_lib_cells */lane]
if {[llength $lane_views] == 0} {
  error "eco: no lane view in the libraries"
}
set_timing_derate -early 0.90 -cell_delay $lane_views

foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
proc eco_report_slack {when} {
  foreach {scene side} {slow max slow min fast min} {
    puts [format "eco: %s, %s %s wns %.1f ps" $when $scene $side \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
  }
}
eco_report_slack before

# Pins over the slew or capacitance limit, read from the timer's own report: a line that does not
# parse stops the ECO rather than pass unread
proc eco_limit_violators {check heading column} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq $heading || [string match "Pin *Limit*${column}*Slack" $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: unparsed line in the $heading report: $line"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
proc eco_slew_violators {} {
  return [eco_limit_violators -max_slew "max slew" Slew]
}
proc eco_cap_violators {} {
  return [eco_limit_violators -max_capacitance "max capacitance" Cap]
}

# The next size of the same cell and threshold with more drive: at least twice the drive for an
# inverter or a buffer, the next size up for a gate. Registers, clock gates, delay cells and
# barred masters are never chosen.
proc eco_stronger_master {master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> family drive - vt]
      || [regexp {^(SDF|DFF|DHL|DLL|ICG|HB)} $family]} {
    return ""
  }
  set factor [expr {$family in {INV BUF} ? 2 : 1}]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name -> size]} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && $size > $drive && $size >= $factor * $drive && ($best eq "" || $size < $best_drive)
          && [llength [get_lib_cells -quiet */$name]] > 0} {
        set best $name
        set best_drive $size
      }
    }
  }
  return $best
}

# Each placed cell's master, place and signal connections before the repair
proc eco_connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [eco_connections $inst]]
}

# Nets that repair changes lose the extracted values. With no estimate behind them the timer used
# wire-load models, and so saw no wire on them: the first fixed ECO put BUFx2 repeaters 100 um from
# their loads (copy 1's payload_e3[12] and [13], 1.09 ns of slew at SS) and read +0.2 ps of setup
# where sign-off read -12.5 ps. Changed nets are estimated from placement instead; unchanged nets
# keep the extracted values.
est::set_parasitics_src placement

# Registers and clock gates keep their size; only their threshold voltage may change, which keeps
# their outline and pins. A resized register's clock pin moves, so its leaf net of the clock tree
# would be routed again. (The first fixed ECO up-sized eight registers, and the launch clock of the
# cone limiter's zlimit[42] arrived 8.5 ps earlier after it; the next run, with registers kept in
# size, showed the same shift coming from the clock trunks, which its router rerouted.)
# set_dont_touch on the registers is too strong: repair then cannot buffer ahead of their inputs.
set held_masters [get_lib_cells -quiet {*/SDFHx2_* */SDFHx3_* */SDFHx4_* */ICGx2* */ICGx3* */ICGx4* */ICGx5*}]
set_dont_use $held_masters
puts "eco: [llength $held_masters] larger register and clock gate masters barred"

remove_fillers
global_route -start_incremental

# Slew and capacitance first, then setup at SS with a small margin for the wires that the router
# gives the changed nets, then hold with a margin for the 4 to 6 ps that flat timing takes from hold
# inside a block ('signoff help closing'). The second round repairs slew with a margin (percent of
# the libraries' limit, ECO_SLEW_LIMIT ps): after the first, sign-off read 0.3243 ns at one pin where
# this session read no pin over 0.32 ns.
#
# Slew and capacitance are repaired by stronger drivers, in passes, and a net gets a repeater only
# where its driver has no stronger size. repair_design is not used: on the eleventh route it split 70
# nets with 96 repeaters, and with no track to spare in the bus channel after detailed routing, the
# new nets went round the lanes in the incremental global route and, held to their pins' box, left
# the detailed router at 263 to 290 violations from its round 5 to its round 25
# (runs/projector_eco_3.rst). A resized driver keeps its net, which the router then routes again in
# the tracks that the net leaves.
if {$::env(ECO_SLEW_MARGIN) > 0} {
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
}
set eco_repeaters 0
for {set pass 1} {$pass <= $::env(ECO_SLEW_PASSES)} {incr pass} {
  set pins [lsort -unique [concat [eco_slew_violators] [eco_cap_violators]]]
  puts "eco: slew and capacitance pass $pass: [llength $pins] pins over a limit"
  if {[llength $pins] == 0} {
    break
  }
  set last_pass [expr {$pass == $::env(ECO_SLEW_PASSES)}]
  set drivers_done {}
  set repeater_loads [dict create]
  foreach pin $pins {
    # A pin of a cell, or an output port (the report names a port by itself), whose driver is
    # repaired when ECO_SLEW_PORTS is 1: the third round, after the second had left scan_out[22]
    # and scan_out[23] over the limit
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $net] == 0 && $::env(ECO_SLEW_PORTS) && [llength [get_ports -quiet $pin]]} {
      set net [get_nets -quiet $pin]
    }
    if {[llength $net] == 0} {
      puts "eco: $pin: no net"
      continue
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      puts "eco: $pin: driven by a port"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {$cell_name in $drivers_done} {
      continue
    }
    set master [get_property $cell ref_name]
    set stronger [eco_stronger_master $master]
    if {$stronger ne "" && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      replace_cell $cell $stronger
      lappend drivers_done $cell_name
      puts "eco: pass $pass, $pin: driver $cell_name $master -> $stronger"
      continue
    }
    # The driver has no stronger size: the net's loads over the limit get a repeater halfway
    if {[llength [get_pins -quiet $pin]] == 0} {
      puts "eco: pass $pass, $pin: port driven by $cell_name ($master), left as it is"
      continue
    }
    set load [sta::sta_to_db_pin [get_pins $pin]]
    if {$load eq "NULL" || [$load getIoType] ne "INPUT"} {
      puts "eco: pass $pass, $pin: driver $cell_name ($master) left as it is"
      continue
    }
    dict lappend repeater_loads [get_full_name $driver] $pin
  }
  dict for {driver_name loads} $repeater_loads {
    lassign [[sta::sta_to_db_pin [get_pins $driver_name]] getAvgXY] - driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] - load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / [llength $loads]) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / [llength $loads]) / 2}]]
    incr eco_repeaters
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name eco_slew_repeater_$eco_repeaters -net_name eco_slew_net_$eco_repeaters
    puts "eco: pass $pass, $driver_name: repeater eco_slew_repeater_$eco_repeaters at ($x, $y) um for [llength $loads] loads"
  }
}
puts "eco: slew and capacitance: $eco_repeaters repeaters; [llength [eco_slew_violators]] pins over the slew limit and\
 [llength [eco_cap_violators]] over the capacitance limit after [expr {min($pass, $::env(ECO_SLEW_PASSES))}] passes"

# Setup repair uses only the moves that ECO_SETUP_MOVES names. The first round swaps thresholds and
# sizes cells up, which adds no net for the bus channel to carry. The second may change only threshold
# voltages, which keeps every wire in place: the router's repair rounds reroute parts of the clock
# trunks wherever new wiring goes, and that moved the drain merge's slack by about 20 ps between the
# session's figure and sign-off's.
set setup_args [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 50 -verbose]
if {$::env(ECO_SETUP_MOVES) ne "all"} {
  lappend setup_args -sequence $::env(ECO_SETUP_MOVES) -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
}
repair_timing {*}$setup_args
unset_dont_use $eco_delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
set_dont_use $eco_delay_cells
eco_report_slack "after repair"
puts "eco: slew over the limit after repair at [llength [eco_slew_violators]] pins"

# New and changed cells: legalize them alone, with every other cell locked where it is
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] new or changed cells"

# A cell that changed only its threshold voltage keeps its outline and pin shapes, so its wiring
# still fits, and routing its nets again only adds variation
proc eco_box {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    set layer_name via
  } else {
    set layer_name [$layer getName]
  }
  return [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco_same_footprint {old_name new_master} {
  set old_master [[ord::get_db] findMaster $old_name]
  if {$old_master eq "NULL" || [$old_master getWidth] != [$new_master getWidth]
      || [$old_master getHeight] != [$new_master getHeight]} {
    return 0
  }
  foreach mterm [$old_master getMTerms] {
    set other [$new_master findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set a {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend a [eco_box $box]
      }
    }
    set b {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend b [eco_box $box]
      }
    }
    if {[lsort $a] ne [lsort $b]} {
      return 0
    }
  }
  return 1
}

# Route again every signal net that a new, moved or resized cell touches, and every net that gained
# or lost a pin: a buffer's input and output nets, and both nets of a pin swap, which repair makes on
# cells that keep their master. (Before this, pin swaps on five AO221x2 cells of the drain arbiter kept
# wiring that ended on the other input.)
set reroute [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set connections [eco_connections $inst]
  set whole 0
  if {![dict exists $before $name]} {
    set whole 1
  } else {
    lassign [dict get $before $name] old_master old_location old_connections
    if {$old_master ne [[$inst getMaster] getName]} {
      if {$old_location eq [$inst getLocation] && [eco_same_footprint $old_master [$inst getMaster]]} {
        incr swapped
      } else {
        set whole 1
      }
    } elseif {$old_location ne [$inst getLocation]} {
      set whole 1
    }
    if {!$whole && $connections ne $old_connections} {
      set old_pins [dict create {*}$old_connections]
      foreach {pin net_name} $connections {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net_name} {
          dict set reroute $net_name 1
          if {[dict exists $old_pins $pin]} {
            dict set reroute [dict get $old_pins $pin] 1
          }
        }
      }
      set new_pins [dict create {*}$connections]
      foreach {pin net_name} $old_connections {
        if {![dict exists $new_pins $pin]} {
          dict set reroute $net_name 1
        }
      }
    }
  }
  if {$whole} {
    foreach {pin net_name} $connections {
      dict set reroute $net_name 1
    }
  }
}
set ripped 0
foreach net_name [dict keys $reroute] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts "eco: wiring removed from $ripped nets; $swapped cells changed threshold only and keep theirs"
global_route -end_incremental

# Nets that the incremental global route sends far outside their pins' box get guides of that box.
# After detailed routing the global router counts the bus channel as full, and on the eleventh route
# it sent about two dozen of the changed nets round the lanes along the die's edges, with up to
# 3.2 ns of slew (runs/projector_route_11.rst), while the detailed router, which sees each track,
# routes such a net inside its pins' box. A net goes to the detailed router with a guide on every
# routing layer over its pins' box widened by ECO_GUIDE_HALO um when any of its global route's guides
# reaches more than ECO_DETOUR_LIMIT um beyond that box.
proc eco_pin_box {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}
set detour_limit [expr {round($::env(ECO_DETOUR_LIMIT) * $dbu)}]
set guide_halo [expr {round($::env(ECO_GUIDE_HALO) * $dbu)}]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set guide_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1
      && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend guide_layers $layer
  }
}
# A net with pins on both sides of a lane, level with it, has no way inside its pins' box, since only
# M7, which runs vertically, is free over a lane: such a net keeps its global route
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $lane_boxes] != 4} {
  error "eco: found [llength $lane_boxes] lanes, not 4"
}
proc eco_straddles_lane {net lane_boxes dbu} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  foreach lane $lane_boxes {
    lassign $lane x1 y1 x2 y2
    set west 0
    set east 0
    foreach point $points {
      lassign $point x y
      if {$y < $y1 + $dbu || $y > $y2 - $dbu} {
        continue
      }
      if {$x < $x1} {
        incr west
      } elseif {$x > $x2} {
        incr east
      }
    }
    if {$west && $east} {
      return 1
    }
  }
  return 0
}
# Guides lie on the global routing grid, as the global router's own do: the first router run with
# boxes off that grid stopped when its round 5 started (vector<bool>::_M_fill_insert), where the
# router turns to its guide tiles
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "eco: the database has no global routing grid"
}
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
proc eco_grid_below {lines value} {
  set found [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} {
      set found $line
    }
  }
  return $found
}
proc eco_grid_above {lines value edge} {
  foreach line $lines {
    if {$line >= $value} {
      return $line
    }
  }
  return $edge
}
set detoured 0
set straddling {}
set unguided {}
foreach net_name [lsort [dict keys $reroute]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    lappend unguided $net_name
    continue
  }
  lassign [eco_pin_box $net $dbu] px1 py1 px2 py2
  set beyond 0
  foreach guide $guides {
    set box [$guide getBox]
    set beyond [expr {max($beyond, $px1 - [$box xMin], $py1 - [$box yMin], [$box xMax] - $px2, [$box yMax] - $py2)}]
  }
  if {$beyond <= $detour_limit} {
    continue
  }
  if {[eco_straddles_lane $net $lane_boxes $dbu]} {
    lappend straddling $net_name
    puts [format "eco: %s: global route reached %.1f um beyond its pins' box, which spans a lane; route kept" \
      $net_name [expr {$beyond / double($dbu)}]]
    continue
  }
  set gx1 [eco_grid_below $grid_x [expr {max([$die xMin], $px1 - $guide_halo)}]]
  set gy1 [eco_grid_below $grid_y [expr {max([$die yMin], $py1 - $guide_halo)}]]
  set gx2 [eco_grid_above $grid_x [expr {min([$die xMax], $px2 + $guide_halo)}] [$die xMax]]
  set gy2 [eco_grid_above $grid_y [expr {min([$die yMax], $py2 + $guide_halo)}] [$die yMax]]
  # One guide a layer, each marked with the layer above as the global router marks a via's guides,
  # and the lowest marked as reaching the pins
  $net clearGuides
  for {set i 0} {$i < [llength $guide_layers]} {incr i} {
    set layer [lindex $guide_layers $i]
    set upper [lindex $guide_layers [expr {min($i + 1, [llength $guide_layers] - 1)}]]
    set guide [odb::dbGuide_create $net $layer $upper [odb::new_Rect $gx1 $gy1 $gx2 $gy2] 0]
    if {$i == 0} {
      $guide setIsConnectedToTerm 1
    }
  }
  incr detoured
  puts [format "eco: %s: global route reached %.1f um beyond its pins' box (%.1f, %.1f) to (%.1f, %.1f); guides set to that box" \
    $net_name [expr {$beyond / double($dbu)}] [expr {$px1 / double($dbu)}] [expr {$py1 / double($dbu)}] \
    [expr {$px2 / double($dbu)}] [expr {$py2 / double($dbu)}]]
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] rerouted nets have no global route: [join [lrange $unguided 0 9] {, }]"
}
puts "eco: $detoured of [dict size $reroute] rerouted nets given the guides of their pins' box;\
 [llength $straddling] beyond their box kept, each with pins on both sides of a lane"

# The router runs in sessions of its own (flow/projector/eco_route.tcl), each from this database, so
# that a session stopped by the router leaves nothing behind for the next one
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
puts "eco: $::env(RESULTS_DIR)/6_eco_placed.odb"
