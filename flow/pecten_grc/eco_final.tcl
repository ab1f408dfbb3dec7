# pecten_grc final routed ECO
# The third round's route leaves a last extraction with a few misses that no round has seen: in run R29 the core reset
# register's fanout tree missed setup by 0.173 ns, two paths from the weights to the blend missed hold by 0.054 ns at
# fast, and one port register's clock pin had a 206 ps edge at typical. This round repairs them on that extraction
# without the rounds' design repair, and routes as they do (eco_route.tcl): only the nets that it changes and the nets
# of the cells around each change, so that every other wire stays.

# Load the top at the slow and fast corners with the partition's views and the sign-off extraction of each
source [file join [file dirname [file normalize [info script]]] .. common load_routed.tcl]

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/electrical_before.rpt
report_checks -path_delay max -group_path_count 8 -format end -digits 3 > $report_dir/setup_before.rpt
report_checks -path_delay min -group_path_count 8 -format end -digits 3 > $report_dir/hold_before.rpt

source [file join [file dirname [file normalize [info script]]] .. common eco_start.tcl]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]
source [file join [file dirname [file normalize [info script]]] .. common drive_sizing.tcl]

# Give each cluster of slow clock sinks far from the rest of its net a leaf buffer of its own
# The rounds' hang_slow_sinks hangs all slow sinks of a net on one new leaf at their centre. In run R29 one leaf net of
# the port registers held six output registers at x = 2,050 to 2,110 um and u_blend.out_valid at x = 480 um, next to
# its pin: all seven were slow, so each round's new leaf sat at their centre near the six, and the seventh kept a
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
# Sign-off's limit is 150 ps at typical, about 0.19 ns at slow (run R26); the rounds act from 0.17 ns.
hang_slow_clusters 0.17 150

# Repair setup, then hold
# The routed rounds' rules hold here too: repair keeps the buffers that it finds, and new buffers are sized for their wire.
# No repair_design: on R29's third round it split the clip shift register's net, whose 22 loads with antenna diodes the
# flow counts over the fanout limit and sign-off does not, with 4 buffers whose wire timing repair could not see, and
# that path then missed setup by 0.28 ns after routing.
set capacitance_limits [read_capacitance_limits $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_gate_cloning
size_new_buffers $original_cells $capacitance_limits

# Legalize the new and resized cells, and route only the changed nets and their neighbours
set placement_args {-max_displacement {500 100}}
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
