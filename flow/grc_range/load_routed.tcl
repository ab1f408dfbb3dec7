# Load the routed partition for a routed ECO
# Sourced by the partition's ECO scripts: the libraries of the slow and fast corners, the database, the constraints with
# propagated clocks, and the sign-off extraction of each corner.

set start [clock seconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Load the routed partition at the slow and fast corners
puts "Routed ECO on $::env(ODB)"
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib
read_db $::env(ODB)
source [file join [file dirname [file normalize [info script]]] .. common set_rc.tcl]

# Time with the sign-off extraction of each corner
# The test controls stay free, as in the flow, so that shift paths are repaired with the functional ones.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
    puts "Reading [corner_spef $::env(SPEF) $corner]"
    read_spef -corner $corner [corner_spef $::env(SPEF) $corner]
}
