# Tie cell sharing

# Merge the tie cells of one kind that lie within a square bin into shared tie cells of up to limit loads each.
# Floorplan repair gives every tied pin a cell of its own, so each flop without a reset carried its own tiehi.
proc share_ties {master_name pin_name limit bin_um} {
    set block [ord::get_db_block]
    set bin [ord::microns_to_dbu $bin_um]

    # Collect the ties by bin, west to east within a bin
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        lassign [$inst getLocation] x y
        lappend ties [list [expr {$y / $bin}] [expr {$x / $bin}] $x [$inst getName] $inst]
    }
    set ties [lsort -integer -index 2 $ties]
    set ties [lsort -integer -index 1 $ties]
    set ties [lsort -integer -index 0 $ties]

    # Move each tie's loads onto the bin's current keeper while it has room
    set keeper ""
    set removed 0
    foreach tie $ties {
        lassign $tie row column x name inst
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {$keeper ne "" && [list $row $column] eq $keeper_bin && $keeper_count + [llength $loads] <= $limit} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $keeper_net
            }
            incr keeper_count [llength $loads]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        } else {
            set keeper $inst
            set keeper_bin [list $row $column]
            set keeper_net $net
            set keeper_count [llength $loads]
        }
    }
    puts "Shared $master_name: [llength $ties] cells before, [expr {[llength $ties] - $removed}] after"
}
