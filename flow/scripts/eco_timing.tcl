# Extracted timing of a routed database, before and after an ECO
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set name [file rootname [file tail $::env(ECO_DATABASE)]]
puts "eco_timing: $::env(ECO_DATABASE)"

# Extract the wires and annotate each corner. One read_spef for several corners leaves the fast
# corner's hold a few ps off.
set spef $::env(RESULTS_DIR)/${name}_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# Read the constraints once the wires are annotated, because the SDC measures the port budgets
# from the registers' clock arrivals as it is read. Then annotate again, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# Summarize both corners
foreach {scene side check} {slow max setup fast max setup slow min hold fast min hold} {
  set slack($scene,$check) [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  puts [format "eco_timing %s: %s %s wns %.1f ps" $name $scene $check $slack($scene,$check)]
}

# Show the path of the ECO's capture register and the worst endpoints
set capture {u_detector.channel_high_2[42]$_DFF_P_}
report_checks -scenes slow -path_delay max -through [get_pins $capture/D] -fields {slew cap fanout} -digits 1
report_checks -scenes fast -path_delay min -to [get_pins [list $capture/D $capture/SI]] -format end -digits 1
report_checks -scenes slow -path_delay max -group_path_count 5 -format end -digits 1
report_checks -scenes fast -path_delay min -group_path_count 5 -format end -digits 1

# Fail when setup misses at SS or hold at FF falls under the margin
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  if {$slack(slow,setup) < 0 || $slack(fast,hold) < $::env(ECO_HOLD_MARGIN)} {
    error [format "eco_timing: setup %.1f ps at SS, hold %.1f ps at FF (at least %s ps)" \
      $slack(slow,setup) $slack(fast,hold) $::env(ECO_HOLD_MARGIN)]
  }
  puts "eco_timing: $name meets setup at SS and the hold margin at FF"
}
