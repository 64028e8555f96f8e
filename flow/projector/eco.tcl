# Timing ECO on the routed top: slew, setup and hold repair on the extracted wires
#
# Repair needs the extracted wires, which the flow's repair after global routing did not see. New
# and resized cells are legalized with every other cell locked, only the nets that they touch lose
# their wiring, and the router then routes those nets.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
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
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
foreach {scene side} {slow max fast min} {
  puts [format "eco: before, %s %s wns %.1f ps" $scene $side \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
}

# Each placed cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance first, then setup at SS, then hold with a margin for the 4 to 6 ps that flat
# timing takes from hold inside a block ('signoff help closing')
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 50 -verbose
unset_dont_use $eco_delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
set_dont_use $eco_delay_cells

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

# Route again every signal net that a new or changed cell touches
set ripped 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
}
puts "eco: wiring removed from $ripped nets"
global_route -end_incremental

# Route the nets without wiring, and stop unless the router ends clean, since sign-off reads
# this database only then
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
puts "eco: $violations router violations"
if {$violations > 0} {
  error "eco: the router left $violations violations ($drc_report)"
}

# Refill the rows and tie the new cells' supply pins
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_eco.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_eco.sdc
puts "eco: $::env(RESULTS_DIR)/6_eco.odb"
