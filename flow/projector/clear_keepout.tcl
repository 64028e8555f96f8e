# Cells out of the keep-out

# Move every cell that global placement left in a full placement blockage to the blockage's west
# edge, at the same height. The keep-out has no rows, and the detailed placer searches only 27 um
# around a cell, which does not reach out of the keep-out's middle.
set block [ord::get_db_block]
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    $inst setLocation [expr {[$area xMin] - [[$inst getMaster] getWidth]}] [$box yMin]
    incr moved
  }
}
puts "clear_keepout: $moved cells moved out of full placement blockages"
