# Partition clock figures

set label_width 48
source [file join [file dirname [file normalize [info script]]] clock_common.tcl]

# Limits in ns
set limits {
    core_insertion 2.2
    core_skew 0.25
    sram_skew 0.2
    lane_insertion 0.8
    lane_spread 0.3
}

# Load one corner
puts "Clock figures of $::env(ODB) at the $corner corner"
read_corner_libraries
read_db $::env(ODB)
read_sdc $::env(SDC)
source [file join [file dirname [file normalize [info script]]] .. flow common set_rc.tcl]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    puts "Reading [corner_spef $::env(SPEF) $corner]"
    read_spef [corner_spef $::env(SPEF) $corner]
} else {
    estimate_parasitics -placement
}




# Check that the clock trees are built
# A port that still drives its registers directly gives ideal figures that would pass.
foreach port {core_clk adc_clk} {
    set loads [llength [get_pins -quiet -of_objects [get_nets $port] -filter "direction==input"]]
    if {$loads > 8} {
        puts "$port drives $loads pins directly: no clock tree in this database"
        incr failures
    }
}

# Collect the core_clk sinks: every register and SRAM clock pin
set srams [get_cells -hierarchical -filter "ref_name==RM_IHPSG13_2P_512x32_c2_bm_bist"]
set sinks [core_clk_sinks $srams]
puts "core_clk sinks: [llength $sinks]"

# Judge core_clk insertion and skew
set arrivals {}
foreach pin $sinks {
    set value [arrival $pin]
    if {$value eq ""} {
        puts "No clock arrival at [get_full_name $pin]"
        incr failures
        continue
    }
    lappend arrivals $value
}
set arrivals [lsort -real $arrivals]
judge "core_clk insertion, latest sink" [lindex $arrivals end] [dict get $limits core_insertion]
puts [format "%-48s %8.3f ns" "core_clk insertion, earliest sink" [lindex $arrivals 0]]
judge "core_clk skew across the partition" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [dict get $limits core_skew]


# Judge each SRAM against its read-capture flops
foreach sram $srams {
    set name [get_full_name $sram]
    set clock_arrival [arrival [pin_of $sram B_CLK]]
    set worst ""
    set count 0
    foreach dout [get_pins -of_objects $sram -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $dout]
        if {![string match B_DOUT* [get_property $dout lib_pin_name]] || $net eq ""} continue
        foreach load [flop_data_loads $net] {
            set flop_arrival [arrival [pin_of [get_cells -of_objects $load] CLK]]
            if {$flop_arrival eq "" || $clock_arrival eq ""} continue
            incr count
            set offset [expr {abs($flop_arrival - $clock_arrival)}]
            if {$worst eq "" || $offset > $worst} {
                set worst $offset
            }
        }
    }
    if {$count != 32} {
        puts "$name: found $count read-capture flops, expected 32"
        incr failures
    }
    judge "$name local skew to $count capture flops" $worst [dict get $limits sram_skew]
}

# Judge the lane clock and data at the capture flops
set lane_ports [get_ports {adc_data[*] adc_ovr}]
set clock_arrivals {}
set data_arrivals {}
foreach port $lane_ports {
    set loads [flop_data_loads [get_nets [get_full_name $port]]]
    if {[llength $loads] != 1} {
        puts "[get_full_name $port]: [llength $loads] capture flops, expected one"
        incr failures
        continue
    }
    lappend clock_arrivals [arrival [pin_of [get_cells -of_objects $loads] CLK]]
    lappend data_arrivals [arrival $loads]
}
if {[llength $clock_arrivals] == 15 && [lsearch $clock_arrivals {}] < 0} {
    set clock_arrivals [lsort -real $clock_arrivals]
    set data_arrivals [lsort -real $data_arrivals]
    judge "adc_clk insertion to the 15 capture flops" [lindex $clock_arrivals end] [dict get $limits lane_insertion]
    judge "lane data arrival spread across 15 bits" [expr {[lindex $data_arrivals end] - [lindex $data_arrivals 0]}] [dict get $limits lane_spread]
} else {
    judge "adc_clk insertion to the 15 capture flops" "" [dict get $limits lane_insertion]
    judge "lane data arrival spread across 15 bits" "" [dict get $limits lane_spread]
}

if {$failures} {
    puts "Clock figures at $corner: $failures failed"
    exit 1
}
puts "Clock figures at $corner: all within their limits"
