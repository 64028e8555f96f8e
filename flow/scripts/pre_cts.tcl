# Clock tree settings before the tree is built

# The platform estimates clock wires at its signal layers' resistance. The tree's trunks run on M5,
# so estimate them there, and the builder sizes its buffers against the wire that it will get.
set_wire_rc -clock -layer M5

# Take the memory macros' clock pins off the clock net. The builder would put them on a tree of
# their own, clocked well before the registers that drive their inputs, and hold repair would then
# need several buffers on every macro input. They join the register tree after it is built.
set ::cts_detached {}
set detach [expr {[info exists ::env(CTS_DETACH_MASTERS)] ? $::env(CTS_DETACH_MASTERS) : ""}]
foreach master $detach {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {clk$} [[$iterm getMTerm] getName]]} {
        lappend ::cts_detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}
puts "pre_cts: [llength $::cts_detached] macro clock pins taken off the clock net"

# Widen the detailed placer's search after the tree is built. The builder puts some buffers on a
# hard block's edge at the core's boundary, where the nearest row lies beyond the default 500 sites
# and 100 rows, and legalization then fails (DPL-0036).
if {[info commands ::cts_detailed_placement] eq ""} {
  rename ::detailed_placement ::cts_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {5000 1000}
    }
    ::cts_detailed_placement {*}$args
  }
}
