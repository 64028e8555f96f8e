# Flat timing across the lanes
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "flat_timing $corner $mode"
set report $::env(FLAT_REPORT)
set started [clock seconds]

proc stop {message} {
  puts "$::label: FAIL: $message"
  exit 1
}

# Run a read step, keep its messages in the report and stop on an error or on a message that the
# caller does not expect (pattern), because an unread warning can drop constraints or parasitics
proc read_step {description command {expected {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  # Leave out the kit's thousands of warnings about timing groups on output pins
  set kept [lsearch -all -inline -not -regexp [split $output \n] {^Warning 1212: .*timing group from output port}]
  set handle [open $::report a]
  puts $handle "## $description\n[join $kept \n]"
  close $handle
  if {$failed} {
    stop "$description: $message"
  }
  if {[regexp -line {^Error.*$} $output line]} {
    stop "$description: $line"
  }
  foreach line $kept {
    if {[string trim $line] ne "" && ($expected eq "" || ![regexp $expected $line])} {
      stop "$description: unexpected message: $line"
    }
  }
  return $output
}

# Start a section of the report
proc report_section {title} {
  set handle [open $::report a]
  puts $handle "## $title"
  close $handle
}

close [open $report w]
puts "$label: report in $report"

# Read the corner's Liberty: every flavor of the kit's cells, the slab macro and the lane banks
set nldm $::env(FLAT_KIT)/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    lappend libraries $nldm/asap7sc7p5t_[string map [list % ${vt}_$corner] $family]
  }
}
lappend libraries $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib
foreach library $libraries {
  if {![file exists $library]} {
    stop "missing $library"
  }
  read_step "read_liberty [file tail $library]" [list read_liberty $library]
}
puts "$label: [llength $libraries] Liberty files at $corner"

# Read both netlists and link the lane as a module of the top
read_step "read_verilog top" [list read_verilog $::env(FLAT_TOP_NETLIST)]
read_step "read_verilog lane" [list read_verilog $::env(FLAT_LANE_NETLIST)]
set linked [read_step "link_design" {link_design projector} {^Warning 198: .* not found\. Creating black box for .*\.$}]

# Accept only black boxes without pins, which are the physical-only cells. The link names an
# instance without its hierarchical path, so the boxes are found by their module at any level.
set boxes {}
foreach {line module instance} [regexp -all -inline -line {module (\S+) not found\. Creating black box for (.*)\.$} $linked] {
  if {![dict exists $boxes $module]} {
    dict set boxes $module $instance
  }
}
dict for {module instance} $boxes {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
  if {[llength $cells] == 0} {
    stop "black box $module (instance $instance) not found after the link"
  }
  if {[llength [get_pins -quiet -of_objects [lindex $cells 0]]] > 0} {
    stop "no model for $module (instance [get_full_name [lindex $cells 0]])"
  }
}
puts "$label: [dict size $boxes] physical-only modules without a model, none with pins"
set lanes [get_cells -quiet -filter "ref_name == lane" *]
if {[llength $lanes] == 0} {
  stop "the top instantiates no lane"
}
set lane_names [lsort [lmap lane $lanes {get_full_name $lane}]]
foreach lane $lane_names {
  if {[llength [get_cells -quiet $lane/*]] == 0} {
    stop "$lane is empty, so the lane netlist was not linked into it"
  }
}
puts "$label: linked projector with [llength $lane_names] lanes ([join $lane_names {, }]) from their netlist"

# Constrain the mode, with the tree's arrivals unless the clocks stay ideal
set ::clock_tree_built [expr {!$::env(FLAT_IDEAL_CLOCKS)}]
read_step "read_sdc [file tail $::env(FLAT_SDC)]" [list read_sdc $::env(FLAT_SDC)]

# Apply the lane's own cell derates, which the top's constraints do not name
set lane_sdc [open $::env(FLAT_LANE_SDC)]
set derates 0
foreach line [split [read $lane_sdc] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    read_step "lane derate" $line
    incr derates
  }
}
close $lane_sdc
puts "$label: [file tail $::env(FLAT_SDC)] and $derates cell derates from the lane's [file tail $::env(FLAT_LANE_SDC)]"

# Propagate the clocks, or keep them ideal for a netlist without a tree
if {$::env(FLAT_IDEAL_CLOCKS)} {
  unset_propagated_clock [all_clocks]
  puts "$label: IDEAL CLOCKS: clock latency and skew are not modelled"
} else {
  set_propagated_clock [all_clocks]
}

# Read the parasitics: the top's, then the lane's once for every instance
if {$::env(FLAT_NO_PARASITICS)} {
  puts "$label: NO PARASITICS: wires have no delay, so the figures only test the mechanics"
  set coverage "no parasitics"
} else {
  set messages [read_step "read_spef top" [list read_spef $::env(FLAT_TOP_SPEF)] {^Warning}]
  foreach lane $lane_names {
    append messages [read_step "read_spef $lane" [list read_spef -path $lane $::env(FLAT_LANE_SPEF)] {^Warning}]
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $messages]
  puts "$label: read_spef gave [llength $warnings] warnings[expr {[llength $warnings] ? ", first: [lindex $warnings 0]" : ""}]"
  if {[llength $warnings] > $::env(FLAT_UNANNOTATED_MAX)} {
    stop "[llength $warnings] warnings from read_spef, more than $::env(FLAT_UNANNOTATED_MAX)"
  }
  set annotation [read_step "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated} {^(Found \d+ (partially )?unannotated drivers\.|\s+\S+)$}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
    stop "report_parasitic_annotation gave no count of unannotated drivers"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "report_parasitic_annotation gave no count of partially unannotated drivers"
  }

  # Count apart the unannotated drivers that are on no net. The clock trees' dummy loads (clkload*)
  # leave their outputs open, so no extractor writes a net for them.
  set unannotated 0
  set unconnected 0
  set listed 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set listed [expr {$part eq ""}]
      continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr unconnected
    } else {
      incr unannotated
    }
  }
  if {$unannotated + $unconnected != $found} {
    stop "report_parasitic_annotation listed [expr {$unannotated + $unconnected}] unannotated drivers and counted $found"
  }
  set nets [llength [get_nets -hierarchical *]]
  set coverage [format "%d of %d nets unannotated, %d partly, %d driver pins on no net" $unannotated $nets $partial $unconnected]
  puts "$label: parasitics, $coverage"
  if {$unannotated + $partial > $::env(FLAT_UNANNOTATED_MAX)} {
    stop "$coverage, more than $::env(FLAT_UNANNOTATED_MAX)"
  }
}

# Time the whole design
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]
if {abs($setup_worst) > 1e20 || abs($hold_worst) > 1e20} {
  stop "no constrained path"
}

# Find the worst paths through the lanes' ports, in and out
set crossing {}
foreach direction {input output} {
  set pins($direction) [get_pins -quiet -filter "direction == $direction" [lmap lane $lane_names { string cat $lane /* }]]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins($direction) -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      stop "no $check path through a lane $direction"
    }
    dict set crossing $direction $check [sta::time_sta_ui [[lindex $ends 0] slack]]
  }
}

# Report the worst crossing paths in full, then the worst path of each group
set count $::env(FLAT_PATHS)
foreach direction {input output} {
  foreach {check delay} {setup max hold min} {
    report_section "$check through lane ${direction}s ($corner, $mode)"
    report_checks -through $pins($direction) -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 >> $report
  }
}
report_section "setup ($corner, $mode)"
report_checks -path_delay max -group_path_count 1 -digits 1 >> $report
report_section "hold ($corner, $mode)"
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report

# Print the summary, then one line for each check with the figures that the caller judges
puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, across lanes setup in %.1f out %.1f ps, hold in %.1f out %.1f ps, %s" \
  $label $setup_worst $setup_total $hold_worst $hold_total \
  [dict get $crossing input setup] [dict get $crossing output setup] \
  [dict get $crossing input hold] [dict get $crossing output hold] $coverage]
puts [format "%s: check setup worst %.3f ps total %.3f ps endpoints %d" $label $setup_worst $setup_total $setup_count]
puts [format "%s: check hold worst %.3f ps total %.3f ps endpoints %d" $label $hold_worst $hold_total $hold_count]
puts "$label: done in [expr {[clock seconds] - $started}] s"
