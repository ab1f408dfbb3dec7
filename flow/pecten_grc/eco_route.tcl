# pecten_grc routed ECO finish
# Sourced by the top's routed rounds (eco.tcl) and its final round (eco_final.tcl), after their repairs, with
# original_cells and original_nets from eco_start.tcl, report_dir and start from load_routed.tcl, and placement_args.
# It legalizes only the new and resized cells and routes only the nets that the round changes: new nets, nets whose pins
# changed, and every net of a new or resized cell (reach 0 below). Every other wire stays as it was routed.
#
# Where the router stops with DRT-1231 (a pin without access), it clears every net of the cells within 10 um, and then
# 50 um, of each change and routes again. With only the changed nets cleared, the rounds of runs R9 and R23, and the
# first try of the final round on R29, had stopped with DRT-1231 at pins of new clock buffers, of flops whose scan input
# had changed and of untouched flops next to new cells or antenna diodes, whose access their neighbours' routed wires
# blocked. Runs R34 and R35 therefore cleared the nets of the cells within 10 um of each change, and their four rounds
# routed 26.0, 8.1, 3.2 and 0.4% of the nets again; trials T35 and T36 cleared within 3 um (10.6, 3.0, 0.5 and 0.2%),
# and trial T37 ran the first round at reach 0 (3.3%): none of them met DRT-1231.
#
# Why each antenna repair clears only around its own diodes: trial T34 ran the first round with every antenna repair
# clearing around all of the round's changes again, and each of its three repairs then routed 10,962 to 11,132 nets
# again, as many as the first route; in the second round of that kind the detailed route after a repair of 2 nets
# still had 60 to 98 violations after 23 minutes.

set reach 0

# Return the cells that are new or have another master than in reference_cells
proc changed_cells {reference_cells} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        if {![dict exists $reference_cells $name] || [dict get $reference_cells $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Clear the wires of the nets changed since the reference, and of every net of each cell within reach um of a cell
# changed since the reference
proc clear_around {reference_cells reference_nets reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $reference_nets $name] || [dict get $reference_nets $name] ne [net_pins $net]} {
            lappend nets $net
        }
    }
    set changed [changed_cells $reference_cells]
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach * $dbu}] [expr {[$box yMin] - $reach * $dbu}] \
            [expr {[$box xMax] + $reach * $dbu}] [expr {[$box yMax] + $reach * $dbu}]]
    }
    set near 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr near
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        lappend nets $net
                    }
                }
                break
            }
        }
    }
    set cleared 0
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    puts "Cleared the wires of $cleared nets: the changed nets and those of $near cells within $reach um of [llength $changed] changed cells; $routed nets keep their wires"
}

# Route, and on a pin without access clear more widely around the same changes and route again
proc route_around {reference_cells reference_nets report_dir} {
    foreach wider {10 50 ""} {
        set route_start [clock seconds]
        if {![catch {detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1} message]} {
            puts "Detailed route took [expr {([clock seconds] - $route_start) / 60.0}] min"
            return
        }
        puts "Detailed routing stopped: $message"
        if {$wider eq "" || ![string match *DRT-1231* $message]} {
            error "detailed routing failed: $message"
        }
        clear_around $reference_cells $reference_nets $wider
    }
}

# Legalize only the new and resized cells
legalize_changed $original_cells $placement_args

# Clear around the changes, repair antennas on the global routes, and route
clear_around $original_cells $original_nets $reach
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
repair_antennas
clear_around $original_cells $original_nets $reach
route_around $original_cells $original_nets $report_dir

# Repair the antennas that routing left, each time clearing only around the diodes of that repair
set rounds 0
while {[check_antennas] && $rounds < 5} {
    set before_cells [cell_masters]
    set before_nets [signal_net_pins]
    repair_antennas
    clear_around $before_cells $before_nets $reach
    route_around $before_cells $before_nets $report_dir
    incr rounds
}
check_antennas -report_file $report_dir/eco_antennas.log

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set added [llength [changed_cells $original_cells]]
puts "Cells added or resized $added"
write_db $::env(OUT_ODB)
puts "Wrote $::env(OUT_ODB) in [expr {([clock seconds] - $start) / 60.0}] min"
