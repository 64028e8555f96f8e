# Clock tree measurement
set corner $::env(CLOCK_TREE_CORNER)

# Stop with a reason
proc fail {message} {
  puts "clock_tree: FAIL $message"
  exit 1
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Read the corner's Liberty, the database and the constraints
foreach library $::env(CLOCK_TREE_LIBS) {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_db $::env(CLOCK_TREE_ODB)} message]} {
  fail "cannot read $::env(CLOCK_TREE_ODB): $message"
}
set block [ord::get_db_block]
puts "clock_tree: read $::env(CLOCK_TREE_ODB), design [$block getName], [llength [$block getInsts]] instances, corner $corner"
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_TREE_SDC)} message]} {
  fail "cannot read $::env(CLOCK_TREE_SDC): $message"
}

# Measure the tree itself: the constraints' on-chip variation derates are taken off
unset_timing_derate
set_propagated_clock [all_clocks]
puts "clock_tree: clocks propagated, derates removed; arrivals are late arrivals of the rising edge"

# Parasitics from the SPEF, from extraction of a routed database, or from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  puts "clock_tree: parasitics from $::env(CLOCK_TREE_SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  puts "clock_tree: parasitics extracted from the routing"
} else {
  source $::env(KIT_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement"
}
sta::worst_slack_cmd max

set clocks [all_clocks]
if {![llength $clocks]} {
  fail "the constraints define no clock"
}

# Walk each clock's network from its source: buffers, inverters and clock gates pass the clock
# on, and every other pin that it reaches is a sink
proc walk_tree {clock} {
  set counts [dict create buffers 0 inverters 0 gates 0 levels 0]
  set sinks {}
  set others {}
  set frontier {}
  foreach source [get_property $clock sources] {
    lappend frontier [list $source 0]
  }
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry pin level
      dict set counts levels [expr {max([dict get $counts levels], $level)}]
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set load [$connected next]
        if {![$load is_load]} {
          continue
        }
        if {[$load is_top_level_port]} {
          lappend others $load
          continue
        }
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set inst [$load instance]
        set cell [get_lib_cells -quiet -of_objects $inst]
        set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
        if {$cell ne "" && [$cell is_buffer]} {
          dict incr counts buffers
        } elseif {$cell ne "" && [$cell is_inverter]} {
          dict incr counts inverters
        } elseif {[llength $outputs] == 1 && [sta::is_clock [lindex $outputs 0]] && ![is_macro $inst]} {
          dict incr counts gates
        } else {
          lappend sinks $load
          continue
        }
        foreach output $outputs {
          lappend next [list $output [expr {$level + 1}]]
        }
      }
      $connected finish
    }
    set frontier $next
  }
  return [list $counts $sinks $others]
}

# A hard macro is a block in the database: an SRAM or a hardened partition
proc is_macro {inst} {
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# Late arrival of the clock's rising edge at a sink, in seconds; empty where the clock does not arrive
proc arrival {pin clock} {
  set name [get_name $clock]
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock] && $tag_clock eq $name} {
      set time [expr {[$path arrival] - [$clock time rise]}]
      set found [expr {$found eq "" ? $time : max($found, $time)}]
    }
  }
  $paths finish
  return $found
}

# Report each clock
set failed 0
foreach clock $clocks {
  set name [get_name $clock]
  lassign [walk_tree $clock] counts sinks others
  set register_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set registers {}
  set macros {}
  set unclocked 0
  set loads 0
  foreach pin $sinks {
    set inst [$pin instance]
    set time [arrival $pin $clock]
    if {$time eq ""} {
      incr unclocked
    } elseif {[is_macro $inst]} {
      lappend macros [list [get_full_name $pin] [get_property $inst ref_name] $time]
    } elseif {[dict exists $register_pins [get_full_name $pin]]} {
      lappend registers $time
    } else {
      incr loads
    }
  }
  set buffers [expr {[dict get $counts buffers] + [dict get $counts inverters]}]
  puts [format "clock_tree: %s: %d register and %d macro sinks, %d buffers and inverters (%d inverters), %d clock gates, %d levels" \
    $name [llength $registers] [llength $macros] $buffers [dict get $counts inverters] [dict get $counts gates] [dict get $counts levels]]
  if {$unclocked} {
    puts "clock_tree: $name: $unclocked pins on the network see no rising clock edge (data or inverted loads)"
  }
  if {$loads} {
    puts "clock_tree: $name: reaches $loads pins that are neither register nor macro clock pins, left out"
  }
  if {[llength $others]} {
    puts "clock_tree: $name: drives [llength $others] output ports"
  }
  if {![llength $registers] && ![llength $macros]} {
    puts "clock_tree: FAIL $name reaches no register or macro clock pin"
    incr failed
    continue
  }
  if {$buffers == 0} {
    puts "clock_tree: FAIL $name has no clock tree: its [expr {[llength $registers] + [llength $macros]}] sinks hang on the source net and clock gates alone"
    incr failed
    continue
  }

  # Insertion delay and skew over registers and macros
  set times $registers
  foreach macro $macros {
    lappend times [lindex $macro 2]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts "clock_tree: $name: insertion delay min [picoseconds $low] mean [picoseconds $mean] max [picoseconds $high] ps, skew [picoseconds [expr {$high - $low}]] ps"

  # Log the tool's own latency report beside it, whose skew takes the early arrival for the minimum
  report_clock_latency -clock $clock

  # Each macro against the registers' mean
  if {[llength $registers]} {
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts "clock_tree: $name: registers min [picoseconds [tcl::mathfunc::min {*}$registers]] mean [picoseconds $register_mean] max [picoseconds [tcl::mathfunc::max {*}$registers]] ps"
    foreach macro [lsort -index 0 $macros] {
      lassign $macro pin master time
      puts [format "clock_tree: %s: macro %-56s %-20s arrival %7.1f ps, %+7.1f ps from the register mean" \
        $name $pin $master [expr {$time * 1e12}] [expr {($time - $register_mean) * 1e12}]]
    }
  }
}

if {$failed} {
  puts "clock_tree: FAIL $failed of [llength $clocks] clocks could not be measured at $corner"
  exit 1
}
puts "clock_tree: measured [llength $clocks] clocks at $corner"
