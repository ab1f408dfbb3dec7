# Drive sizing for the routed ECO
#
# Repair in a routed ECO reads the sign-off extraction, which has no wire for the nets that repair itself creates. In run
# R12 a new buffer routed slower than counted (setup -0.035 ns), and in a trial third round repair split a ring read
# data net with a sg13g2_buf_1 whose new net spans 1,400 um (330 fF against the cell's 300 fF). Sizing a driver up
# raises its capacitance limit (0.3 pF for each unit of drive in the kit's Liberty) and creates no net, so these steps
# size drivers instead of adding buffers.

# Read each cell's output capacitance limit from a Liberty file
proc read_capacitance_limits {liberty} {
    set limits [dict create]
    set file [open $liberty]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            if {![dict exists $limits $cell] || $value > [dict get $limits $cell]} {
                dict set limits $cell $value
            }
        }
    }
    close $file
    return $limits
}

# Return the larger drives of a cell's function, smallest first
proc larger_drives {master} {
    if {![regexp {^(.+)_(\d+)$} $master -> base drive]} {
        return {}
    }
    set found {}
    foreach size {2 4 8 16} {
        if {$size <= $drive} continue
        if {[[ord::get_db] findMaster ${base}_$size] ne "NULL"} {
            lappend found ${base}_$size
        }
    }
    return $found
}

# Size an instance up to the smallest drive whose limit holds the load with the margin; return the new master or ""
proc size_for_load {inst load limits {margin 0.8}} {
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master] || $load <= $margin * [dict get $limits $master]} {
        return ""
    }
    foreach candidate [larger_drives $master] {
        if {[dict exists $limits $candidate] && $load <= $margin * [dict get $limits $candidate]} {
            replace_cell [$inst getName] $candidate
            return $candidate
        }
    }
    return ""
}

# Return the driver pins over their capacitance limit as {instance pin limit load}
# The violators come from the timing report, whose first column is the driver pin.
proc capacitance_violators {report} {
    report_check_types -max_capacitance -violators > $report
    set file [open $report]
    set violators {}
    while {[gets $file line] >= 0} {
        if {[regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> inst_name pin limit load slack]} {
            lappend violators [list $inst_name $pin $limit $load]
        }
    }
    close $file
    return $violators
}

# Size up every driver that breaks its capacitance limit on the extraction
proc size_capacitance_violators {limits report} {
    set sized 0
    foreach violator [capacitance_violators $report] {
        lassign $violator inst_name pin limit load
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "capacitance violator $inst_name not found"
        }
        set old [[$inst getMaster] getName]
        set new [size_for_load $inst $load $limits]
        if {$new ne ""} {
            puts [format "Sized %s from %s to %s for %.3f pF" $inst_name $old $new $load]
            incr sized
        } else {
            puts [format "No larger drive holds %.3f pF at %s (%s)" $load $inst_name $old]
        }
    }
    puts "Sized $sized capacitance violators"
}

# Size up each new buffer for the wire of its new net, estimated from the net's span
# The estimate is 0.25 fF/um at the slow corner (the R12 extraction of the net above gives 0.21) and 6 fF a load pin.
proc size_new_buffers {original_cells limits {cap_per_um 0.00025} {pin_cap 0.006}} {
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $original_cells [$inst getName]]} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set x_min {}
        set pins 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            if {$x_min eq {}} {
                lassign [list $x $x $y $y] x_min x_max y_min y_max
            } else {
                set x_min [expr {min($x_min, $x)}]
                set x_max [expr {max($x_max, $x)}]
                set y_min [expr {min($y_min, $y)}]
                set y_max [expr {max($y_max, $y)}]
            }
            incr pins
        }
        if {$x_min eq {}} continue
        set span [ord::dbu_to_microns [expr {$x_max - $x_min + $y_max - $y_min}]]
        set load [expr {$span * $cap_per_um + ($pins - 1) * $pin_cap}]
        set old [[$inst getMaster] getName]
        set new [size_for_load $inst $load $limits]
        if {$new ne ""} {
            puts [format "Sized new buffer %s from %s to %s for %.0f um (about %.3f pF)" [$inst getName] $old $new $span $load]
            incr sized
        }
    }
    puts "Sized $sized new buffers for the wire of their nets"
}

# Put buffers beside a driver pin for the given loads, each buffer with at most fanout_limit of them
# One buffer for every load left three buffers over the fanout limit of 8 in run R25 (20, 12 and 9 loads). The loads are
# taken in order of place, x and then y, so that each buffer drives a group that lies together. The buffers are named
# prefix_N_K with their nets prefix_net_N_K. Returns the number of buffers.
proc buffer_beside {pin loads buffer prefix index {fanout_limit 8}} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set placed {}
    foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] load_found load_x load_y
        lappend placed [list $load_x $load_y [get_full_name $load] $load]
    }
    set placed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $placed]]]
    set groups [expr {([llength $placed] + $fanout_limit - 1) / $fanout_limit}]
    for {set group 0} {$group < $groups} {incr group} {
        set members {}
        foreach entry [lrange $placed [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]] {
            lappend members [lindex $entry 3]
        }
        insert_buffer -buffer_cell $buffer -load_pins $members \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_${index}_$group -net_name ${prefix}_net_${index}_$group
    }
    return $groups
}

# Buffer the weak drivers of long nets on failing setup paths
# A gate with a slow edge on a setup path that misses the margin drives more wire than it can: a sg13g2_xnor2_1 with
# 129 fF took 1.31 ns on the blend's worst path in run R12, and the ECO's repair left it three rounds running. A
# buffer beside the driver takes the wire. Its new net is sized afterwards by size_new_buffers.
proc buffer_weak_drivers {margin slew_limit {buffer sg13g2_buf_4} {paths 200}} {
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count $paths -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            if {[get_property $pin slew_max] < $slew_limit} continue
            dict set drivers [get_full_name $pin] $pin
        }
    }
    set count 0
    dict for {name pin} $drivers {
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        puts [format "Buffering %s (%.3f ns, %d loads)" $name [get_property $pin slew_max] [llength $loads]]
        buffer_beside $pin $loads $buffer eco_weak $count
        incr count
    }
    puts "Buffered $count weak drivers on paths within $margin ns"
}

# Buffer every driver whose edge passes a share of the Liberty limit
# A weak gate on a long net moves most when the net is routed again. In run R15, whose rounds routed every net again, the
# ring read mux's sg13g2_nand2_1 on a 1,025 um net read +0.117 ns of setup on the second round's extraction and
# -0.408 ns, with a 2.64 ns edge against the 2.51 ns limit, after the third round's reroute. A buffer beside such a
# driver takes the wire.
proc buffer_slow_edges {slew_limit {buffer sg13g2_buf_4}} {
    set count 0
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $slew_limit} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [[$db_pin getNet] getSigType] ne "SIGNAL"} continue
        buffer_beside $pin $loads $buffer eco_edge $count
        incr count
    }
    puts "Buffered $count drivers with an edge over $slew_limit ns"
}

# Buffer each macro output over its capacitance limit
# A macro cannot be sized, and repair left an SRAM output at 0.071 pF against its 0.064 pF limit (run R24), so a buffer
# beside the pin takes the wire.
proc buffer_macro_violators {report {buffer sg13g2_buf_2}} {
    set count 0
    foreach violator [capacitance_violators $report] {
        lassign $violator inst_name pin_name limit load
        set pin [get_pins -quiet $inst_name/$pin_name]
        if {$pin eq "" || ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        puts [format "Buffering %s (%.3f pF against %.3f pF)" [get_full_name $pin] $load $limit]
        buffer_beside $pin $loads $buffer eco_macro $count
        incr count
    }
    puts "Buffered $count macro outputs"
}
