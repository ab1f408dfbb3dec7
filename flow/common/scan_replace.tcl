# Scan flop replacement

# Swap every flop for its scan twin before the power grid is built, since scan_replace crashes on IHP once the grid exists. The chains are stitched after placement.
set_dft_config -clock_mixing no_mix
scan_replace

set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
puts "Scan flops after replacement: $scan_count"
