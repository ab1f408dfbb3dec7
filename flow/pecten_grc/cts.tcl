# pecten_grc clock tree follow-up

# Read the constraints again once the tree is built, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(GRC_SDC)

# Drive each partition clock pin from a buffer beside it
# The tree builder hangs two partition pins about 1 mm apart on one leaf net, which leaves 0.3 to 0.4 ns of slew at them.
# The buffer adds about 0.1 ns, which moves the partitions' flops into the middle of the top's own arrivals.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "grc_range"} continue
    set name [$inst getName]
    lassign [[$inst findITerm core_clk] getAvgXY] found pin_x pin_y
    set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + 8.0}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/core_clk] -location $location \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    [[$inst findITerm core_clk] getNet] setSigType CLOCK
    puts "Buffered $name/core_clk at $location"
}
estimate_parasitics -placement

# Split a long feed to a partition clock buffer
# A feed whose slew at the buffer passes 0.2 ns at the slow corner, about 0.13 ns at typical, gets a second buffer half way.
foreach inst [$block getInsts] {
    if {![string match *_clock_buffer* [$inst getName]]} continue
    set input [get_pins [$inst getName]/A]
    if {[get_property $input slew_max] <= 0.2} continue
    set feed [[$inst findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found driver_x driver_y
        }
    }
    lassign [[$inst findITerm A] getAvgXY] found load_x load_y
    set location [list [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]] [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $input -location $location \
        -buffer_name [$inst getName]_feed -net_name [$inst getName]_feed_net
    [[$inst findITerm A] getNet] setSigType CLOCK
    puts "Split the feed of [$inst getName] at $location"
}
estimate_parasitics -placement

# Move the flops that the tree builder left early on trunk nets to leaf buffers near the median
source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]
move_early_sinks core_clk 0.06 8

# Copy clock buffers that drive more than the fanout limit of 8
split_buffer_fanout 8
estimate_parasitics -placement

# Delay the gated trees that arrive early as a whole, by about half a buffer's delay at most, where the paths that they
# launch have 0.5 ns of setup slack. The worst setup slack read 0.263 ns at this stage and 0.014 ns after routing in run R25.
delay_early_trees core_clk 0.05 sg13g2_buf_8 0.5

# Repair timing against the propagated clocks
# Placement's repair leaves chains of rebuffer cells on paths that the estimate misjudges, so they go first.
source [file join [file dirname [file normalize [info script]]] .. common buffer_chains.tcl]
remove_buffer_chains 4
remove_hold_buffers 8
estimate_parasitics -placement
repair_timing_helper
remove_buffer_chains 4
spread_fanout 8
detailed_placement

# Reconnect each clock net's sinks in name order
# The tree builder connects sinks in an order that follows memory addresses, and the router takes pins in that order.
# Two builds from the same placed database at 12 threads connected the port registers' leaves in different orders
# and routed differently from there on (run R24).
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        }
    }
    foreach entry [lsort -index 0 $sinks] {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $net
    }
}
