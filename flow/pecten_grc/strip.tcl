# pecten_grc shared logic in the top strip

set block [ord::get_db_block]

# Find the strip above the partitions
set strip_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
}
set strip_bottom [expr {$strip_bottom + [ord::microns_to_dbu 6.0]}]

# Lift stray cells into the strip
# Global placement can leave some of the shared logic in the channels and the south band. A clock gate there spread its
# gated tree's flops from 2.1 to 4.0 ns, and divider cells there made 1.6 mm detours. A region for the whole logic kept
# them out but spread the strip evenly and cost 1.5 ns of setup. Cells on a lane net stay.
set lifted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[string match sg13g2_*tap* [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {$y >= $strip_bottom} continue
    set on_lane 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] {
            if {[string match adc_* [$term getName]]} {
                set on_lane 1
            }
        }
    }
    if {$on_lane} continue
    $inst setLocation $x $strip_bottom
    incr lifted
}
puts "Lifted $lifted cells into the top strip above y [ord::dbu_to_microns $strip_bottom] um"
