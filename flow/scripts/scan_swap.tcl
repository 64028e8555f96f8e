# Scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 121 "The design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap each DFFHQN flop for the SDFH flop of its size and flavor. ASAP7 has no scan_replace, and
# swapMaster needs equal pin lists, so the instance is made again under its own name. Both flops
# drive QN as the inverse of the captured bit, so the function keeps its polarity. SE joins scan_en
# now, and SI stays open until the chains are stitched after global placement.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master -> size flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      dict incr others $master
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 122 "No scan twin SDFHx${size}_$flavor for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

# Report what was swapped and what was left
puts "scan_swap: $swapped flops swapped to SDFH"
dict for {master count} $others {
  utl::warn FLW 123 "scan_swap: $count instances of $master have no scan twin and stay off the chains"
}
