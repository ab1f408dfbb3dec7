# Write a level's netlist for flat timing, antenna diodes included
# The flow's final netlist (6_final.v) leaves out every physical-only cell, the antenna diodes among them, so a flat
# timing run on it skips the diodes' lines of the SPEF and loses their pin capacitance. On the top of run R34 the worst
# setup path read +0.151 ns that way and +0.101 ns with the diodes, as in sign-off, whose netlist keeps them. Here only
# the cells without a Liberty cell are left out, such as fill; blocks and macros stay as instances.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(ODB)

set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
            lappend removed [$master getName]
        }
    }
}
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
    }
}
write_verilog -remove_cells $removed $::env(OUT)
puts "Wrote $::env(OUT) with $diodes antenna diodes, without the cells of [llength $removed] masters that have no Liberty cell: [lsort $removed]"
