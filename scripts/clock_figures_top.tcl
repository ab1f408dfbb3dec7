# Top clock figures, flat

set label_width 56
source [file join [file dirname [file normalize [info script]]] clock_common.tcl]

# Limits in ns
set limits {
    core_insertion 4.6
    core_skew 0.7
    lane_insertion 1.0
    lane_spread 0.4
}

# Load one corner and both netlists
puts "Flat clock figures of $::env(TOP_NETLIST) with $::env(PARTITION_NETLIST) at the $corner corner"
read_corner_libraries
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pecten_grc

# Annotate the top and each partition copy
puts "Reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
set partitions {}
foreach cell [get_cells -filter "ref_name==grc_range"] {
    lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
foreach partition $partitions {
    puts "Reading $::env(PARTITION_SPEF) into $partition"
    read_spef -path $partition $::env(PARTITION_SPEF)
}
if {[llength $partitions] != 4} {
    puts "Expected four grc_range instances, found [llength $partitions]"
    incr failures
}

# Define the clocks at their pins
create_clock -name core_clk -period 8.333 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name adc_clk$lane -period 16.667 [get_ports adc_clk$lane]
    set_input_delay -clock adc_clk$lane 0 [get_ports "adc_data${lane}* adc_ovr$lane"]
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk adc_clk*}]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]




# Collect the core_clk sinks at both levels
set srams [get_cells -hierarchical -filter "ref_name==RM_IHPSG13_2P_512x32_c2_bm_bist"]
set sinks [core_clk_sinks $srams]
puts "core_clk sinks: [llength $sinks], of them [expr {2 * [llength $srams]}] SRAM clock pins"

# Show the spread without derates
set nominal {}
foreach pin $sinks {
    set value [arrival $pin]
    if {$value ne ""} {
        lappend nominal $value
    }
}
set nominal [lsort -real $nominal]
if {[llength $nominal]} {
    puts [format "%-56s %8.3f to %.3f ns" "core_clk arrivals without derates" [lindex $nominal 0] [lindex $nominal end]]
}

# Apply the sign-off derates
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Trace each sink back to the clock port
# A node is the leaf pin that drives a clock net, and the port at the root. The last common node of two sinks is where
# their clock paths part, so its late minus early arrival is the common-path pessimism of the pair.
proc net_driver_pin {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    set driver ""
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        set direction [get_property $other direction]
        if {([$other is_top_level_port] && $direction eq "input") || ([$other is_leaf] && $direction eq "output")} {
            set driver $other
        }
    }
    $iterator finish
    return $driver
}

proc clock_input {driver} {
    set cell [$driver instance]
    foreach name {A CLK} {
        set pin [pin_of $cell $name]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

set parent [dict create]
set node_late [dict create]
set node_early [dict create]
set children [dict create]
set untraced 0
proc trace_node {node} {
    if {[dict exists $::parent $node] || [$node is_top_level_port]} {
        return 1
    }
    set input [clock_input $node]
    set up [expr {$input eq "" ? "" : [net_driver_pin $input]}]
    if {$up eq ""} {
        puts "No clock input or driver found behind [get_full_name $node]"
        return 0
    }
    dict set ::parent $node $up
    dict lappend ::children $up $node
    return [trace_node $up]
}

set sink_late [dict create]
set sink_early [dict create]
set missing 0
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
        incr missing
        continue
    }
    set driver [net_driver_pin $pin]
    if {$driver eq "" || ![trace_node $driver]} {
        incr untraced
        continue
    }
    dict set sink_late $pin $late
    dict set sink_early $pin $early
    dict lappend children $driver $pin
}
if {$missing} {
    puts "$missing core_clk sinks have no clock arrival"
    incr failures
}
if {$untraced} {
    puts "$untraced core_clk sinks could not be traced to the clock port"
    incr failures
}

# Find the worst pair below each node
# Each subtree keeps its latest late and earliest early sink, and each node pairs the latest of one child with the
# earliest of another, less its own common-path pessimism.
set root ""
dict for {node kids} $children {
    if {![dict exists $parent $node]} {
        lappend root $node
    }
}
if {[llength $root] != 1 || ![$root is_top_level_port] || [get_full_name $root] ne "core_clk"} {
    puts "The core_clk sinks trace to [llength $root] roots instead of the core_clk port"
    incr failures
}
proc worst_pair {node} {
    if {[dict exists $::sink_late $node]} {
        return [list [dict get $::sink_late $node] $node [dict get $::sink_early $node] $node]
    }
    set credit 0.0
    if {![$node is_top_level_port]} {
        set credit [expr {[get_property $node arrival_max_rise] - [get_property $node arrival_min_rise]}]
    }
    set summaries {}
    foreach child [dict get $::children $node] {
        lappend summaries [worst_pair $child]
    }
    set latest [lsort -real -decreasing -index 0 $summaries]
    set earliest [lsort -real -increasing -index 2 $summaries]
    foreach late_entry [lrange $latest 0 1] {
        foreach early_entry [lrange $earliest 0 1] {
            if {$late_entry eq $early_entry} continue
            set skew [expr {[lindex $late_entry 0] - [lindex $early_entry 2] - $credit}]
            if {$::worst eq {} || $skew > [lindex $::worst 0]} {
                set ::worst [list $skew [lindex $late_entry 1] [lindex $early_entry 3] $node $credit]
            }
        }
    }
    set late_entry [lindex $latest 0]
    set early_entry [lindex $earliest 0]
    return [list [lindex $late_entry 0] [lindex $late_entry 1] [lindex $early_entry 2] [lindex $early_entry 3]]
}
set worst {}
set overall [expr {[llength $root] == 1 ? [worst_pair $root] : {}}]

# Judge core_clk insertion and skew across both levels, late against early with common-path pessimism removed
set top_late {}
dict for {pin value} $sink_late {
    if {[string first / [get_full_name $pin]] == [string last / [get_full_name $pin]]} {
        lappend top_late $value
    }
}
set top_late [lsort -real $top_late]
judge "core_clk insertion, latest sink, late" [lindex $overall 0] [dict get $limits core_insertion]
puts [format "%-56s %8.3f ns" "core_clk insertion, earliest sink, early" [lindex $overall 2]]
puts [format "%-56s %8.3f to %.3f ns" "core_clk insertion, top registers, late" [lindex $top_late 0] [lindex $top_late end]]
if {$worst ne {}} {
    lassign $worst skew late_pin early_pin node credit
    puts [format "  late end   %s %.3f ns" [get_full_name $late_pin] [dict get $sink_late $late_pin]]
    puts [format "  early end  %s %.3f ns" [get_full_name $early_pin] [dict get $sink_early $early_pin]]
    puts [format "  paths part at %s, common-path pessimism %.3f ns" [get_full_name $node] $credit]
    judge "core_clk skew across both levels, with OCV" $skew [dict get $limits core_skew]
} else {
    judge "core_clk skew across both levels, with OCV" "" [dict get $limits core_skew]
}
foreach partition $partitions {
    set value [get_property [get_pins $partition/core_clk] arrival_max_rise]
    if {$value ne "" && abs($value) < 1e20} {
        puts [format "%-56s %8.3f ns" "core_clk at the $partition pin, late" $value]
    }
}


# Judge each lane at its capture flops
# Follow the lane nets from inside the partition pins, since the top may buffer them on the way.
foreach lane {0 1 2 3} {
    set partition [lindex $partitions $lane]
    set clock_arrivals {}
    set data_arrivals {}
    set lane_nets {}
    for {set bit 0} {$bit < 14} {incr bit} {
        lappend lane_nets "$partition/adc_data\[$bit\]"
    }
    lappend lane_nets $partition/adc_ovr
    foreach name $lane_nets {
        set loads [flop_data_loads [get_nets $name]]
        if {[llength $loads] != 1} {
            puts "$name: [llength $loads] capture flops, expected one"
            incr failures
            continue
        }
        lappend clock_arrivals [arrival [pin_of [get_cells -of_objects $loads] CLK]]
        lappend capture_pins($lane) $loads
        lappend data_arrivals [arrival $loads]
    }
    set label "lane $lane ($partition)"
    if {[llength $clock_arrivals] == 15 && [lsearch $clock_arrivals {}] < 0 && [lsearch $data_arrivals {}] < 0} {
        set clock_arrivals [lsort -real $clock_arrivals]
        set data_arrivals [lsort -real $data_arrivals]
        judge "$label adc_clk$lane insertion to 15 capture flops" [lindex $clock_arrivals end] [dict get $limits lane_insertion]
        judge "$label data arrival spread across 15 bits" [expr {[lindex $data_arrivals end] - [lindex $data_arrivals 0]}] [dict get $limits lane_spread]
    } else {
        judge "$label adc_clk$lane insertion to 15 capture flops" "" [dict get $limits lane_insertion]
        judge "$label data arrival spread across 15 bits" "" [dict get $limits lane_spread]
    }
}

# Time each lane's capture against the pin window
# Data is valid from 1.6 ns before to 1.6 ns after the forwarded clock's rising edge at the block pins.
set window 1.6
puts [format "%-24s %-26s %12s %12s" "lane" "instance" "setup, ns" "hold, ns"]
foreach lane {0 1 2 3} {
    set ports [get_ports "adc_data${lane}* adc_ovr$lane"]
    set_input_delay -clock adc_clk$lane -max [expr {16.667 - $window}] $ports
    set_input_delay -clock adc_clk$lane -min $window $ports
    if {![info exists capture_pins($lane)] || [llength $capture_pins($lane)] != 15} {
        puts "lane $lane: the 15 capture flops were not found"
        incr failures
        continue
    }
    set setup_slack {}
    set hold_slack {}
    foreach pin $capture_pins($lane) {
        lappend setup_slack [get_property $pin slack_max]
        lappend hold_slack [get_property $pin slack_min]
    }
    set setup_slack [lindex [lsort -real $setup_slack] 0]
    set hold_slack [lindex [lsort -real $hold_slack] 0]
    set verdict [expr {$setup_slack >= 0 && $hold_slack >= 0 ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-24s %-26s %12s %12s  %s" "adc_clk$lane capture" [lindex $partitions $lane] \
        [format %.3f $setup_slack] [format %.3f $hold_slack] $verdict]
}

# Time core_clk register paths flat across both levels
# Ports stay unconstrained here, since sign-off times them against their budgets. The uncertainty is the sign-off's, as are the
# derates set above.
set_clock_uncertainty -setup [expr {0.03 * 8.333}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_groups -asynchronous -group core_clk -group adc_clk0 -group adc_clk1 -group adc_clk2 -group adc_clk3
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
foreach {label value} [list "flat setup slack, core_clk registers" $setup_worst "flat hold slack, core_clk registers" $hold_worst] {
    set verdict [expr {$value >= 0 ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-${label_width}s %8.3f ns  limit 0.000 ns  %s" $label [sta::time_sta_ui $value] $verdict]
}
if {$failures} {
    report_checks -path_delay max -format end -group_path_count 5
    report_checks -path_delay min -format end -group_path_count 5
}

if {$failures} {
    puts "Clock figures at $corner: $failures failed"
    exit 1
}
puts "Clock figures at $corner: all within their limits"
