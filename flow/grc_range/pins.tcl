# grc_range pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set ::pin_layer Metal4
set ::track 0.48

# Return the port names that match the patterns, in pattern order and bus bits in descending order
proc ports_in_order {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach term [$block getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
                lappend matched $name
            }
        }
        set keyed {}
        foreach name $matched {
            set bit -1
            regexp {\[(\d+)\]$} $name -> bit
            lappend keyed [list $bit $name]
        }
        foreach pair [lsort -integer -decreasing -index 0 $keyed] {
            lappend names [lindex $pair 1]
        }
    }
    return $names
}

# Place pins from west to east along one edge, with their centres on the layer's tracks
proc place_row {names start pitch y} {
    set x $start
    foreach name $names {
        set x_track [expr {round($x / $::track) * $::track}]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x_track $y] -pin_size {0.3 1.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Lane pins on the south edge
# Centre the lane on the side channel east of the SRAM strip, with adc_clk in the middle of its bits.
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth]]
set channel_centre [expr {($core_left + $sram_width + $die_width) / 2.0}]
set lane_pitch 2.4
set lane_pins [concat adc_ovr [ports_in_order $block {adc_data*}]]
set lane_pins [linsert $lane_pins 8 adc_clk]
set lane_start [expr {$channel_centre - 8 * $lane_pitch}]
place_row $lane_pins $lane_start $lane_pitch 0.0

# Every other pin on the north edge
# Order them as the top strip is arranged: configuration bus towards the top's registers in the west, then the equalizer and estimate pins, then the lookahead towards the reference at the centre.
set north_pins [ports_in_order $block {
    cfg_sel cfg_write cfg_read cfg_addr* cfg_wdata* cfg_rdata* cfg_ack
    scan_en test_mode scan_in* scan_out*
    core_rst_n core_clk stream_run stream_tick
    eq_data* err_sign err_valid
    tap_clip est_clip* est_snr*
    look_valid look_data* lane_ready lane_slip
}]
set north_pitch 4.8
set north_start [expr {($die_width - ([llength $north_pins] - 1) * $north_pitch) / 2.0}]
place_row $north_pins $north_start $north_pitch $die_height

# Check that no port was left out
set placed [concat $lane_pins $north_pins]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$term getName]] < 0} {
        error "port [$term getName] has no place on the partition's edges"
    }
}
puts "Placed [llength $lane_pins] lane pins on the south edge and [llength $north_pins] on the north edge"
