# After the clock tree

# Read the constraints again, so that port delays count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
