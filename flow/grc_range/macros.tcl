# grc_range SRAM strip

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row_height 3.78

# Find the SRAMs
set sram_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend sram_names [$inst getName]
    }
}
set sram_names [lsort $sram_names]
if {[llength $sram_names] != 2} {
    error "expected two SRAMs in grc_range, found [llength $sram_names]"
}
set sram_height [ord::dbu_to_microns [[[$block findInst [lindex $sram_names 0]] getMaster] getHeight]]
set sram_width [ord::dbu_to_microns [[[$block findInst [lindex $sram_names 0]] getMaster] getWidth]]

# Stack the two macros on the west edge
# The lower macro is flipped so that both pin edges face the shared channel. The lane band stays free below the strip.
set lane_band 60.48
set channel 100.0
set lower_y [expr {$core_bottom + $lane_band}]
set upper_y [expr {$core_bottom + ceil(($lane_band + $sram_height + $channel) / $row_height) * $row_height}]
place_macro -macro_name [lindex $sram_names 0] -location [list $core_left $lower_y] -orientation MX
place_macro -macro_name [lindex $sram_names 1] -location [list $core_left $upper_y] -orientation R0
puts "SRAM [lindex $sram_names 0] at ($core_left, $lower_y) MX"
puts "SRAM [lindex $sram_names 1] at ($core_left, $upper_y) R0"

# Keep cells out of a halo around each macro
set halo 10.0
foreach name $sram_names {
    set box [[$block findInst $name] getBBox]
    set x_min [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    set y_min [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
    set x_max [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    set y_max [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
    create_blockage -region [list $x_min $y_min $x_max $y_max]
}
