# pecten_grc strap joints

# Extend the top's TopMetal1 straps to the partition edges. pdngen stops them 3.15 um short of a macro, which leaves the partitions' own straps, their supply pins, unconnected (PSM-0069).
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 10.0]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "grc_range"} {
        lappend partitions [$inst getBBox]
    }
}

set joints 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set boxes {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend boxes $box
            }
        }
        foreach box $boxes {
            foreach partition $partitions {
                if {[$box xMin] < [$partition xMin] || [$box xMax] > [$partition xMax]} continue
                set layer [$box getTechLayer]
                set below [expr {[$partition yMin] - [$box yMax]}]
                set above [expr {[$box yMin] - [$partition yMax]}]
                if {$below > 0 && $below <= $reach} {
                    odb::dbSBox_create $swire $layer [$box xMin] [$box yMax] [$box xMax] [$partition yMin] STRIPE
                    incr joints
                } elseif {$above > 0 && $above <= $reach} {
                    odb::dbSBox_create $swire $layer [$box xMin] [$partition yMax] [$box xMax] [$box yMin] STRIPE
                    incr joints
                }
            }
        }
    }
}
puts "Joined $joints strap ends to the partitions"

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
