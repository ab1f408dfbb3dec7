# Lane capture timing, flat

source [file join [file dirname [file normalize [info script]]] clock_common.tcl]

# Lane timing conditions in ns
set period 16.667
set window 1.6
set setup_uncertainty [format %.3f [expr {0.03 * $period}]]
set hold_uncertainty 0.05
set derate 0.05

# Load one corner and both netlists
puts "Lane timing of $::env(TOP_NETLIST) with $::env(PARTITION_NETLIST) at the $corner corner"
read_corner_libraries
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pecten_grc

# Annotate the top and each partition copy
puts "Reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
set partitions [lsort [lmap cell [get_cells -filter "ref_name==grc_range"] {get_full_name $cell}]]
foreach partition $partitions {
    puts "Reading $::env(PARTITION_SPEF) into $partition"
    read_spef -path $partition $::env(PARTITION_SPEF)
}
if {[llength $partitions] != 4} {
    puts "Expected four grc_range instances, found [llength $partitions]"
    incr failures
}

# Check the annotation
# A driver that the SPEF leaves out is timed without wire load. Only drivers without a load pin may be left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set bare 0
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $name -> count section]} {
        if {$section eq "partially unannotated" && $count > 0} {
            puts "$count drivers are partially annotated"
            incr failures
        }
        continue
    }
    if {$name eq ""} continue
    if {$section eq ""} {
        puts "Unexpected line in the annotation report: $name"
        incr failures
        continue
    }
    if {$section ne "unannotated"} continue
    incr bare
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        puts "Unannotated driver $name is not in the netlist"
        incr failures
        continue
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        puts "Unannotated driver $name has loads"
        incr loaded
        incr failures
    }
}
puts "Parasitics: $bare drivers without annotation, $loaded of them with a load"

# Define the lane clocks at their pins
foreach lane {0 1 2 3} {
    create_clock -name adc_clk$lane -period $period [get_ports adc_clk$lane]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks adc_clk$lane]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks adc_clk$lane]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# Set the pin window on each lane
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports adc_clk*]
foreach lane {0 1 2 3} {
    set lane_ports {}
    lappend lane_ports "adc_ovr$lane"
    for {set bit 13} {$bit >= 0} {incr bit -1} {
        lappend lane_ports "adc_data$lane\[$bit\]"
    }
    set ports($lane) $lane_ports
    set found [get_ports -quiet $lane_ports]
    if {[llength $found] != 15} {
        puts "Lane $lane: [llength $found] of its 15 data pins found"
        incr failures
    }
    if {[llength $found]} {
        set_driving_cell -lib_cell sg13g2_buf_4 -pin X $found
        set_input_delay -clock adc_clk$lane -max [expr {$period - $window}] $found
        set_input_delay -clock adc_clk$lane -min $window $found
    }
}

# Time every captured bit
# Each pin must reach exactly one flop on its own lane clock, the one that the partition pin of the same bit reaches.
set rows {}
foreach lane {0 1 2 3} {
    set lane_instances {}
    set lane_rows {}
    foreach port $ports($lane) {
        if {[get_ports -quiet $port] eq ""} {
            puts "$port: no such pin"
            incr failures
            continue
        }
        set endpoints {}
        foreach path [find_timing_paths -from [get_ports $port] -path_delay max \
                          -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend endpoints [list [get_full_name [get_property $path endpoint]] \
                [get_name [get_property $path endpoint_clock]] [get_property $path slack]]
        }
        if {[llength $endpoints] != 1} {
            puts "$port: [llength $endpoints] timed endpoints, expected one capture flop"
            incr failures
            continue
        }
        lassign [lindex $endpoints 0] data_pin clock setup_slack
        set data_pin [get_pins $data_pin]
        set flop [get_cells -of_objects $data_pin]
        set flop_name [get_full_name $flop]
        if {$clock ne "adc_clk$lane"} {
            puts "$port: captured by $flop_name on $clock"
            incr failures
            continue
        }

        # Trace the same bit from inside its partition pin
        set instance [lindex [split $flop_name /] 0]
        set pin_name [string map [list adc_data$lane adc_data adc_ovr$lane adc_ovr] $port]
        set inner_net [get_nets -quiet "$instance/$pin_name"]
        set inner_loads [expr {$inner_net eq "" ? {} : [flop_data_loads $inner_net]}]
        if {[lsearch -exact $partitions $instance] < 0 || [llength $inner_loads] != 1
            || [get_full_name $inner_loads] ne [get_full_name $data_pin]} {
            puts "$port: its flop $flop_name is not the one behind $instance/$pin_name"
            incr failures
            continue
        }

        # Measure the bit
        set hold_paths [find_timing_paths -from [get_ports $port] -to $data_pin -path_delay min]
        set hold_slack [expr {[llength $hold_paths] == 1 ? [get_property [lindex $hold_paths 0] slack] : ""}]
        set clock_pin [pin_of $flop CLK]
        set clock_late [get_property $clock_pin arrival_max_rise]
        set clock_early [get_property $clock_pin arrival_min_rise]
        set data_late [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall]) - ($period - $window)}]
        set data_early [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall]) - $window}]
        set values [list $clock_late $clock_early $data_late $data_early $setup_slack $hold_slack]
        if {[lsearch -not -regexp $values {^-?[0-9.]+(e-?[0-9]+)?$}] >= 0 || abs($clock_late) > 1e20 || abs($data_late) > 1e20} {
            puts "$port: no timing at $flop_name ($values)"
            incr failures
            continue
        }
        lappend lane_instances $instance
        lappend lane_rows [list $lane $instance $port $flop_name {*}$values]
    }

    # Summarize the lane
    set lane_instances [lsort -unique $lane_instances]
    if {[llength $lane_instances] > 1} {
        puts "Lane $lane is captured in [join $lane_instances {, }]"
        incr failures
    }
    if {[llength $lane_rows] == 15} {
        set insertion [tcl::mathfunc::max {*}[lmap row $lane_rows {lindex $row 4}]]
        set setup [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 8}]]
        set hold [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 9}]]
        puts [format "Lane %d in %s: insertion %.3f ns, worst setup %.3f ns, worst hold %.3f ns" \
            $lane [lindex $lane_instances 0] $insertion $setup $hold]
    } else {
        puts "Lane $lane: [llength $lane_rows] of 15 bits timed"
        incr failures
    }
    lappend rows {*}$lane_rows
}

# Write the figures for the report writer
set out [open $::env(OUT) w]
foreach {key value} [list corner $corner top_netlist $::env(TOP_NETLIST) partition_netlist $::env(PARTITION_NETLIST) \
                         top_spef $::env(TOP_SPEF) partition_spef $::env(PARTITION_SPEF) period $period window $window \
                         setup_uncertainty $setup_uncertainty hold_uncertainty $hold_uncertainty derate $derate] {
    puts $out "$key\t$value"
}
foreach row $rows {
    set values [lassign $row lane instance port flop]
    puts $out [join [list bit $lane $instance $port $flop {*}[lmap value $values {format %.4f $value}]] \t]
}
close $out
puts "Wrote [llength $rows] bits to $::env(OUT)"

if {$failures} {
    puts "Lane timing at $corner: $failures failed"
    exit 1
}
puts "Lane timing at $corner: every bit found and timed"
