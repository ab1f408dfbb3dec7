# pecten_grc partition row

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Find the partitions in lane order
set partition_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "grc_range"} {
        lappend partition_names [$inst getName]
    }
}
set partition_names [lsort -dictionary $partition_names]
if {[llength $partition_names] != 4} {
    error "expected four grc_range instances, found [llength $partition_names]"
}

# Place them in a row on the south band
# The pitch is a whole number of TopMetal1 strap pitches, so the top's straps run on the partitions' own.
# Place them exactly. The pitch of 13 strap pitches is not a whole number of sites, and snapping would break the alignment.
set y [expr {$core_bottom + $::env(SOUTH_BAND)}]
set x $core_left
foreach name $partition_names {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    puts "Partition $name at ($x, $y)"
    set x [expr {$x + $::env(PARTITION_PITCH)}]
}

# Keep top cells off the partition edges
# Block a ring around each partition rather than its whole box, since the macro placer counts a blockage over a macro twice (MPL-0065).
set halo 4.0
foreach name $partition_names {
    set box [[$block findInst $name] getBBox]
    set x_min [ord::dbu_to_microns [$box xMin]]
    set y_min [ord::dbu_to_microns [$box yMin]]
    set x_max [ord::dbu_to_microns [$box xMax]]
    set y_max [ord::dbu_to_microns [$box yMax]]
    create_blockage -region [list [expr {$x_min - $halo}] [expr {$y_min - $halo}] [expr {$x_max + $halo}] $y_min]
    create_blockage -region [list [expr {$x_min - $halo}] $y_max [expr {$x_max + $halo}] [expr {$y_max + $halo}]]
    create_blockage -region [list [expr {$x_min - $halo}] $y_min $x_min $y_max]
    create_blockage -region [list $x_max $y_min [expr {$x_max + $halo}] $y_max]
}


# Keep the shared logic out of the channels
# Soft blockages leave the channels to repair and clock buffers. Without them global placement put about 2,300 cells
# and 150 clock buffers there, and global routing overflowed at the channel mouths.
set partition_boxes {}
foreach name $partition_names {
    lappend partition_boxes [[$block findInst $name] getBBox]
}
for {set k 0} {$k < [llength $partition_boxes] - 1} {incr k} {
    set west [lindex $partition_boxes $k]
    set east [lindex $partition_boxes [expr {$k + 1}]]
    set x_min [expr {[ord::dbu_to_microns [$west xMax]] + $halo}]
    set x_max [expr {[ord::dbu_to_microns [$east xMin]] - $halo}]
    create_blockage -region [list $x_min [ord::dbu_to_microns [$west yMin]] $x_max [ord::dbu_to_microns [$west yMax]]] -soft
}
