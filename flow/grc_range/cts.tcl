# grc_range clock tree follow-up

# Read the constraints again once the tree is built, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(GRC_SDC)

# Repair timing against the propagated clocks
repair_timing_helper
detailed_placement
