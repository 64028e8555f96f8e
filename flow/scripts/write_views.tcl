# Timing view and abstract of a level
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set views $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the level's own constraints with the tree built and without a driving cell on the ports.
# write_timing_model would count the driving cell into every arc of the view.
set ::clock_tree_built 1
set ::env(VIEW_NO_DRIVER) 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Use the extracted parasitics once the level is routed
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  puts "write_views: no $stage.spef, wires estimated from placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Write the view without source latency, which the top supplies
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/${design}_$corner.lib
puts "write_views: $views/${design}_$corner.lib from $stage"

# Write the abstract once, with the typical corner
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "write_views: $views/$design.lef"
}
