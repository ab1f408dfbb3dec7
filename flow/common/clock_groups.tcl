# Clock leaf group helpers

# Create a clock buffer of a master at a location, on an input net, driving a new clock net; return the buffer
proc new_clock_buffer {name net_name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    return $buffer
}

# Move a set of clock sinks onto a buffer of their own at their centre
# The tree builder then clusters each group apart, so the sinks of a group share their last levels.
proc hang_group {name root sinks {master sg13g2_buf_8}} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $sinks]
    set buffer [new_clock_buffer ${name}_buffer $name $master [expr {$x / $count}] [expr {$y / $count}] $root]
    set net [[$buffer findITerm X] getNet]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    puts "Clock group $name: $count sinks"
    return $buffer
}

# Return the flops whose data pin a net drives, directly or through repair buffers
proc flop_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* $master]} {
            lappend loads $inst
        } elseif {[$iterm isInputSignal] && [string match sg13g2_buf* $master]} {
            lappend loads {*}[flop_loads [[$inst findITerm X] getNet]]
        }
    }
    return $loads
}

# Return the net at the top of a sink's tree: the clock gate's output or the clock port above it
proc tree_root_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Return every buffer below a clock net, the tree builder's dummy loads aside
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        set below [[$inst findITerm X] getNet]
        if {$below ne "NULL"} {
            lappend found $inst {*}[tree_buffers $below]
        }
    }
    return $found
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

# A leaf buffer drives sinks only
# The tree builder's dummy loads drive nothing and are no leaves.
proc is_leaf {buffer} {
    set net [[$buffer findITerm X] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [net_loads $net] {
        if {[is_buffer [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

# Move a clock sink to the nearest leaf buffer of its own tree that has room under the fanout limit
# The tree is searched from its root, so that a sink never changes its gated clock.
proc move_sink {sink limit} {
    set own [$sink getNet]
    lassign [$sink getAvgXY] found sink_x sink_y
    set best {}
    foreach buffer [tree_buffers [tree_root_net $own]] {
        set net [[$buffer findITerm X] getNet]
        if {$net eq $own || [llength [net_loads $net]] >= $limit || ![is_leaf $buffer]} continue
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $sink_x) + abs($buffer_y - $sink_y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set name [[$sink getInst] getName]
    if {$best eq {}} {
        puts "No leaf buffer has room for $name"
        return {}
    }
    $sink disconnect
    $sink connect $best
    puts "Moved $name from [$own getName] to [$best getName]"
    return $best
}

# Move early flops to leaf buffers whose sinks arrive near the median
# The tree builder leaves some flops on trunk nets, which skip the last levels and arrive first. Each flop more than the
# threshold before the median joins the nearest leaf buffer of its own tree that has room and arrives within the
# threshold of the median.
proc move_early_sinks {clock threshold limit {reach 200.0}} {
    set pins {}
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || abs($value) > 1e20} continue
        lappend pins [list $value $pin]
        lappend arrivals $value
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    # Collect the leaf buffers near the median
    set leaf_values [dict create]
    foreach entry $pins {
        lassign $entry value pin
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne "" && [is_buffer $driver] && [is_leaf $driver]} {
            dict lappend leaf_values $driver $value
        }
    }
    set leaves {}
    dict for {buffer values} $leaf_values {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {abs($mean - $median) > $threshold} continue
        set net [[$buffer findITerm X] getNet]
        lappend leaves [list $buffer $net [tree_root_net $net]]
    }

    # Move the early flops
    set reach [ord::microns_to_dbu $reach]
    set moved 0
    foreach entry $pins {
        lassign $entry value pin
        if {$value >= $median - $threshold} continue
        set sink [sta::sta_to_db_pin $pin]
        if {![string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} continue
        set own [$sink getNet]
        set root [tree_root_net $own]
        lassign [$sink getAvgXY] found sink_x sink_y
        set best {}
        foreach leaf $leaves {
            lassign $leaf buffer net leaf_root
            if {$leaf_root ne $root || $net eq $own || [llength [net_loads $net]] >= $limit} continue
            lassign [$buffer getLocation] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $sink_x) + abs($buffer_y - $sink_y)}]
            if {$distance <= $reach && ($best eq {} || $distance < $best_distance)} {
                set best $net
                set best_distance $distance
            }
        }
        set name [[$sink getInst] getName]
        if {$best eq {}} {
            puts [format "No leaf near the median within reach of %s (%.3f ns)" $name $value]
            continue
        }
        $sink disconnect
        $sink connect $best
        puts [format "Moved %s (%.3f ns, median %.3f ns) from %s to %s" $name $value $median [$own getName] [$best getName]]
        incr moved
    }
    puts "Moved $moved early flops on $clock"
}

# Bring every clock net within the fanout limit by moving its farthest sinks to leaf buffers of the same tree
proc spread_fanout {limit} {
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        set loads [net_loads $net]
        if {$driver eq "" || [llength $loads] <= $limit} continue
        set driver_x [[$driver getBBox] xMin]
        set driver_y [[$driver getBBox] yMin]
        set sinks {}
        foreach iterm $loads {
            if {[is_buffer [$iterm getInst]]} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
        }
        set excess [expr {[llength $loads] - $limit}]
        foreach entry [lrange [lsort -real -decreasing -index 0 $sinks] 0 [expr {$excess - 1}]] {
            if {[move_sink [lindex $entry 1] $limit] ne {}} {
                incr moved
            }
        }
    }
    puts "Moved $moved sinks to bring clock nets within $limit loads"
}

# Bring every clock buffer within the fanout limit by copying it
# The tree builder gave the roots of three gated trees 16 buffers each (run R12), against Liberty's limit of 8. Each such
# buffer gets copies of itself on the same input net, and its loads are shared among them in strips along the longer side
# of their spread, so every load keeps the same number of levels. Antenna diodes are not loads.
proc split_buffer_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer $driver]} continue
        set loads {}
        foreach iterm [net_loads $net] {
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
        set count [llength $loads]
        if {$count <= $limit} continue
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set loads [lsort -integer -index $axis $loads]
        set groups [expr {($count + $limit - 1) / $limit}]
        set size [expr {($count + $groups - 1) / $groups}]
        set input [[$driver findITerm A] getNet]
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name [$driver getName]_copy$group
            set x 0
            set y 0
            foreach member $members {
                incr x [lindex $member 0]
                incr y [lindex $member 1]
            }
            lassign [$driver getLocation] driver_x driver_y
            set x [expr {($driver_x + $x / [llength $members]) / 2}]
            set y [expr {($driver_y + $y / [llength $members]) / 2}]
            set copy [new_clock_buffer $name ${name}_net [[$driver getMaster] getName] $x $y $input]
            set copy_net [[$copy findITerm X] getNet]
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            puts "Copied [$driver getName] as $name for [llength $members] of its $count loads"
            incr split
        }
    }
    puts "Added $split copies of clock buffers over $limit loads"
}

# Hang clock sinks on a new leaf buffer at their centre, fed from the net above the leaf that drives a given net
# A new buffer on the same level as that leaf keeps their arrival near the leaf's, since it hangs on the same net.
proc hang_on_new_leaf {net sinks} {
    set block [ord::get_db_block]
    set leaf [net_driver $net]
    if {$leaf eq "" || ![is_buffer $leaf]} {
        puts "No leaf buffer drives [$net getName]"
        return ""
    }
    set parent [[$leaf findITerm A] getNet]
    set index 0
    while {[$block findInst [$leaf getName]_slow${index}_buffer] ne "NULL"} {
        incr index
    }
    set name [$leaf getName]_slow$index
    set buffer [hang_group $name $parent $sinks [[$leaf getMaster] getName]]
    puts "Hung [llength $sinks] clock sinks from [$net getName] on $name"
    return $buffer
}

# Return the scan flops' clock pins whose slew passes the limit, as a dict from each pin's net name to its pins
proc slow_sinks_by_net {slew_limit} {
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_limit} continue
        set sink [sta::sta_to_db_pin $pin]
        if {![string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} continue
        dict lappend groups [[$sink getNet] getName] $sink
    }
    return $groups
}

# Give clock sinks with a slow edge a leaf buffer of their own at their centre
# Moving them to the nearest leaf with room left four flops in run R15 on long leaf nets, with 0.30 ns of slew at the
# slow corner and 0.25 ns at typical against sign-off's 0.15 ns.
proc hang_slow_sinks {slew_limit} {
    set groups [slow_sinks_by_net $slew_limit]
    set hung 0
    dict for {net_name sinks} $groups {
        if {[hang_on_new_leaf [[ord::get_db_block] findNet $net_name] $sinks] ne ""} {
            incr hung
        }
    }
    puts "Added $hung leaf buffers for sinks with a slow clock edge"
}

# Give each cluster of slow clock sinks far from the rest of its net a leaf buffer of its own
# hang_slow_sinks hangs all slow sinks of a net on one new leaf at their centre. In run R29 one leaf net of
# the port registers held six output registers at x = 2,050 to 2,110 um and u_blend.out_valid at x = 480 um, next to
# its pin: all seven were slow, so each of its new leaves sat at their centre near the six, and the seventh kept a
# 1.6 mm wire with a 0.295 ns edge at slow. Here the slow sinks of a net are split into clusters no wider than span um,
# and every cluster but the one nearest the net's driver moves to a new leaf at its own centre, fed like the old leaf.
proc hang_slow_clusters {slew_limit span} {
    set block [ord::get_db_block]
    set groups [slow_sinks_by_net $slew_limit]
    set dbu [$block getDbUnitsPerMicron]
    set hung 0
    foreach net_name [lsort [dict keys $groups]] {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
        # Sort by x, then name, and cut where the next sink lies more than span from the cluster's first
        set entries {}
        foreach sink [dict get $groups $net_name] {
            lassign [$sink getAvgXY] found x y
            lappend entries [list $x $y "[[$sink getInst] getName]" $sink]
        }
        set entries [lsort -integer -index 0 [lsort -index 2 $entries]]
        set clusters {}
        set cluster {}
        foreach entry $entries {
            if {[llength $cluster] > 0 && [lindex $entry 0] - [lindex $cluster 0 0] > $span * $dbu} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $entry
        }
        lappend clusters $cluster
        if {[llength $clusters] < 2} {
            puts "$net_name: [llength $entries] slow sinks in one cluster, left to the rounds"
            continue
        }
        # Keep the cluster nearest the driver
        set nearest ""
        set nearest_distance ""
        foreach cluster $clusters {
            set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 0}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster]}]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $cluster
                set nearest_distance $distance
            }
        }
        foreach cluster $clusters {
            if {$cluster eq $nearest} continue
            set sinks [lmap entry $cluster {lindex $entry 3}]
            if {[hang_on_new_leaf $net $sinks] ne ""} {
                puts "$net_name: [llength $sinks] of [llength $entries] slow sinks, from [lindex $cluster 0 2], on a new leaf"
                incr hung
            }
        }
    }
    puts "Added $hung leaf buffers for distant clusters of slow clock sinks"
    return $hung
}

# Delay the gated trees that arrive early as a whole
# The tree builder balances gated against free branches coarsely. In run R25 the error units' capture trees and the
# weights' hold register tree reached their flops 0.1 to 0.2 ns before the median of the top's flops at the tree
# stage, and the moves above found no leaf near the median for their flops. Hold repair then bought the difference
# with delay cells on the paths between the trees (512 at the tree stage, 870 at the end of the routed rounds). Each
# gated tree whose flops arrive on average more than the threshold before the median gets buffers of the given master
# between its clock gate and the tree, one at a time while that brings its mean closer to the median. A tree fed
# straight from the clock port is the reference and is left alone. A delay also delays every path that the tree's flops
# launch, so a tree gets one only while the worst setup slack of those paths is at least launch_margin: in run R26,
# without that rule, three buffers on the weights' limit tree took 0.34 ns from the path from the reciprocal to the
# lower product, which missed setup by 0.23 ns after routing. Returns the number of buffers added.
proc delay_early_trees {clock threshold master launch_margin {max_per_tree 4}} {
    set block [ord::get_db_block]
    set added 0
    for {set pass 0} {$pass < $max_per_tree} {incr pass} {
        set arrivals {}
        set trees [dict create]
        set launch [dict create]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set value [get_property $pin arrival_max_rise]
            if {$value eq "" || abs($value) > 1e20} continue
            lappend arrivals $value
            set root [tree_root_net [[sta::sta_to_db_pin $pin] getNet]]
            dict lappend trees [$root getName] $value
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set slack [get_property $output slack_max]
                if {$slack eq "" || abs($slack) > 1e20} continue
                if {![dict exists $launch [$root getName]] || $slack < [dict get $launch [$root getName]]} {
                    dict set launch [$root getName] $slack
                }
            }
        }
        set arrivals [lsort -real $arrivals]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set delayed 0
        foreach root_name [lsort [dict keys $trees]] {
            set values [dict get $trees $root_name]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set root [$block findNet $root_name]
            set gate [net_driver $root]
            if {$gate eq "" || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
            if {$mean >= $median - $threshold} continue
            if {[dict exists $launch $root_name] && [dict get $launch $root_name] < $launch_margin} {
                puts [format "Left %s early (%d flops, mean %.3f ns, median %.3f ns): its flops launch a path with %.3f ns of setup slack" \
                    $root_name [llength $values] $mean $median [dict get $launch $root_name]]
                continue
            }
            set index 0
            while {[$block findInst ${root_name}_delay${index}_buffer] ne "NULL"} {
                incr index
            }
            hang_group ${root_name}_delay$index $root [net_loads $root] $master
            puts [format "Delayed %s (%d flops, mean %.3f ns, median %.3f ns) by %s_delay%d_buffer" \
                $root_name [llength $values] $mean $median $root_name $index]
            incr added
            incr delayed
        }
        if {$delayed == 0} {
            break
        }
        estimate_parasitics -placement
    }
    puts "Added $added delay buffers to early gated trees of $clock"
    return $added
}
