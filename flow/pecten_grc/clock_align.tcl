# pecten_grc clock arrival alignment

# Return the partition's mean core_clk insertion with the late derate, from its slow Liberty view
# The view gives the insertion as the max_clock_tree_path arc of the clock pin, and its rise value is the mean of the
# partition's sinks within about 0.01 ns.
proc partition_insertion {liberty derate} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set pin [string first {pin("core_clk")} $text]
    set arc [string first max_clock_tree_path $text $pin]
    if {$pin < 0 || $arc < 0 || ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text match value]} {
        error "no max_clock_tree_path arc for core_clk in $liberty"
    }
    return [expr {$value * $derate}]
}

# Return the late arrival of every core_clk sink of the top, keyed by instance and pin name
# A partition counts as one sink, at its pin arrival plus its own mean insertion.
proc core_clk_arrivals {insertion} {
    set arrivals [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *gcp* $master]} continue
        if {$master eq "grc_range" && [get_property $pin lib_pin_name] ne "core_clk"} continue
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || abs($value) > 1e20} continue
        if {$master eq "grc_range"} {
            set value [expr {$value + $insertion}]
        }
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $value
    }
    return $arrivals
}

# Return the arrivals of the sinks below a clock net, through buffers but not through clock gates
proc sinks_below {net arrivals} {
    set values {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend values {*}[sinks_below [[$inst findITerm X] getNet] $arrivals]
        } elseif {[dict exists $arrivals [$inst getName]/[[$iterm getMTerm] getName]]} {
            lappend values [dict get $arrivals [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $values
}

proc is_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]]
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

# Return the median of a list
proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Put a buffer between a clock pin and its net
proc delay_pin {iterm master} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set index 0
    while {[$block findInst [$inst getName]_delay$index] ne "NULL"} {
        incr index
    }
    lassign [$inst getLocation] x y
    set buffer [new_clock_buffer [$inst getName]_delay$index [$inst getName]_delay${index}_net $master $x $y [$iterm getNet]]
    $iterm disconnect
    $iterm connect [[$buffer findITerm X] getNet]
    return $buffer
}

# Feed a driver from the input of the tree builder's delay buffer in front of it, and remove that buffer once it drives nothing
proc skip_delay_buffer {inst} {
    set input [clock_input $inst]
    set delay [net_driver [$input getNet]]
    if {$delay eq "" || ![string match delaybuf_* [$delay getName]]} {
        return 0
    }
    set upstream [[$delay findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    set output [[$delay findITerm X] getNet]
    if {[llength [net_loads $output]] == 0} {
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
    }
    return 1
}

# Return the heads of the top's core_clk branches
# A head is a clock gate, a partition's clock buffer, or a buffer that the tree builder's delay buffers feed. Moving a
# head moves every sink below it.
proc branch_heads {} {
    set heads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_gate $inst] || [string match *_clock_buffer* [$inst getName]]} {
            lappend heads $inst
        } elseif {[is_buffer $inst] && ![string match delaybuf_* [$inst getName]]} {
            set driver [net_driver [[$inst findITerm A] getNet]]
            if {$driver ne "" && [string match delaybuf_* [$driver getName]]} {
                lappend heads $inst
            }
        }
    }
    return $heads
}

# Return the clock buffers of the top
proc clock_buffers {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_buffer $inst]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend buffers $inst
        }
    }
    return $buffers
}

# Return the branch head above a clock buffer, or the buffer itself when no head lies above it
proc head_of {inst heads} {
    set node $inst
    while 1 {
        if {[dict exists $heads [$node getName]]} {
            return [$node getName]
        }
        set driver [net_driver [[clock_input $node] getNet]]
        if {$driver eq "" || (![is_buffer $driver] && ![is_gate $driver])} {
            return [$inst getName]
        }
        set node $driver
    }
}

# Align the core_clk sinks of the top to the partitions' sinks, from early before to late after their median arrival
# Every change is planned from one timing, since the new nets have no extraction until they are routed. Each branch head
# whose latest sink arrives late skips as many of the tree builder's delay buffers in its feed as it needs, at step
# each, and each one whose sinks arrive early (median) gets as many buffers in front as its latest sink can take. Then
# each leaf buffer whose sinks arrive early on average, counting the shift of its branch, gets buffers in front, at
# leaf_step each, as many as its latest sink can take, and so does each early sink on a trunk net. A late leaf is left
# where it is: feeding it from the net above its driver lengthened the nets above and made whole trees later (trial T39).
proc align_core_clock {insertion early late step leaf_step branch_master leaf_master} {
    set arrivals [core_clk_arrivals $insertion]
    set partition_values {}
    dict for {name value} $arrivals {
        if {[string match */core_clk $name]} {
            lappend partition_values $value
        }
    }
    if {[llength $partition_values] != 4} {
        error "expected four partition clock pins, found [llength $partition_values]"
    }
    set target [median $partition_values]
    set low [expr {$target - $early}]
    set high [expr {$target + $late}]
    set delayed 0
    set advanced 0

    # Shift the branches
    set heads [dict create]
    foreach inst [branch_heads] {
        dict set heads [$inst getName] 0.0
        set values [sinks_below [[clock_output $inst] getNet] $arrivals]
        if {[llength $values] == 0} continue
        set top [tcl::mathfunc::max {*}$values]
        set middle [median $values]
        if {$top > $high} {
            set count [expr {int(ceil(($top - $high) / $step))}]
            for {set index 0} {$index < $count && [skip_delay_buffer $inst]} {incr index} {
                dict set heads [$inst getName] [expr {[dict get $heads [$inst getName]] - $step}]
                incr advanced
            }
        } elseif {$middle < $low} {
            set count [expr {min(int(ceil(($low - $middle) / $step)), int(floor(($high - $top) / $step)))}]
            for {set index 0} {$index < $count} {incr index} {
                delay_pin [clock_input $inst] $branch_master
                dict set heads [$inst getName] [expr {[dict get $heads [$inst getName]] + $step}]
                incr delayed
            }
        }
    }

    # Delay the early leaves, and the early sinks on trunk nets, counting the shift of their branch
    foreach inst [clock_buffers] {
        set net [[clock_output $inst] getNet]
        set head [head_of $inst $heads]
        set shift [expr {[dict exists $heads $head] ? [dict get $heads $head] : 0.0}]
        set sinks {}
        set leaf 1
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            set key [$load getName]/[[$iterm getMTerm] getName]
            if {[dict exists $arrivals $key]} {
                lappend sinks [list $iterm [expr {[dict get $arrivals $key] + $shift}]]
            } else {
                set leaf 0
            }
        }
        if {[llength $sinks] == 0} continue
        set values [lmap sink $sinks {lindex $sink 1}]
        if {$leaf} {
            set groups [list [list [clock_input $inst] $values]]
        } else {
            set groups [lmap sink $sinks {list [lindex $sink 0] [list [lindex $sink 1]]}]
        }
        foreach group $groups {
            lassign $group iterm values
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set count [expr {min(int(ceil(($low - $mean) / $leaf_step)), int(floor(($high - [tcl::mathfunc::max {*}$values]) / $leaf_step)))}]
            for {set index 0} {$mean < $low && $index < $count} {incr index} {
                set iterm [[delay_pin $iterm $leaf_master] findITerm A]
                incr delayed
            }
        }
    }

    puts [format "Clock alignment: %.3f to %.3f ns, %d buffers added, %d delay buffers skipped" $low $high $delayed $advanced]
}
