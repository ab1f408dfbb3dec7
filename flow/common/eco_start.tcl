# Routed ECO start

# Record each cell's master and each signal net's pins, so that the finish can find what the ECO changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Return each cell's master
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Return each signal net's pins
proc signal_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}

# Legalize only the cells that are new or have another master than in reference_cells
# Every other placed cell of the routed layout is locked first, so that detailed placement leaves it where it was
# routed, and placed again after it.
proc legalize_changed {reference_cells placement_args} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $reference_cells $name] && [dict get $reference_cells $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement {*}$placement_args
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

set block [ord::get_db_block]
set original_cells [cell_masters]
set original_nets [signal_net_pins]
set touched {}
