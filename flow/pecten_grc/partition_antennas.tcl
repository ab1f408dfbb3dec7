# pecten_grc partition pin diodes

set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode {net x y} {
    set block [ord::get_db_block]
    set name "partition_diode_$::diode_count"
    incr ::diode_count
    set diode [odb::dbInst_create $block $::diode_master $name]
    $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock] || [[$partition getMaster] getName] ne "grc_range"} continue
    set box [$partition getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]

    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

        # Guard each partition input just outside its pin
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set x [ord::dbu_to_microns $x]
            set y [ord::dbu_to_microns $y]
            if {$y < $bottom + 1.0} {
                set y [expr {$bottom - 9.0}]
            } elseif {$y > $top - 1.0} {
                set y [expr {$top + 5.0}]
            } elseif {$x < $left + 1.0} {
                set x [expr {$left - 7.0}]
            } else {
                set x [expr {$right + 5.0}]
            }
            add_diode $net $x $y
            continue
        }

        # Guard every gate that the partition drives
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            add_diode $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
        }
    }
}
puts "Partition pin diodes: $::diode_count"

# Connect the diodes' supplies and legalize them
global_connect
detailed_placement
check_placement -verbose
