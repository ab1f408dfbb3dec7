# pecten_grc ECO on sign-off parasitics

set start [clock seconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set views $::env(VIEWS)
set parasitics $::env(PARASITICS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Load the top at the slow and fast corners with the sign-off extraction
# The flow's own extraction reads wire capacitance about 12% below sign-off's slow corner, so the first ECO left
# setup, slew and capacitance misses that only sign-off saw.
puts "ECO on $::env(ODB)"
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner slow $views/grc_range_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/grc_range_fast.lib
read_db $::env(ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

# Apply the sign-off derates
set_timing_derate -late 1.05
set_timing_derate -early 0.95

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/electrical_before.rpt
report_checks -path_delay max -group_path_count 8 -format end -digits 3 > $report_dir/setup_before.rpt

set block [ord::get_db_block]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [[$inst getMaster] getName]
}
set touched {}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Split clock nets over the fanout limit
# Setup repair after the tree cloned an error unit's clock gate, and the clone's first buffer drives 16 flops.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq {} || [llength $loads] <= 8} continue
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set half [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach iterm $half {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $half]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
        -buffer_name eco_clock_split -net_name eco_clock_split_net
    lappend touched $net
    puts "Split [$net getName]: $count of [llength $loads] sinks moved to a buffer at $location"
}

# Move clock sinks with a slow edge to the nearest buffer of the same tree with room
# The limit of 0.25 ns at the slow corner is about 150 ps at typical. The tree is searched from its root, the clock
# gate or clock port above the sink, so that a sink never changes its gated clock.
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
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend found $inst
            lappend found {*}[tree_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}
set clock_slew_limit 0.25
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    set sink [sta::sta_to_db_pin $pin]
    set inst [$sink getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set slew [get_property $pin slew_max]
    lassign [$sink getAvgXY] found sink_x sink_y
    set best {}
    foreach buffer [tree_buffers [tree_root_net [$sink getNet]]] {
        set buffer_net [[$buffer findITerm X] getNet]
        if {$buffer_net eq [$sink getNet] || [llength [$buffer_net getITerms]] > 8} continue
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $sink_x) + abs($buffer_y - $sink_y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $buffer_net
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        puts "No buffer of its tree has room for [get_full_name $pin]"
        continue
    }
    lappend touched [$sink getNet] $best
    $sink disconnect
    $sink connect $best
    puts "Moved [get_full_name $pin] ($slew ns) to [$best getName]"
}

# Repair slew, capacitance and fanout, then setup, then hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -skip_gate_cloning

set placement_args {-max_displacement {500 100}}
set antennas_before_route 1
set reroute_all 1
source [file join [file dirname [file normalize [info script]]] .. common eco_finish.tcl]
