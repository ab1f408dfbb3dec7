# pecten_grc routed ECO

set start [clock seconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set views $::env(VIEWS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Load the routed top at the slow and fast corners
# Each corner reads its own partition view, which was written in a session of its own.
puts "ECO on $::env(ODB)"
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner slow $views/grc_range_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/grc_range_fast.lib
read_db $::env(ODB)
source $platform/setRC.tcl

# Time with the extracted parasitics
# The test controls stay free, as in the flow, so that shift paths are repaired with the functional ones.
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "Reading $::env(SPEF)"
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# Report the starting figures
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/electrical_before.rpt
report_checks -path_delay max -group_path_count 8 -format end -digits 3 > $report_dir/setup_before.rpt
report_checks -path_delay min -group_path_count 8 -format end -digits 3 > $report_dir/hold_before.rpt

set block [ord::get_db_block]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Remove chains of single-load rebuffers
# Setup repair after the tree can string dozens of them on a side path of the weights divider and then fail on it.
set chain {}
set chain_nets {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set linked 0
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            set linked 1
        }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        set linked 1
    }
    if {[llength $loads] == 1 && $linked} {
        lappend chain [$inst getName]
        lappend chain_nets [$input_net getName] [$output_net getName]
    }
}
puts "Removing [llength $chain] chained rebuffers"
set touched {}
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
}

# Repair slew, capacitance and fanout, then setup, then hold
# The slew margin covers the sign-off extraction, which read the long strip nets up to 12% slower.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05

# Reroute the nets that the removed rebuffers joined
foreach name $chain_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend touched $net
    }
}

set placement_args {-max_displacement {500 100}}
set antennas_before_route 1
set reroute_all 1
source [file join [file dirname [file normalize [info script]]] .. common eco_finish.tcl]
