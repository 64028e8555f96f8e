# Timing repair after the clock tree

# Read the level's SDC again now that the tree is built, so that port budgets count from the
# registers' mean clock arrival, then repair and legalize. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
