# Timing ECO on the routed lane
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
puts "eco: $::env(ECO_SOURCE)"

# Capture register of the setup miss at SS. Its launch register hangs behind the active register
# set's clock gate and four balancing buffers, and is clocked about 58 ps after it, while every
# path that the capture register launches has over 0.7 ns to spare.
set capture {u_detector.channel_high_2[42]$_DFF_P_}
set capture_inst [sta::sta_to_db_inst [get_cells $capture]]
set leaf [[$capture_inst findITerm CLK] getNet]

# Take the fillers out and let the global router track what the edit changes
remove_fillers
global_route -start_incremental

# Delay the capture clock by one small LVT buffer on its clock pin, about 20 ps at SS once routed.
# The register's scan input has 19 ps of hold at FF, and 7 ps are left after the edit.
lassign [[$capture_inst findITerm CLK] getAvgXY] found x y
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $capture/CLK] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name eco_skew_buffer -net_name eco_skew_clock
set skew_net [[$capture_inst findITerm CLK] getNet]
foreach iterm [$skew_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
puts "eco: [$capture_inst getName] clocked by [$buffer getName] on [$skew_net getName] from [$leaf getName]"

# Legalize the new buffer alone, with every other cell locked where it is
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [$buffer getName] placed at [$buffer getLocation]"

# Remove the leaf net's old wiring, which still runs to the capture register's clock pin, and route
# both changed nets again. Nets that keep their wiring are left alone in the router's first rounds.
# Timing is read in sessions of its own (eco_timing.tcl): after extraction and timing in this one,
# the router found hundreds of thousands of violations in the untouched wiring.
foreach net [list $leaf $skew_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Stop the router after its first two rounds, which route only the nets without wiring. It reads 62
# spacing markers between the tree's trunk nets, which carry a double-spacing rule, and the supply
# rails, all in wiring that the ECO leaves alone and that sign-off passed. Its later rounds reroute
# those trunks, which took 0.2 ps from the banks' input hold at FF.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
  -droute_end_iter 1 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# Refill the rows and tie the new buffer's supply pins
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_eco.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_eco.sdc
puts "eco: $::env(RESULTS_DIR)/6_eco.odb"
