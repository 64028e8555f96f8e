# Clock tree settings before the tree is built

# The platform estimates clock wires at its signal layers' resistance. The tree's trunks run on M5,
# so estimate them there, and the builder sizes its buffers against the wire that it will get.
set_wire_rc -clock -layer M5

# Take the memory macros' clock pins off the clock net. The builder would put them on a tree of
# their own, clocked well before the registers that drive their inputs, and hold repair would then
# need several buffers on every macro input. They join the register tree after it is built.
set ::cts_detached {}
foreach master $::env(CTS_DETACH_MASTERS) {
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
