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

# Time the built clock trees of a routed top
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  set_propagated_clock [all_clocks]
  puts "check_crossings: clocks propagated"
}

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

# Count the endpoints of each direction that lack a bound, and sum up each kind of crossing
foreach {from to} {clk_noc clk_core clk_core clk_noc} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set bounded 0
  set worst ""
  array unset kind_count
  array unset kind_slack
  array unset kind_delay
  foreach path $paths {
    set endpoint [get_full_name [$path pin]]
    set startpoint [get_full_name [get_property $path startpoint]]
    if {[string match *_pointer_sync*stage1* $endpoint]} {
      set kind pointer
    } elseif {[string match *u_window_sent_sync*stage1* $endpoint]} {
      set kind toggle
    } elseif {[string match *u_storage* $startpoint]} {
      set kind storage
    } elseif {$startpoint in {core_rst_n noc_rst_n}} {
      set kind reset
    } else {
      set kind other
    }
    if {[$path is_path_delay]} {
      incr bounded
      set slack [expr {[$path slack] * 1e12}]
      set delay [expr {[$path data_arrival_time] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {![info exists kind_count($kind)]} {
        set kind_count($kind) 0
        set kind_slack($kind) $slack
        set kind_delay($kind) $delay
      }
      incr kind_count($kind)
      set kind_slack($kind) [expr {min($kind_slack($kind), $slack)}]
      set kind_delay($kind) [expr {max($kind_delay($kind), $delay)}]
      # Each crossing must arrive within its bound
      if {$slack < 0} {
        puts [format "check_crossings: over its bound by %.1f ps at %s" [expr {-$slack}] $endpoint]
        incr faults
      }
    } else {
      puts "check_crossings: no bound on $endpoint"
      incr faults
    }
  }
  puts "check_crossings: $from to $to, [llength $paths] endpoints, $bounded bounded, worst slack [expr {$worst eq "" ? "none" : [format %.1f $worst]}] ps"
  foreach kind [lsort [array names kind_count]] {
    puts [format "check_crossings: %s to %s, %-8s %4d endpoints, longest delay %6.1f ps, worst slack %6.1f ps" \
      $from $to $kind $kind_count($kind) $kind_delay($kind) $kind_slack($kind)]
  }
}

# Show the worst bounded crossing of each kind
report_checks -path_delay max -from [get_clocks clk_noc] -to [get_clocks clk_core] -format end -group_path_count 5
report_checks -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_noc] -format end -group_path_count 5

# Clock arrival of the rising edge at a register pin, in ps: late (max) or early (min)
proc clock_arrival {pin clock_name min_max} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> tag_clock] && $tag_clock eq $clock_name} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq ""} {
        set found $time
      } elseif {$min_max eq "max"} {
        set found [expr {max($found, $time)}]
      } else {
        set found [expr {min($found, $time)}]
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $clock_name arrival at [get_full_name $pin]"
  }
  return $found
}

# Each pointer bit: its delay within the bound, and the spread over one pointer's bits of launch
# minus capture clock arrival. A bit launched at one edge reaches its synchronizer before a bit
# launched at the next edge when bound + spread stays below the source period, taking the other
# bit's delay as no less than zero; the spread is held to the shorter period less the bound. Before
# the clock tree the clocks are ideal, so only the delays are reported.
set shorter_period [expr {min([get_property [get_clocks clk_core] period], [get_property [get_clocks clk_noc] period])}]
foreach {pointer from to} {
  u_input_fifo*u_write_pointer_sync clk_noc clk_core
  u_input_fifo*u_read_pointer_sync clk_core clk_noc
  u_output_fifo*u_write_pointer_sync clk_core clk_noc
  u_output_fifo*u_read_pointer_sync clk_noc clk_core
} {
  set source_period [get_property [get_clocks $from] period]
  set capture_registers [get_cells ${pointer}*stage1*]
  if {[llength $capture_registers] != 4} {
    puts "check_crossings: $pointer has [llength $capture_registers] first-stage registers, not 4"
    incr faults
    continue
  }
  set late_offsets {}
  set early_offsets {}
  set arrivals {}
  set bound ""
  foreach register $capture_registers {
    set data_pin ""
    foreach pin [get_pins -of_objects $register] {
      if {[get_name $pin] eq "D"} {
        set data_pin $pin
      }
    }
    if {$data_pin eq ""} {
      puts "check_crossings: no D pin on [get_full_name $register]"
      incr faults
      continue
    }
    set path_end [lindex [find_timing_paths -from [get_clocks $from] -to $data_pin -path_delay max] 0]
    if {$path_end eq "" || ![$path_end is_path_delay]} {
      puts "check_crossings: no bounded path to [get_full_name $data_pin]"
      incr faults
      continue
    }
    set launch_pin ""
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end startpoint]]] {
      if {[get_property $pin is_clock]} {
        set launch_pin $pin
      }
    }
    if {$launch_pin eq ""} {
      puts "check_crossings: no clock pin on the launch register of [get_full_name $data_pin]"
      incr faults
      continue
    }
    set capture_pin [get_property $path_end endpoint_clock_pin]
    set delay [expr {[$path_end data_arrival_time] * 1e12}]
    set bound [expr {$delay + [$path_end slack] * 1e12}]
    set launch_late [clock_arrival $launch_pin $from max]
    set launch_early [clock_arrival $launch_pin $from min]
    set capture_late [clock_arrival $capture_pin $to max]
    set capture_early [clock_arrival $capture_pin $to min]
    lappend late_offsets [expr {$launch_late - $capture_early}]
    lappend early_offsets [expr {$launch_early - $capture_late}]
    lappend arrivals [expr {$launch_late - $capture_early + $delay}]
    puts [format "check_crossings: pointer bit %s from %s: delay %.1f ps of %.1f, launch clock %.1f to %.1f ps, capture clock %.1f to %.1f ps" \
      [get_full_name $data_pin] [get_full_name $launch_pin] $delay $bound $launch_early $launch_late $capture_early $capture_late]
  }
  if {[llength $late_offsets] != 4 || !$routed} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$late_offsets] - [tcl::mathfunc::min {*}$early_offsets]}]
  set arrival_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$early_offsets]}]
  set limit [expr {$shorter_period - $bound}]
  puts [format "check_crossings: pointer %s: clock spread %.1f ps (limit %.1f), arrival spread %.1f ps against a source period of %.1f" \
    $pointer $spread $limit $arrival_spread $source_period]
  if {$spread >= $limit} {
    puts "check_crossings: pointer $pointer clock spread over its limit"
    incr faults
  }
}

if {$faults > 0} {
  puts "check_crossings: FAIL, $faults faults"
  exit 1
}
puts "check_crossings: PASS"
