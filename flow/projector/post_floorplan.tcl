# Scan flop swap at the top

# Drop the path exceptions before the flops are made again. They name flop instances, and once
# those are gone an exception keeps only its clock and would then cover every path of that clock.
foreach side {-setup -hold} {
  unset_path_exceptions $side -from [all_clocks]
  unset_path_exceptions $side -from [all_inputs]
  unset_path_exceptions $side -from [all_registers]
}

# Swap the flops, then read the constraints again onto the new instances
source [file join [file dirname [info script]] .. scripts scan_swap.tcl]
read_sdc $::env(LEVEL_SDC)
puts "post_floorplan: constraints read again from $::env(LEVEL_SDC)"
