# grc_range clock tap for the SRAM pin channel
#
# The leaves in the pin channel between the two SRAMs are fed from level-6 buffers above the upper macro, and the routed
# feed runs round it (runs R10 and R12). Their flops arrived 0.15 to 0.23 ns after the median and set the late end of
# the partition's skew (0.308 ns against its 0.25 ns share). This routed ECO feeds them from the mouth of the channel
# instead: one buffer beside the mouth on the nearest level-3 net of the same tree, and one buffer inside the channel
# for each group of up to seven leaves. It repairs hold against the new arrivals and routes the changed nets again. A
# trial on the R12 database (run R14) gave 0.201 ns of skew at slow.

source [file join [file dirname [file normalize [info script]]] .. common load_routed.tcl]
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

source [file join [file dirname [file normalize [info script]]] .. common eco_start.tcl]

# The channel: between the two SRAMs, west of their east edge
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend boxes [$inst getBBox]
    }
}
set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
lassign $boxes lower upper
set channel_bottom [$lower yMax]
set channel_top [$upper yMin]
set channel_east [$lower xMax]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
puts "Channel y [ord::dbu_to_microns $channel_bottom] to [ord::dbu_to_microns $channel_top] um, east edge [ord::dbu_to_microns $channel_east] um"

# The leaf buffers of the register tree in the channel, east to west
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < $channel_east && $y > $channel_bottom && $y < $channel_top} {
        lappend leaves [list $x $inst]
    }
}
set leaves [lsort -integer -decreasing -index 0 $leaves]
puts "Channel leaves: [llength $leaves]"

# The feed: the level-3 buffer of the register tree nearest to the mouth
# The two taps add about 0.33 ns at the slow corner, where the tree's own levels below level 3 add about 0.14 ns each.
# Fed from level 4, the channel's flops arrived 0.18 ns after the median (run R23).
set mouth_x [expr {$channel_east + [ord::microns_to_dbu 15]}]
set feed {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_3_\d+_0_core_clk_regs$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mouth_x) + abs($y - $channel_middle)}]
    if {$feed eq {} || $distance < $feed_distance} {
        set feed $inst
        set feed_distance $distance
    }
}
set feed_net [[$feed findITerm X] getNet]
puts "Feed [$feed getName] on [$feed_net getName], [ord::dbu_to_microns $feed_distance] um from the mouth"

proc clock_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The mouth buffer, then one buffer for each group of up to seven leaves at the group's centre
set mouth_net [clock_buffer channel_tap_mouth $mouth_x $channel_middle $feed_net]
set groups [expr {([llength $leaves] + 6) / 7}]
set size [expr {([llength $leaves] + $groups - 1) / $groups}]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $leaves [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    foreach member $members {
        incr x [lindex $member 0]
    }
    set x [expr {$x / [llength $members]}]
    set net [clock_buffer channel_tap_$group $x $channel_middle $mouth_net]
    foreach member $members {
        set leaf [lindex $member 1]
        set input [$leaf findITerm A]
        lappend touched [$input getNet]
        $input disconnect
        $input connect $net
        puts "Leaf [$leaf getName] to channel_tap_$group"
    }
}

# Repair hold against the new arrivals, as the partition's ECO does
repair_timing -hold -hold_margin 0.02 -skip_gate_cloning

set placement_args {}
source [file join [file dirname [file normalize [info script]]] .. common eco_finish.tcl]
