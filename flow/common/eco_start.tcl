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

set block [ord::get_db_block]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [[$inst getMaster] getName]
}
set original_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set original_nets [$net getName] [net_pins $net]
    }
}
set touched {}
