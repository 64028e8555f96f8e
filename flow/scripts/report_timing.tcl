# Timing and area of a level
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
puts "report_timing: $stage"

# Estimate wires once cells are placed
if {$stage ne "1_synth"} {
  estimate_parasitics -placement
}

# Summarize slack at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "summary %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Count cells by kind and flavor
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    dict incr counts tap
  } else {
    dict incr counts cell
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr counts flavor_$flavor
    if {[regexp {^SDFH} [$master getName]]} {
      dict incr counts scan_flop
    }
  }
}
puts "summary cells: $counts"
report_design_area

# Show the worst paths
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
