# pecten_grc pin placement

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set ::pin_layer Metal4
set ::track 0.48

# Place pins from west to east along one edge, with their centres on the layer's tracks
proc place_row {names start pitch y} {
    set x $start
    foreach name $names {
        set x_track [expr {round($x / $::track) * $::track}]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x_track $y] -pin_size {0.3 1.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Return a bus's bits from the highest down
proc bus_bits {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Lane pins below each partition
# Each lane sits under its partition's own lane pins, with the clock in the middle of its bits.
set partition_pitch $::env(PARTITION_PITCH)
set lane_centre [expr {(4.8 + [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth]] + $::env(PARTITION_WIDTH)) / 2.0}]
set lane_pitch 2.4
set placed {}
foreach lane {0 1 2 3} {
    set names [concat adc_ovr$lane [bus_bits adc_data$lane 13 0]]
    set names [linsert $names 8 adc_clk$lane]
    set centre [expr {$core_left + $lane * $partition_pitch + $lane_centre}]
    place_row $names [expr {$centre - 8 * $lane_pitch}] $lane_pitch 0.0
    set placed [concat $placed $names]
}

# Scan pins above each partition
# Each partition's five chains enter and leave right above it, at its west end.
set north_pitch 4.8
foreach lane {0 1 2 3} {
    set low [expr {5 * $lane}]
    set names [concat [bus_bits scan_in [expr {$low + 4}] $low] [bus_bits scan_out [expr {$low + 4}] $low]]
    place_row $names [expr {$core_left + $lane * $partition_pitch + 100.0}] $north_pitch $die_height
    set placed [concat $placed $names]
}

# Ring and top scan pins in the north-west
set names [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 7 0] ring_out_valid [bus_bits ring_out_data 7 0] \
    scan_en test_mode [bus_bits scan_in 23 20] [bus_bits scan_out 23 20]]
place_row $names [expr {$core_left + 180.0}] $north_pitch $die_height
set placed [concat $placed $names]

# Clock, reset and output at the centre between partitions 1 and 2
set names [concat core_rst_n [bus_bits out_data 23 12] core_clk [bus_bits out_data 11 0] out_valid]
set centre [expr {$core_left + $partition_pitch + ($partition_pitch + $::env(PARTITION_WIDTH)) / 2.0}]
place_row $names [expr {$centre - 13 * $north_pitch}] $north_pitch $die_height
set placed [concat $placed $names]

# Check that no port was left out
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$term getName]] < 0} {
        error "port [$term getName] has no place on the die's edges"
    }
}
puts "Placed [llength $placed] pins"
