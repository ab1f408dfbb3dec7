# grc_range clock leaf groups

set block [ord::get_db_block]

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

# Group each SRAM's clock pins with its read-capture flops
# The read path has about 0.6 ns left at the slow corner, so the macro and its capture flops must be clocked within 0.2 ns.
set core_clock [[$block findBTerm core_clk] getNet]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sinks [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    foreach iterm [$inst getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            foreach flop [flop_loads [$iterm getNet]] {
                lappend sinks [$flop findITerm CLK]
            }
        }
    }
    hang_group sram_clock_$index $core_clock $sinks
    incr index
}

# Put the lane capture flops on a small cluster at the lane pins
set lane_clock [[$block findBTerm adc_clk] getNet]
set capture {}
foreach term [$block getBTerms] {
    if {![string match adc_data* [$term getName]] && [$term getName] ne "adc_ovr"} continue
    foreach flop [flop_loads [$term getNet]] {
        lappend capture [$flop findITerm CLK]
    }
}
if {[llength $capture] != 15} {
    error "expected 15 lane capture flops, found [llength $capture]"
}
hang_group lane_capture_clock $lane_clock $capture
