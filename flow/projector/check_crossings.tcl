# Crossing and constraint check

# Load the slow corner and the database
set libraries $::env(KIT_DIR)/lib/NLDM
foreach pattern {asap7sc7p5t_*_LVT_SS_nldm_2*.lib* asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* fakeram_256x64.lib} {
  foreach library [glob $libraries/$pattern] {
    read_liberty $library
  }
}
read_liberty $::env(LANE_VIEWS)/lane_slow.lib
read_db $::env(DATABASE)
puts "check_crossings: [llength [get_cells *]] instances in $::env(DATABASE)"
# A routed top is timed with its extracted parasitics; without them, wires count as nothing
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "check_crossings: FAIL, no parasitics file $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  puts "check_crossings: read $::env(SPEF)"
}

# Read the mode's constraints as sign-off does
read_sdc $::env(MODE_SDC)
puts "check_crossings: read $::env(MODE_SDC)"

# Stop on unconstrained endpoints, missing delays and unclocked registers. In the shift mode the
# clock gates are held open by SE, through which OpenSTA passes no clock edge, so their registers
# read as unclocked there and only the crossings are judged.
set faults 0
if {$::env(MODE_CHECK_SETUP)} {
  if {![check_setup -verbose]} {
    puts "check_crossings: check_setup found faults"
    incr faults
  }
}

# Count the endpoints of each direction that lack a bound
foreach {from to} {clk_noc clk_core clk_core clk_noc} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set bounded 0
  foreach path $paths {
    if {[$path is_path_delay]} {
      incr bounded
      # Each crossing must arrive within its bound (the interface specification's 1.0 ns)
      if {[$path slack] < 0} {
        puts "check_crossings: over its bound by [expr {-[$path slack]}] ps at [get_full_name [$path pin]]"
        incr faults
      }
    } else {
      puts "check_crossings: no bound on [get_full_name [$path pin]]"
      incr faults
    }
  }
  puts "check_crossings: $from to $to, [llength $paths] endpoints, $bounded bounded"
}

# Show the worst bounded crossing of each kind
report_checks -path_delay max -from [get_clocks clk_noc] -to [get_clocks clk_core] -format end -group_path_count 5
report_checks -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_noc] -format end -group_path_count 5

if {$faults > 0} {
  puts "check_crossings: FAIL, $faults faults"
  exit 1
}
puts "check_crossings: PASS"
