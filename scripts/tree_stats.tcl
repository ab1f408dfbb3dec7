# Clock tree figures of a top database at the tree stage
# Usage: CORNER=slow ODB=.../4_cts.odb SDC=.../4_cts.sdc VIEWS=build/grc_range/views openroad -no_splash -exit scripts/tree_stats.tcl
# Prints the area of the clock buffers and of the hold buffers (the same name rules as scripts/area_groups.tcl), the
# cell area without fill, the percentiles of the clock arrival at the top's core_clk scan flops (those that the clock
# reaches after 1.2 ns; the ring_clk flops arrive before it), the clock slew at those pins and at the partitions'
# core_clk pins, and the worst slacks, all with placement parasitics.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(CORNER)
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_liberty $::env(VIEWS)/grc_range_$corner.lib
read_db $::env(ODB)
source [file join [file dirname [file normalize [info script]]] .. flow common set_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Areas by name rule
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_area 0.0
set clock_count 0
set hold_area 0.0
set hold_count 0
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    set name [$inst getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![regexp -nocase {fill|decap} $master_name]} {
        set total [expr {$total + $area}]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master_name]} continue
    if {[regexp {^(clkbuf_|clkload|delaybuf|channel_tap|sram_clock|lane_capture_clock|core_port_clock|u_range\d_clock)|_delay\d+_buffer$} $name]} {
        set clock_area [expr {$clock_area + $area}]
        incr clock_count
    } elseif {[regexp {hold\d} $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "clock buffers %d, %.0f um2; hold buffers %d, %.0f um2; cell area without fill %.0f um2" \
    $clock_count $clock_area $hold_count $hold_area $total]

# Arrivals and slews at the core_clk scan flops
set arrivals {}
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival < 1.2} continue
    lappend arrivals $arrival
    lappend slews [get_property $pin slew_max]
}
if {[llength $arrivals] == 0} {
    error "no core_clk flop has a clock arrival"
}
set arrivals [lsort -real $arrivals]
set slews [lsort -real $slews]
set count [llength $arrivals]
set first [expr {$count / 100}]
set middle [expr {$count / 2}]
set last [expr {$count * 99 / 100}]
puts [format "core_clk flops %d: arrival min %.3f, 1st percentile %.3f, median %.3f, 99th percentile %.3f, max %.3f ns" \
    $count [lindex $arrivals 0] [lindex $arrivals $first] [lindex $arrivals $middle] [lindex $arrivals $last] [lindex $arrivals end]]
puts [format "core_clk flops: clock slew median %.3f, 99th percentile %.3f, max %.3f ns" \
    [lindex $slews $middle] [lindex $slews $last] [lindex $slews end]]
set partition_pins {}
foreach pin [get_pins */core_clk] {
    lappend partition_pins [list [get_full_name $pin] [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
}
foreach entry [lsort -index 0 $partition_pins] {
    puts [format "%s: clock slew %.3f ns, arrival %.3f ns" {*}$entry]
}
report_worst_slack -max
report_worst_slack -min
