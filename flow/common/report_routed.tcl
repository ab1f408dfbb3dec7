# Routed timing report

set stage $::env(STAGE)
set out $::env(OUT)
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
puts "Timing of $::env(ODB) after $stage"

# Read both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib

# Read the partitions' views at a top
if {[info exists ::env(VIEWS)]} {
    read_liberty -corner slow $::env(VIEWS)/grc_range_slow.lib
    read_liberty -corner fast $::env(VIEWS)/grc_range_fast.lib
}
read_db $::env(ODB)
source [file join [file dirname [file normalize [info script]]] set_rc.tcl]

# Take parasitics from the routing that the stage left
if {[info exists ::env(SPEF)]} {
    read_spef -corner slow [corner_spef $::env(SPEF) slow]
    read_spef -corner fast [corner_spef $::env(SPEF) fast]
} elseif {[info exists ::env(FASTROUTE_TCL)]} {
    # Route again, because parasitics can't be estimated from a guide file
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Read the constraints against the built tree
# The parasitics must be in place first, because the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report setup and hold at each corner
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 > $out/hold_$corner.rpt
    puts $summary [format "%s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Report the design rule misses
sta::redirect_file_begin $out/check_types.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts $summary "max slew violations [sta::max_slew_violation_count]"
puts $summary "max capacitance violations [sta::max_capacitance_violation_count]"
puts $summary "max fanout violations [sta::max_fanout_violation_count]"

# Copy the router's overflow lines
if {[info exists ::env(LOG)]} {
    set file [open $::env(LOG)]
    foreach line [split [read $file] \n] {
        if {[regexp {^Total\s+\d+|overflow|GRT-0096|GRT-0303} $line]} {
            puts $summary "router: [string trim $line]"
        }
    }
    close $file
}
close $summary
puts [exec cat $out/summary.txt]
