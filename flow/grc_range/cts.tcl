# grc_range clock tree follow-up

# Read the constraints again once the tree is built, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(GRC_SDC)

# Time the test controls at the shift period
# scan_en and test_mode are static in functional operation and change only in shift, at 40 ns.
# Their fanout trees from the north pins take about 6 ns, which the functional period would count as a miss. Hold keeps its check.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]

# Balance the tree's early end
# The tree builder leaves some flops on trunk nets, and they arrive up to 0.15 ns before the median. Each such flop
# moves to a leaf buffer that arrives near the median.
source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]
estimate_parasitics -placement
move_early_sinks core_clk 0.06 8
estimate_parasitics -placement

# Repair timing against the propagated clocks
source [file join [file dirname [file normalize [info script]]] .. common buffer_chains.tcl]
remove_hold_buffers 8
estimate_parasitics -placement
repair_timing_helper
spread_fanout 8
detailed_placement
