# Timing repair after the clock tree

# Hang each detached macro clock pin on the nearest net of the tree that clocks registers from the
# same root, so that the macro is clocked with the registers around it
set block [ord::get_db_block]

# Return the net that a clock net descends from through buffers alone: a port's net, or a clock
# gate's output, so that a macro is never fed from behind another enable than its own
proc cts_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    if {![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$driver ne "NULL" && $sinks > 0 && [regexp {^(BUF|CLK)} [[[$driver getInst] getMaster] getName]]} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net [[cts_root $net] getName] $x $y]
  }
}
puts "post_cts: [llength $leaves] leaf nets of the tree drive registers"

# Give each macro a clock buffer of its own, fed from the net that feeds the nearest leaf buffer.
# A macro clock pin loads its net with 25 fF, so a leaf net with flops on it would clock the macro
# late with a slow edge. The buffer puts the macro level with the leaf's registers.
set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macros {}
foreach entry $::cts_detached {
  lassign $entry iterm root
  dict lappend macros [[$iterm getInst] getName] $iterm
  dict set roots [[$iterm getInst] getName] $root
}
set moved 0
foreach inst_name [dict keys $macros] {
  set pins [dict get $macros $inst_name]
  set root [dict get $roots $inst_name]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne [$root getName]} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed $root
  if {$best ne "NULL"} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
            set feed [$input getNet]
          }
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $master "cts_macro_buffer_$moved"]
  $buffer setLocation [expr {max(0, $x - [$master getWidth])}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "cts_macro_clock_$moved"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    switch [[$iterm getMTerm] getName] {
      A { $iterm connect $feed }
      Y { $iterm connect $net }
    }
  }
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "post_cts: %s clocked by %s from %s" $inst_name [$buffer getName] [$feed getName]]
  incr moved
}
global_connect
puts "post_cts: $moved macros given their own clock buffer"

# Read the level's SDC again now that the tree is built, so that port budgets count from the
# registers' mean clock arrival, then repair and legalize. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
# Allow hold buffers up to 40% of the cells. The tree balances gated branches only coarsely, and
# the top's hold repair stopped at the default 20% with misses left.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Tie the supply pins of the cells that repair added
global_connect
