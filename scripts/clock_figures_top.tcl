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

# Judge core_clk insertion and skew across both levels
set arrivals {}
set top_arrivals {}
set missing 0
foreach pin $sinks {
    set value [arrival $pin]
    if {$value eq ""} {
        incr missing
        continue
    }
    lappend arrivals $value
    if {[string first / [get_full_name $pin]] == [string last / [get_full_name $pin]]} {
        lappend top_arrivals $value
    }
}
if {$missing} {
    puts "$missing core_clk sinks have no clock arrival"
    incr failures
}
set arrivals [lsort -real $arrivals]
set top_arrivals [lsort -real $top_arrivals]
judge "core_clk insertion, latest sink" [lindex $arrivals end] [dict get $limits core_insertion]
puts [format "%-56s %8.3f ns" "core_clk insertion, earliest sink" [lindex $arrivals 0]]
puts [format "%-56s %8.3f to %.3f ns" "core_clk insertion, top registers" [lindex $top_arrivals 0] [lindex $top_arrivals end]]
judge "core_clk skew across both levels" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [dict get $limits core_skew]
foreach partition $partitions {
    set value [arrival [get_pins $partition/core_clk]]
    if {$value ne ""} {
        puts [format "%-56s %8.3f ns" "core_clk at the $partition pin" $value]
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
# Ports stay unconstrained here, since sign-off times them against their budgets. The uncertainty and derates are the sign-off's.
set_clock_uncertainty -setup [expr {0.03 * 8.333}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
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
