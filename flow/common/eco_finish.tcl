# Routed ECO completion

# Legalize only the new and resized cells
set block [ord::get_db_block]
legalize_changed $original_cells $placement_args

# Find the nets that the ECO changed
# A net is rerouted when its pins differ from the start, when it is new, or when one of its cells changed master.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $original_nets $name] || [dict get $original_nets $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_cells $name] && [dict get $original_cells $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched $net
            }
        }
    }
}

set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Cleared the wires of [llength $touched] nets"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Route
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1

# Repair antennas
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $report_dir/eco_antennas.log

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the edits
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        continue
    }
    if {![dict exists $original_cells $name]} {
        incr added
    } elseif {[dict get $original_cells $name] ne $master} {
        incr resized
    }
}
puts "Cells added $added, resized $resized"

write_db $::env(OUT_ODB)
puts "Wrote $::env(OUT_ODB) in [expr {([clock seconds] - $start) / 60.0}] min"
