# Slab read pipeline slack by stage
proc fail {message} {
  puts "stage_slack: FAIL $message"
  exit 1
}

# Read the slow corner, the netlist written from the database, the constraints and the parasitics.
# The netlist, not the database: read onto the database, the SPEF that the flow writes misses the
# nets of the cloned clock gate clone_1_u_pass_engine.u_slab_read_pipeline/u_gate_e2.u_icg, whose name
# it spells otherwise (four nets without parasitics and four partly annotated, on the ninth route's
# timing ECO database), and read onto the netlist it annotates every net.
foreach library $::env(STAGE_SLACK_LIBS) {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_verilog $::env(STAGE_SLACK_NETLIST)} message]} {
  fail "cannot read $::env(STAGE_SLACK_NETLIST): $message"
}
if {[catch {link_design projector} message]} {
  fail "cannot link projector: $message"
}
puts "stage_slack: read $::env(STAGE_SLACK_NETLIST), [llength [get_cells *]] instances"

# The SDC counts port budgets from the built tree, as sign-off reads it
set ::clock_tree_built 1
if {[catch {read_sdc $::env(STAGE_SLACK_SDC)} message]} {
  fail "cannot read $::env(STAGE_SLACK_SDC): $message"
}
if {[catch {read_spef $::env(STAGE_SLACK_SPEF)} message]} {
  fail "cannot read $::env(STAGE_SLACK_SPEF): $message"
}
set_propagated_clock [all_clocks]
puts "stage_slack: $::env(STAGE_SLACK_SDC) and $::env(STAGE_SLACK_SPEF) read, clocks propagated"

# Stop when the parasitics leave a net out. Drivers on no net (the trees' dummy loads) and drivers
# of nets that nothing else joins (lane outputs that the top does not read, such as cmt_plane[0])
# have no wire to annotate and are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated 0
set unloaded 0
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set listed [expr {$part eq ""}]
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {$listed && [llength $pin] == 1 && [$pin net] ne "NULL"} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net]] == 1
        && ![llength [get_ports -quiet [get_full_name $net]]]} {
      incr unloaded
    } else {
      incr unannotated
    }
  }
}
set allowed $::env(STAGE_SLACK_UNANNOTATED_MAX)
puts "stage_slack: $unannotated nets without parasitics, $partial partly annotated, $unloaded drivers of nets with no load,\
  [expr {$found - $unannotated - $unloaded}] drivers on no net"
if {$unannotated + $partial > $allowed} {
  fail "[expr {$unannotated + $partial}] nets not fully annotated, more than $allowed"
}

# Endpoints of each edge. E0 is the macros' own sample edge, with the registers that follow it,
# and E6 is each lane's input register, which the top sees through the lane's timing view.
set stages {
  E0 "slab macro inputs" {}
  E0 "pipeline registers" {*u_slab_read_pipeline*flags_e0* *u_slab_read_pipeline*place_e0*
                           *u_slab_read_pipeline*slot_e0* *u_slab_read_pipeline*member_e0*
                           *u_slab_array*read_e0* *u_slab_array*voxel_e0*}
  E1 "voxel select" {*u_slab_array*selected* *u_slab_array*u_voxel_gate*
                     *u_slab_read_pipeline*flags_e1* *u_slab_read_pipeline*place_e1*
                     *u_slab_read_pipeline*select_e1*}
  E2 "slot select" {*u_slab_read_pipeline*payload_e2* *u_slab_read_pipeline*flags_e2*
                    *u_slab_read_pipeline*u_gate_e2*}
  E3 "fan-out copies" {*u_slab_read_pipeline*payload_e3* *u_slab_read_pipeline*flags_e3*
                       *u_slab_read_pipeline*u_gate_e3*}
  E4 "repeater" {*u_slab_read_pipeline*payload_e4* *u_slab_read_pipeline*flags_e4*
                 *u_slab_read_pipeline*u_gate_e4*}
  E5 "repeater" {*u_slab_read_pipeline*payload_e5* *u_slab_read_pipeline*flags_e5*
                 *u_slab_read_pipeline*u_gate_e5*}
  E6 "lane input pins" {}
}

# Collect the input pins of a stage
proc stage_pins {edge what patterns} {
  if {$edge eq "E0" && $patterns eq ""} {
    set cells [get_cells -quiet * -filter "ref_name==fakeram_256x64"]
    return [get_pins -quiet -of_objects $cells -filter "direction==input"]
  }
  if {$edge eq "E6"} {
    set lanes [get_cells -quiet * -filter "ref_name==lane"]
    set pins {}
    foreach pin [get_pins -quiet -of_objects $lanes -filter "direction==input"] {
      if {[string match vox_* [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
    return $pins
  }
  # Synthesis may merge a register into an equal one of another group, so a pattern may match nothing
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      puts "stage_slack: note: $edge $what: no cell matches $pattern"
    }
    set cells [concat $cells $found]
  }
  return [get_pins -quiet -of_objects $cells -filter "direction==input"]
}

# Report the worst setup slack of each stage's timed endpoints
set report $::env(STAGE_SLACK_REPORT)
set handle [open $report w]
close $handle
set failed 0
puts [format "stage_slack: %-4s %-20s %9s %11s %9s  %s" edge stage endpoints "worst (ps)" failing "worst endpoint"]
foreach {edge what patterns} $stages {
  set pins [stage_pins $edge $what $patterns]
  if {![llength $pins]} {
    puts "stage_slack: FAIL $edge $what: no input pins found"
    incr failed
    continue
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set worst_pin ""
  set failing 0
  set checked 0
  foreach path $paths {
    if {![$path is_check]} {
      continue
    }
    incr checked
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [$path pin]
    }
  }
  if {!$checked} {
    puts "stage_slack: FAIL $edge $what: none of its [llength $pins] input pins is a timed endpoint"
    incr failed
    continue
  }
  puts [format "stage_slack: %-4s %-20s %9d %+11.1f %9d  %s" $edge $what $checked $worst $failing [get_full_name $worst_pin]]

  # Keep the worst path in full
  set handle [open $report a]
  puts $handle "$edge $what: $checked endpoints, worst [format %+.1f $worst] ps"
  close $handle
  report_checks -path_delay max -to $worst_pin -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
}

if {$failed} {
  fail "$failed stages could not be measured"
}
puts "stage_slack: measured every stage, worst paths in $report"
