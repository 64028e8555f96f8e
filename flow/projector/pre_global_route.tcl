# Global routing set-up at the top

# Take the tree builder's non-default rules (double spacing) off the clock nets. With them, the
# router reached no end at the top: after each ten rounds it dropped the rule from a few clock nets
# (GRT-0273) and started again, and the tree has about 2,000 nets.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: non-default rules taken off $cleared nets"

# The layer margins are set at the floorplan from FASTROUTE_TCL and kept in the database; set them
# again here, so that a database from before a change to them routes with the current ones.
source $::env(FASTROUTE_TCL)

# With power recovery off and no repair after global routing, the flow still wraps "nothing" in a
# global_route -start_incremental / -end_incremental pair. Skip that pair when nothing can change
# between its two calls.
set ::grt_incremental_noop [expr {$::env(RECOVER_POWER) == 0 && $::env(SKIP_INCREMENTAL_REPAIR)}]
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    set incremental [expr {[lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0}]
    if {$incremental && $::grt_incremental_noop} {
      puts "pre_global_route: global_route $args skipped, nothing changed since the route"
      return
    }
    ::grt_global_route {*}$args
  }
}

# Widen the detailed placer's search during repair, as after the tree (flow/scripts/pre_cts.tcl)
if {[info commands ::grt_detailed_placement] eq ""} {
  rename ::detailed_placement ::grt_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {5000 1000}
    }
    ::grt_detailed_placement {*}$args
  }
}

# Repair only setup on the global route. Its hold repair reached a floor after about 1,000 rounds
# (TNS -1.8 ns, worst -63.6 ps at a lane status capture) and then ran on for 1,000 more without
# gain; -max_iterations does not bound it. Hold stays as the tree's repair left it, with 10 ps of
# margin on placement parasitics, and the misses that remain after routing are listed.
if {[info commands ::grt_repair_timing] eq ""} {
  rename ::repair_timing ::grt_repair_timing
  proc ::repair_timing {args} {
    if {[lsearch -exact $args -hold] < 0 && [lsearch -exact $args -setup] < 0} {
      lappend args -setup
    }
    ::grt_repair_timing {*}$args
  }
}
