# grc_range routed ECO

source [file join [file dirname [file normalize [info script]]] .. common load_routed.tcl]

# Report the starting figures
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -violators -digits 3
report_checks -path_delay min -group_path_count 4 -format end -digits 3 > $report_dir/hold_before.rpt

source [file join [file dirname [file normalize [info script]]] .. common eco_start.tcl]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Move early flops with the routed parasitics
# The routed tree differs from the estimate that the tree stage balanced. Flops more than 0.05 ns before the median move
# to leaf buffers near the median.
source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]
move_early_sinks core_clk 0.05 8

# Delay short hold paths
set hold_margin 0.02
set hold_ends [sta::find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1]
set hold_nets {}
foreach path $hold_ends {
    set pin [$path pin]
    dict lappend hold_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    puts "Hold [get_full_name $pin] [sta::format_time [$path slack] 3] ns"
}
set count 0
dict for {net loads} $hold_nets {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $loads \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
}
puts "Inserted $count delay cells"

# Move flops off the clock trunk
# A flop left on a trunk net sees the slew of the whole span. One whose clock slew passes 0.17 ns at this corner (about 140 ps at typical) joins the nearest leaf buffer on that net that has room under the fanout limit of 8.
set clock_slew_limit 0.17
set touched {}
set moved 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_* $name] || [string match clknet_leaf_* $name]} {
        continue
    }
    set leaves {}
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]] && [get_property $pin slew_max] > $clock_slew_limit} {
            lappend sinks $iterm
        }
    }
    foreach sink $sinks {
        lassign [$sink getAvgXY] found sink_x sink_y
        set best {}
        foreach leaf $leaves {
            set leaf_net [[$leaf findITerm X] getNet]
            if {[llength [$leaf_net getITerms]] > 8} {
                continue
            }
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $sink_x) + abs($leaf_y - $sink_y)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        set sink_name [[$sink getInst] getName]/[[$sink getMTerm] getName]
        if {$best eq {}} {
            puts "No leaf buffer has room for $sink_name"
            continue
        }
        $sink disconnect
        $sink connect $best
        lappend touched $net $best
        puts "Moved $sink_name from $name to [$best getName]"
        incr moved
    }
}

# Buffer long weak nets
# Nets whose driver slew passes 70% of the Liberty limit get a buffer beside the driver. The margin covers the sign-off extraction, which reads these slews up to 12% higher.
set slew_limit [expr {0.7 * 2.5074}]
set count 0
foreach driver [get_pins -hierarchical -filter "direction == output" *] {
    if {[get_property $driver slew_max] < $slew_limit} {
        continue
    }
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]]
    puts "Buffering [get_full_name $net] ([get_full_name $driver] at [get_property $driver slew_max] ns)"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
        -buffer_name eco_drive_$count -net_name eco_drive_net_$count
    incr count
}
puts "Inserted $count drive buffers"

puts "Flops moved $moved"

# Repair fanout and capacitance on the routed nets
# The router's antenna diodes count as loads, and in run R24 one took a net of 8 loads over the fanout limit.
report_check_types -max_capacitance -max_fanout -violators -digits 3
repair_design -slew_margin 10 -cap_margin 10
source [file join [file dirname [file normalize [info script]]] .. common drive_sizing.tcl]
buffer_macro_violators $report_dir/capacitance_macros.rpt

set placement_args {}
source [file join [file dirname [file normalize [info script]]] .. common eco_finish.tcl]
