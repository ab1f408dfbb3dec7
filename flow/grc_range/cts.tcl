# grc_range clock tree follow-up

# Read the constraints again once the tree is built, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(GRC_SDC)

# Time the test controls at the shift period
# scan_en and test_mode are static in functional operation and change only in shift, at 40 ns.
# Their fanout trees from the north pins take about 6 ns, which the functional period would count as a miss. Hold keeps its check.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]

# Balance the tree's early and late ends
# The tree builder leaves some flops on trunk nets, which arrive first, and the SRAM groups below one more buffer than
# the other leaves, which arrive last. Together they spread the partition's arrivals over 0.31 ns.
source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]
estimate_parasitics -placement
move_trunk_sinks 8
estimate_parasitics -placement
lift_late_leaves core_clk 0.06 8
estimate_parasitics -placement

# Repair timing against the propagated clocks
repair_timing_helper
spread_fanout 8
detailed_placement
