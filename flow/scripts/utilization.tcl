# Utilization estimate at the floorplan

# Print utilization as signoff counts it (cells, taps and macros over the core), with the growth
# from the scan swap and the taps still to come, and the outline of the same aspect that meets the target
proc report_utilization_estimate {target_percent} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]

  # Sum cell, macro and scan growth areas
  set cells 0.0
  set macros 0.0
  set scan 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> size flavor]} {
      set twin [$db findMaster SDFHx${size}_$flavor]
      if {$twin ne "NULL"} {
        set scan [expr {$scan + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu) / $dbu}]
      }
    }
  }

  # Estimate taps: two end caps and one tap every 25 um of each row
  set tap [$db findMaster $::env(TAP_CELL_NAME)]
  set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu) / $dbu}]
  set rows [expr {round($core_height / ([$tap getHeight] / double($dbu)))}]
  set taps [expr {$rows * (2 + int($core_width / 25.0)) * $tap_area}]

  set used [expr {$cells + $scan + $taps + $macros}]
  set percent [expr {100.0 * $used / ($core_width * $core_height)}]
  set scale [expr {sqrt($percent / $target_percent)}]
  puts [format "utilization: cells %.0f, scan growth %.0f, taps %.0f, macros %.0f um2 over core %.1f x %.1f um" \
    $cells $scan $taps $macros $core_width $core_height]
  puts [format "utilization: %.1f%% estimated, target %.1f%%, core of %.1f x %.1f um at the target" \
    $percent $target_percent [expr {$core_width * $scale}] [expr {$core_height * $scale}]]
}
