# Load a routed level for a routed ECO
# Sourced by the routed ECO scripts of both levels: the libraries of the slow and fast corners, with the partition's
# views from VIEWS at the top, the database, the constraints with propagated clocks, and the sign-off extraction of
# each corner.

set start [clock seconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Load the routed level at the slow and fast corners
puts "Routed ECO on $::env(ODB)"
define_corners slow fast
foreach {corner stdcell sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell.lib
    read_liberty -corner $corner ${sram_lib}_$sram.lib
    if {[info exists ::env(VIEWS)]} {
        read_liberty -corner $corner $::env(VIEWS)/grc_range_$corner.lib
    }
}
read_db $::env(ODB)
source [file join [file dirname [file normalize [info script]]] set_rc.tcl]

# Time with the sign-off extraction of each corner
# The test controls stay free, as in the flow, so that shift paths are repaired with the functional ones.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
    puts "Reading [corner_spef $::env(SPEF) $corner]"
    read_spef -corner $corner [corner_spef $::env(SPEF) $corner]
}
