# Detailed routing of the timing ECO's database (flow/projector/eco.tcl writes 6_eco_placed.odb)
#
# The router can stop on a pin that it finds without an access point (DRT-1231). On the ninth route
# it stopped on the scan enable of an untouched register, u_packet_decoder/record_low[116], whose
# net kept its wiring, beside a new hold cell; moving the hold cell did not help, and moving the
# register 3.24 um out of its place did. Such a pin is read from this session's log and appended to
# the list ECO_BLOCKED_PINS names, and the session stops. Each session starts again from the placed
# database and, for every pin on the list, moves that pin's cell out of the span of its row within a
# micron of it and removes the wiring of the cell's nets, which the router then routes again. Within
# one session the stopped router's state carried into its next run: the second run started round 0
# with the first run's 1,610 violations.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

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

proc eco_pin_cell {block pin_name} {
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\" ""} [file dirname $pin_name]]]
  }
  if {$inst eq "NULL"} {
    error "eco_route: no cell for the pin $pin_name"
  }
  return $inst
}

# Pins of earlier sessions, one a line
set blocked_file $::env(ECO_BLOCKED_PINS)
set blocked {}
if {[file exists $blocked_file]} {
  set handle [open $blocked_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend blocked [string trim $line]
    }
  }
  close $handle
}
foreach pin_name $blocked {
  set inst [eco_pin_cell $block $pin_name]
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - 1000}] [$box yMin] \
    [expr {[$box xMax] + 1000}] [$box yMax]]
  set locked {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "PLACED" && $other ne $inst} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  set old_location [$inst getLocation]
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  odb::dbBlockage_destroy $blockage
  if {[$inst getLocation] eq $old_location} {
    error "eco_route: [$inst getName] stayed at $old_location"
  }
  set ripped 0
  foreach {pin net_name} [eco_connections $inst] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  puts "eco_route: $pin_name: [$inst getName] moved from $old_location to [$inst getLocation], wiring removed from $ripped nets"
}
check_placement -verbose

set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete -force $drc_report
if {[catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} message]} {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set pin_name ""
  if {[file exists $log]} {
    set handle [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set pin_name [lindex $pins end]
  }
  if {$pin_name eq "" || $pin_name in $blocked} {
    error "eco_route: the router stopped: $message"
  }
  set handle [open $blocked_file a]
  puts $handle $pin_name
  close $handle
  error "eco_route: the router stopped at $pin_name, now listed in $blocked_file"
}
if {![design_is_routed]} {
  error "eco_route: nets are left unrouted"
}
if {![file exists $drc_report]} {
  error "eco_route: the router wrote no report ($drc_report)"
}
set violations 0
set handle [open $drc_report]
foreach line [split [read $handle] "\n"] {
  if {[string match "*violation type:*" $line]} {
    incr violations
  }
}
close $handle
puts "eco_route: $violations router violations"
if {$violations > 0} {
  error "eco_route: the router left $violations violations ($drc_report)"
}

# Refill the rows and tie the new cells' supply pins
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_eco.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_eco.sdc
puts "eco_route: $::env(RESULTS_DIR)/6_eco.odb"
