# Cell count and area of a level's own standard cells by group
# Usage: ODB=path/6_final.odb openroad -no_splash -exit scripts/area_groups.tcl
# Fill cells are left out of the total, as in sign-off's cell_area_um2; macros and partitions are not counted.
# Buffers are grouped by the name that the step which added them gives.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    set name [$inst getName]
    if {[regexp -nocase {fill|decap} $master_name]} {
        set group fill
    } elseif {[regexp {sdf|dfrb|dllr} $master_name]} {
        set group flops
    } elseif {[regexp {tie} $master_name]} {
        set group ties
    } elseif {[regexp {lgcp} $master_name]} {
        set group "clock gates"
    } elseif {[regexp {antenna} $master_name]} {
        set group "antenna diodes"
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
        # The same name rules as the origins of scripts/power_breakdown.py
        if {[regexp {^(clkbuf_|clkload|delaybuf|channel_tap|sram_clock|lane_capture_clock|core_port_clock|u_range\d_clock)|_delay\d+_buffer$} $name]} {
            set group "clock buffers"
        } elseif {[regexp {hold\d} $name]} {
            set group "hold buffers"
        } elseif {[regexp {^eco_} $name]} {
            set group "ECO buffers"
        } elseif {[regexp {^(rebuffer|split|wire|input|output|max_cap|max_length|fanout|load_slew)} $name]} {
            set group "repair buffers"
        } else {
            set group "other buffers"
        }
    } elseif {[regexp {inv} $master_name]} {
        set group inverters
    } else {
        set group logic
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr groups "$group count"
    if {![dict exists $groups "$group area"]} {
        dict set groups "$group area" 0.0
    }
    dict set groups "$group area" [expr {[dict get $groups "$group area"] + $area}]
}
set total 0.0
set names [lsort -unique [lmap key [dict keys $groups] {regsub { (count|area)$} $key {}}]]
foreach group $names {
    set area [dict get $groups "$group area"]
    puts [format "%-16s %8d %12.0f um2" $group [dict get $groups "$group count"] $area]
    if {$group ne "fill"} {
        set total [expr {$total + $area}]
    }
}
puts [format "%-16s %8s %12.0f um2" "total, no fill" "" $total]
