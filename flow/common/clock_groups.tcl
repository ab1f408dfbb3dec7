# Clock leaf group helpers

# Move a set of clock sinks onto a buffer of their own at their centre
# The tree builder then clusters each group apart, so the sinks of a group share their last levels.
proc hang_group {name root sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $sinks]
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    puts "Clock group $name: $count sinks"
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
