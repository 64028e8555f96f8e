# Scan chain stitching by location
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Return the output pin that drives a net, or NULL
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the loads of a net: input pins and output ports
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc scan_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Follow a clock pin back through buffers, inverters and clock gates to its input port
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the flops and ports within a few gates before a pin
proc scan_fanin {iterm {levels 6}} {
  set found {}
  set frontier [list [$iterm getNet]]
  set seen {}
  for {set level 0} {$level < $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend found port:[$bterm getName]
        }
      }
      set driver [scan_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend found [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Collect scan flops by clock domain, and note the clock net of each
set domains {}
set ::scan_gate_of {}
set location {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 131 "Scan flop [$inst getName] has no clock port behind its clock pin"
  }
  set name [$inst getName]
  dict lappend domains $root $name
  dict set ::scan_gate_of $name [[[$inst findITerm CLK] getNet] getName]
  set box [$inst getBBox]
  dict set location $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[dict size $domains] == 0} {
  utl::error FLW 130 "No scan flops to stitch"
}

# Take chain buffers in the flops' flavor
set flavor [lindex [split [[[$block findInst [lindex [dict values $domains] 0 0]] getMaster] getName] _] end]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavor]
set inverter_master [$db findMaster INVx1_ASAP7_75t_$flavor]

# Find the synchronizers' first stages: a flop fed by another domain or by an asynchronous input.
# Each is glued to the flop that it feeds, so that no chain ends on one.
set domain_of {}
dict for {root names} $domains {
  foreach name $names {
    dict set domain_of $name $root
  }
}
set asynchronous [expr {[info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : ""}]
set follower {}
if {[dict size $domains] > 1 || [llength $asynchronous] > 0} {
  set fed_by {}
  set first_stages {}
  dict for {name root} $domain_of {
    set sources [scan_fanin [[$block findInst $name] findITerm D]]
    foreach source $sources {
      if {[string match port:* $source]} {
        if {[string range $source 5 end] in $asynchronous} {
          lappend first_stages $name
        }
      } elseif {[dict exists $domain_of $source]} {
        if {[dict get $domain_of $source] ne $root} {
          lappend first_stages $name
        } else {
          dict lappend fed_by $source $name
        }
      }
    }
  }
  set taken {}
  foreach name [lsort -unique $first_stages] {
    set chosen ""
    if {[dict exists $fed_by $name]} {
      foreach candidate [dict get $fed_by $name] {
        if {![dict exists $taken $candidate] && $candidate ne $name} {
          set chosen $candidate
          break
        }
      }
    }
    if {$chosen eq ""} {
      utl::warn FLW 132 "Synchronizer stage $name feeds no free flop of its domain"
      continue
    }
    dict set follower $name $chosen
    dict set taken $chosen 1
  }
  puts "scan_stitch: [dict size $follower] synchronizer first stages glued to their second stage"
}

# Read the chain ports of each domain (SCAN_CHAINS: clock port, then its scan port indexes)
set chains $::env(SCAN_CHAINS)
set max_length $::env(SCAN_CHAIN_MAX)
dict for {root names} $domains {
  if {![dict exists $chains $root]} {
    utl::error FLW 133 "[llength $names] scan flops on $root, but SCAN_CHAINS gives it no chain"
  }
}

# Name a new net uniquely
proc scan_new_net {block base} {
  set name $base
  for {set k 1} {[$block findNet $name] ne "NULL"} {incr k} {
    set name ${base}_$k
  }
  return [odb::dbNet_create $block $name]
}

# Place a new cell near a point, inside the core
proc scan_new_cell {block master name x y} {
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the net that a scan input port reaches, buffered at the port
proc scan_input_net {block buffer_master index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 134 "No port scan_in\[$index\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net $block scan_in_$index]
    $port connect $net
  }
  set loads [scan_loads $net]
  if {[llength $loads] == 1 && [scan_is_repeater [[lindex $loads 0] getInst]]} {
    set inst [[lindex $loads 0] getInst]
    return [[$inst findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    utl::error FLW 135 "scan_in\[$index\] already has loads in the netlist"
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [scan_new_cell $block $buffer_master scan_in_buffer_$index [$box xMin] [$box yMin]]
  [$buffer findITerm A] connect $net
  set out [scan_new_net $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $out
  return $out
}

# Remove a net's driving cells back to a tie while nothing else loads them
proc scan_sweep {net} {
  while {$net ne "NULL" && [llength [scan_loads $net]] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next NULL
    if {[scan_is_repeater $inst]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![regexp {^TIE} $master]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Cut the RTL's tie from a scan output port and drive it from a new port buffer
proc scan_output_connect {block buffer_master index chain_net} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 136 "No port scan_out\[$index\]"
  }
  set old [$port getNet]
  if {$old ne "NULL"} {
    set net $old
    while {$net ne "NULL"} {
      set driver [scan_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        break
      }
      if {![scan_is_repeater $inst]} {
        utl::error FLW 137 "scan_out\[$index\] is driven by [$inst getName], not by a tie"
      }
      set net [[$inst findITerm A] getNet]
    }
    $port disconnect
    scan_sweep $old
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [scan_new_cell $block $buffer_master scan_out_buffer_$index [$box xMin] [$box yMin]]
  [$buffer findITerm A] connect $chain_net
  set out [scan_new_net $block scan_out_$index]
  [$buffer findITerm Y] connect $out
  $port connect $out
}

# Order a domain's flops into chains: strips of equal count by x, each walked in 5.4 um bands
# from the north edge down, alternating direction, so that neighbours on a chain sit close.
# Within a strip, the flops behind one clock gate stay together, in the order in which the walk
# first meets their gate. The tree balances gated branches only coarsely against the rest, so a
# chain that hopped between branches at every flop needed thousands of hold buffers.
proc scan_order {names location follower count dbu} {
  set glued {}
  foreach name $names {
    if {[dict exists $follower $name]} {
      dict set glued [dict get $follower $name] 1
    }
  }
  # Start units at flops that follow no other, then at any left in a loop of followers
  set units {}
  set placed {}
  foreach pass {free loop} {
    foreach name $names {
      if {[dict exists $placed $name] || ($pass eq "free" && [dict exists $glued $name])} {
        continue
      }
      set members [list $name]
      dict set placed $name 1
      set current $name
      while {[dict exists $follower $current] && ![dict exists $placed [dict get $follower $current]]} {
        set current [dict get $follower $current]
        lappend members $current
        dict set placed $current 1
      }
      lassign [dict get $location $name] x y
      lappend units [list $x $y $members]
    }
  }
  set units [lsort -integer -index 0 $units]
  set band [expr {round(5.4 * $dbu)}]
  set strips {}
  set total [llength $units]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $units [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set keyed {}
    foreach unit $strip {
      lassign $unit x y members
      set row [expr {-($y / $band)}]
      set along [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $row $along $members]
    }
    set walk [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set rank {}
    set grouped {}
    foreach unit $walk {
      set gate [dict get $::scan_gate_of [lindex $unit 2 0]]
      if {![dict exists $rank $gate]} {
        dict set rank $gate [dict size $rank]
      }
      lappend grouped [list [dict get $rank $gate] [lindex $unit 2]]
    }
    set order {}
    foreach unit [lsort -integer -index 0 $grouped] {
      lappend order {*}[lindex $unit 1]
    }
    lappend strips $order
  }
  return $strips
}

# Stitch each chain: scan_in, SI to QN flop by flop, scan_out. SDFH has QN only, so each flop
# inverts. A chain of odd length gets an inverter at its end, so that scan_out repeats scan_in.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set total 0
dict for {root names} $domains {
  set indexes [dict get $chains $root]
  set orders [scan_order $names $location $follower [llength $indexes] $dbu]
  foreach index $indexes order $orders {
    if {[llength $order] > $max_length} {
      utl::error FLW 138 "Chain $index on $root would hold [llength $order] flops, over $max_length"
    }
    set net [scan_input_net $block $buffer_master $index]
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [scan_new_net $block ${name}_scan_q]
        [$inst findITerm QN] connect $net
      }
    }
    set inverted [expr {[llength $order] % 2}]
    if {$inverted} {
      lassign [dict get $location [lindex $order end]] x y
      set inverter [scan_new_cell $block $inverter_master scan_out_inverter_$index $x $y]
      [$inverter findITerm A] connect $net
      set net [scan_new_net $block scan_chain_end_$index]
      [$inverter findITerm Y] connect $net
    }
    scan_output_connect $block $buffer_master $index $net
    puts $report "chain $index clock $root flops [llength $order] end_inverter $inverted first [lindex $order 0] last [lindex $order end]"
    puts "scan_stitch: chain $index on $root, [llength $order] flops"
    incr total [llength $order]
  }
}
close $report
puts "scan_stitch: $total flops on [dict size $chains] domains' chains"
