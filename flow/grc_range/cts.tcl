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

# Delay an SRAM group that arrives early
# A group hangs below its own buffer and its own small tree, which the tree builder balances against the other leaves
# only roughly. A group more than 0.06 ns before the median gets a buffer ahead of its own.
set block [ord::get_db_block]
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && abs($value) < 1e20} {
        lappend arrivals $value
    }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set arrival [get_property [get_pins $name/B_CLK] arrival_max_rise]
    set group [net_driver [[$inst findITerm B_CLK] getNet]]
    while {$group ne "" && ![string match sram_clock_*_buffer [$group getName]]} {
        set group [net_driver [[$group findITerm A] getNet]]
    }
    if {$group eq "" || $arrival >= $median - 0.06} continue
    lassign [[$group findITerm A] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$group getName]/A] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name [$group getName]_delay -net_name [$group getName]_delay
    puts [format "Delayed %s (%.3f ns, median %.3f ns)" [$group getName] $arrival $median]
}
estimate_parasitics -placement

# Repair timing against the propagated clocks
repair_timing_helper
spread_fanout 8
detailed_placement
