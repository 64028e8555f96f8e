# Projector clock balance and scan order
set block [ord::get_db_block]
set db [ord::get_db]
set ::pad_master [$db findMaster $::env(CTS_PAD_BUFFER)]
set pad_step [expr {$::env(CTS_PAD_STEP) * 1e-12}]

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
}

# Return the output net of a clock cell, or NULL
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the register, macro and lane clock pins below a net, through buffers and clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [regexp {^ICG} [[$inst getMaster] getName]]} {
      set next [clock_output $inst]
      if {$next ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend found {*}[clock_sinks $next]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Late rising arrival at every register, macro and lane clock pin, keyed by instance name. With
# both corners loaded, the latest path is the slow corner's.
proc clock_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set late ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
    if {$late ne ""} {
      dict set found [[$iterm getInst] getName] $late
    }
  }
  return $found
}

# Late rising arrival at one pin. The timer is reached through the pin's net, whose name the tree
# builder gave, since synthesis names with hierarchy separators are not found by name.
proc pin_arrival {iterm} {
  set late ""
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] ne $iterm} {
      continue
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  return $late
}

# Mean arrival of the registers among some clock pins; empty if none is timed
proc register_mean {iterms arrivals} {
  set times {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {[is_register [$iterm getInst]] && [dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name]
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay a clock cell's input by a chain of buffers placed on top of it
set ::pads 0
proc pad_input {iterm count} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [$iterm getNet]
    set pad [odb::dbInst_create $block $::pad_master clock_pad_$::pads]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set padded [odb::dbNet_create $block clock_pad_net_$::pads]
    $padded setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded
    $iterm disconnect
    $iterm connect $padded
    incr ::pads
  }
}

# Read the lane's clock insertion delay at the slow corner from its timing view: the middle of its
# earliest and latest register, as the view's clock tree paths give them for a rising edge
proc lane_insertion {} {
  set view $::env(LANE_VIEWS)/lane_slow.lib
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {pin\s*\(\s*"?clk_core"?\s*\)\s*\{(.*?)\n\s*pin\s*\(} $text -> body]} {
    utl::error FLW 311 "No clk_core pin in $view"
  }
  set time_unit [expr {[regexp {time_unit\s*:\s*"1ps"} $text] ? 1e-12 : 1e-9}]
  set times {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*"?%s_clock_tree_path"?\s*;\s*cell_rise[^v]*values\s*\(\s*"([^"]*)"} $side]
    if {![regexp $pattern $body -> value]} {
      utl::error FLW 312 "$view gives clk_core no ${side}_clock_tree_path"
    }
    lappend times [expr {$value * $time_unit}]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}
set lane_delay [lane_insertion]
puts [format "clock_balance: lane insertion delay %.1f ps at the slow corner" [expr {$lane_delay * 1e12}]]

# Split the clock nets whose register, gate or macro pins see too slow an edge
source [file join [file dirname [info script]] clock_split.tcl]

# Balance the taps of each clock: every register region to the latest region's mean, the slab
# macros to that mean too, and each lane clock pin early by the lane's own insertion delay
set arrivals [clock_arrivals]
set padded_taps 0
foreach clock_port {clk_core clk_noc} {
  set means {}
  set target 0.0
  dict for {name entry} $::clock_taps {
    lassign $entry clock group
    if {$clock ne $clock_port} {
      continue
    }
    set tap [$block findInst $name]
    set sinks [clock_sinks [clock_output $tap]]
    if {[string match lane:* $group] || $group eq "slab"} {
      set times [lmap iterm $sinks {pin_arrival $iterm}]
      set times [lsearch -all -inline -not -exact $times ""]
      if {[llength $times] == 0} {
        utl::error FLW 313 "No clock arrival at the $group clock pins"
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    } else {
      set mean [register_mean $sinks $arrivals]
      if {$mean eq ""} {
        continue
      }
      set target [expr {max($target, $mean)}]
    }
    dict set means $name [list $group $mean]
  }
  dict for {name entry} $means {
    lassign $entry group mean
    set goal $target
    if {[string match lane:* $group]} {
      set goal [expr {$target - $lane_delay}]
    }
    set count [expr {int(floor(($goal - $mean) / $pad_step + 0.5))}]
    puts [format "clock_balance: %s %-16s mean %6.1f ps, goal %6.1f ps, %d pad buffers" $clock_port $group \
      [expr {$mean * 1e12}] [expr {$goal * 1e12}] [expr {max(0, $count)}]]
    if {$count > 0} {
      pad_input [[$block findInst $name] findITerm A] $count
      incr padded_taps
    }
  }
}
puts "clock_balance: $padded_taps taps padded, $::pads buffers"

# Return the clock port that a clock net descends from
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Balance the leaves: every net that clocks registers is padded up to the domain's late leaves
# (CTS_PAD_PERCENTILE of the registers), since each tree below a tap is balanced only on its own
set arrivals [clock_arrivals]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[is_register [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "NULL" || [llength $registers] == 0} {
    continue
  }
  set mean [register_mean $registers $arrivals]
  if {$mean eq ""} {
    continue
  }
  set inst [$driver getInst]
  set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  if {$input eq "NULL"} {
    continue
  }
  dict lappend leaves [clock_port_of $net] [list $mean $input [llength $registers]]
}
set padded_leaves 0
set pads_before $::pads
dict for {clock_port entries} $leaves {
  set weighted {}
  foreach entry $entries {
    lassign $entry mean input count
    for {set k 0} {$k < $count} {incr k} {
      lappend weighted $mean
    }
  }
  set weighted [lsort -real $weighted]
  set target [lindex $weighted [expr {int(($::env(CTS_PAD_PERCENTILE) / 100.0) * ([llength $weighted] - 1))}]]
  foreach entry $entries {
    lassign $entry mean input count
    set pads [expr {int(floor(($target - $mean) / $pad_step + 0.5))}]
    if {$pads > 0} {
      pad_input $input $pads
      incr padded_leaves
    }
  }
  puts [format "clock_balance: %s leaves padded up to %.1f ps" $clock_port [expr {$target * 1e12}]]
}
puts "clock_balance: $padded_leaves leaves padded, [expr {$::pads - $pads_before}] buffers"

# Rank the leaves of each clock tree in depth-first order, children taken west to east, so that
# leaves with a common parent get neighbouring ranks
proc rank_leaves {net} {
  set children {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      incr registers
    } elseif {[is_repeater $inst] || [regexp {^ICG} [[$inst getMaster] getName]]} {
      set next [clock_output $inst]
      if {$next ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend children [list $x $y $next]
      }
    }
  }
  if {$registers > 0} {
    dict set ::leaf_rank [$net getName] [dict size $::leaf_rank]
  }
  foreach child [lsort -integer -index 0 [lsort -integer -index 1 $children]] {
    rank_leaves [lindex $child 2]
  }
}
set ::leaf_rank {}
foreach clock_port {clk_core clk_noc} {
  rank_leaves [[$block findBTerm $clock_port] getNet]
}

# Return the scan inputs and chain ends that a net reaches, through the repeaters of placement
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [regexp {^scan_out_(inverter|buffer)_} [$inst getName]]} {
      lappend found $iterm
    } elseif {[is_repeater $inst] && [clock_output $inst] ne "NULL"} {
      lappend found {*}[chain_loads [clock_output $inst]]
    }
  }
  return $found
}

# Remove repeaters that drive nothing any more, back towards their source
proc sweep_repeaters {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![is_repeater $inst]} {
      return
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Order each scan chain along the clock tree: its flops keep their chain and are sorted by leaf
# rank, then west to east, so that neighbours share a leaf wherever the chain allows. A
# synchronizer's first stage keeps its successor, so that no chain ends on one.
#
# The end flops of each chain are the registers of its scan ports, whose budgets count from the
# domain's mean clock arrival, and sign-off holds port registers to 50 ps (5% of the period) of
# that mean. The first route's balanced tree put one chain head 207.8 ps late (SS, placement
# parasitics, scratch probe). So each chain opens and closes on the single flops whose arrival is
# nearest its domain's mean, and the rest keep the tree order between them.
set arrivals [clock_arrivals]
set domain_mean {}
foreach clock_port {clk_core clk_noc} {
  dict set domain_mean $clock_port [register_mean [clock_sinks [[$block findBTerm $clock_port] getNet]] $arrivals]
}
set ends_chosen 0
set reordered 0
set same_leaf 0
set links 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set flops {}
  set loads [chain_loads [$port getNet]]
  if {[llength $loads] == 0} {
    continue
  }
  set input_net [[lindex $loads 0] getNet]
  while {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SI"} {
    set inst [[lindex $loads 0] getInst]
    lappend flops $inst
    set loads [chain_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] != 1 || [llength $flops] == 0} {
    utl::warn FLW 314 "Scan chain $index could not be traced, and keeps its order"
    continue
  }
  set chain_end [lindex $loads 0]

  # Group the flops into units and sort the units
  set units {}
  set unit {}
  foreach inst $flops {
    lappend unit $inst
    if {![regexp {stage1} [$inst getName]]} {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      set rank [expr {[dict exists $::leaf_rank [$leaf getName]] ? [dict get $::leaf_rank [$leaf getName]] : -1}]
      lassign [[lindex $unit 0] getLocation] x y
      lappend units [list $rank $x $unit]
      set unit {}
    }
  }
  if {[llength $unit]} {
    lappend units [list -1 0 $unit]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $units]]

  # Put the two single flops nearest the domain's mean at the ends
  set clock_port [clock_port_of [[[lindex $flops 0] findITerm CLK] getNet]]
  if {[dict exists $domain_mean $clock_port] && [dict get $domain_mean $clock_port] ne ""} {
    set mean [dict get $domain_mean $clock_port]
    set ranked {}
    set k 0
    foreach entry $sorted {
      set unit [lindex $entry 2]
      set name [[lindex $unit 0] getName]
      if {[llength $unit] == 1 && [dict exists $arrivals $name]} {
        lappend ranked [list [expr {abs([dict get $arrivals $name] - $mean)}] $k]
      }
      incr k
    }
    if {[llength $ranked] >= 2} {
      set ranked [lsort -real -index 0 $ranked]
      set head [lindex $ranked 0 1]
      set tail [lindex $ranked 1 1]
      set middle {}
      set k 0
      foreach entry $sorted {
        if {$k != $head && $k != $tail} {
          lappend middle $entry
        }
        incr k
      }
      set sorted [concat [list [lindex $sorted $head]] $middle [list [lindex $sorted $tail]]]
      puts [format "scan_order: chain %s (%s) ends on flops %.1f and %.1f ps from the mean" $index $clock_port \
        [expr {[lindex $ranked 0 0] * 1e12}] [expr {[lindex $ranked 1 0] * 1e12}]]
      incr ends_chosen
    }
  }
  set order {}
  foreach entry $sorted {
    lappend order {*}[lindex $entry 2]
  }

  # Reconnect the scan inputs in the new order
  set old_nets {}
  foreach inst $flops {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  lappend old_nets [$chain_end getNet]
  $chain_end disconnect
  set net $input_net
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous eq $leaf} {
      incr same_leaf
    }
    incr links
    set previous $leaf
    set net [[$inst findITerm QN] getNet]
  }
  $chain_end connect $net
  foreach old $old_nets {
    sweep_repeaters $old
  }
  incr reordered
}
puts "scan_order: $reordered chains ordered along the clock tree, $same_leaf of $links shift paths within one leaf, ends chosen in $ends_chosen"

# Report the registers' spread in each domain
set arrivals [clock_arrivals]
foreach clock_port {clk_core clk_noc} {
  set times {}
  foreach iterm [clock_sinks [[$block findBTerm $clock_port] getNet]] {
    set name [[$iterm getInst] getName]
    if {[is_register [$iterm getInst]] && [dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock_balance: %s %d registers %.1f to %.1f ps, mean %.1f ps" $clock_port [llength $times] \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {$mean * 1e12}]]
}

# Repair setup first, then hold with the kit's delay cell. Every clk_noc scan flop needs one hold
# buffer on its scan input (the clock's 25 ps hold uncertainty against about 18 ps from clock to
# output on a shared leaf), and each stream input about 75 ps, which took eight BUFx2 apiece and
# filled the slab gap's west end to 91%. The platform's *xp* pattern bars the delay cells; the one
# named here is freed for the hold pass alone, where the repair picks the buffer with the most delay
# for its area.
set ::hold_delay_cell HB4xp67_ASAP7_75t_L
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper -setup {*}$args
    set delay_cells [get_lib_cells */$::hold_delay_cell]
    if {[llength $delay_cells] == 0} {
      utl::error FLW 315 "No hold delay cell $::hold_delay_cell in the libraries"
    }
    unset_dont_use $delay_cells
    ::flow_repair_timing_helper -hold {*}$args
    set_dont_use $delay_cells
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $::hold_delay_cell} {
        incr count
      }
    }
    puts "post_cts: $count hold delay cells $::hold_delay_cell"
  }
}

# Hang the macros, read the constraints again and repair
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
