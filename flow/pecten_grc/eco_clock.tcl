# pecten_grc clock ECO
#
# Run R17 (commit 2444ac7) met every timing and electrical figure after the third routed ECO round, but its core_clk
# skew across both levels was 0.762 ns at the slow corner against 0.7 ns (scripts/clock_figures_top.tcl). The sinks at
# the two ends were:
# - late: the branch below clkbuf_leaf_2_core_clk, which feeds partition 2's clock buffer (its flops up to 2.550 ns) and
#   the clock gates of error units 1 and 2 (up to 2.559 ns). The tree builder put three delay buffers
#   (delaybuf_14 to delaybuf_16_core_clk) above that leaf, so partition 2's pin saw core_clk 0.12 to 0.17 ns after the
#   other three partitions' pins, and error unit 1's gated tree ended 0.17 ns after the other error units'.
# - early: one flop of the blend (u_blend.upper_product[0][69]) hung on the trunk buffer clkbuf_5_2__f of its gated
#   tree and skipped the leaf level (1.797 ns, the next sink 1.853 ns).
# This ECO takes the last delay buffer above that leaf out, so that the branch arrives about 0.1 ns earlier, moves the
# trunk flop to the nearest leaf of its own tree with room, and gives the flops with a slow clock edge a leaf buffer of
# their own (see below). Each edit checks the structure that it expects and stops the run where the database differs.

set start [clock seconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set views $::env(VIEWS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Load the top at the slow and fast corners with the sign-off extraction of each
puts "Clock ECO on $::env(ODB)"
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner slow $views/grc_range_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/grc_range_fast.lib
read_db $::env(ODB)
source [file join [file dirname [file normalize [info script]]] .. common set_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
    puts "Reading [corner_spef $::env(SPEF) $corner]"
    read_spef -corner $corner [corner_spef $::env(SPEF) $corner]
}
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

set block [ord::get_db_block]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [[$inst getMaster] getName]
}
set touched {}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "Clock ECO: $name not found; the database is not the one this ECO was written for"
        exit 1
    }
    return $inst
}

# Take the last delay buffer out above clkbuf_leaf_2_core_clk
# Its loads, antenna diodes included, move to the net that fed it.
set delay_buffer [find_inst delaybuf_16_core_clk]
set leaf [find_inst clkbuf_leaf_2_core_clk]
set feed [[$delay_buffer findITerm A] getNet]
set bypassed [[$delay_buffer findITerm X] getNet]
if {[[$leaf findITerm A] getNet] ne $bypassed} {
    puts "Clock ECO: delaybuf_16_core_clk does not feed clkbuf_leaf_2_core_clk"
    exit 1
}
foreach iterm [net_loads $bypassed] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$iterm ne [$leaf findITerm A] && ![string match *antenna* $master]} {
        puts "Clock ECO: delaybuf_16_core_clk drives [[$iterm getInst] getName] besides the leaf"
        exit 1
    }
}
foreach iterm [net_loads $bypassed] {
    $iterm disconnect
    $iterm connect $feed
}
set wire [$bypassed getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
odb::dbInst_destroy $delay_buffer
odb::dbNet_destroy $bypassed
lappend touched $feed
puts "Took delaybuf_16_core_clk out: clkbuf_leaf_2_core_clk now hangs on [$feed getName]"

# Move the blend's trunk flop to a leaf of its own tree
set flop [find_inst {u_blend.upper_product\[0\]\[69\]$_DFF_P_}]
set sink [$flop findITerm CLK]
set trunk [$sink getNet]
set trunk_driver [net_driver $trunk]
if {$trunk_driver eq "" || ![string match clkbuf_5_2__f_* [$trunk_driver getName]]} {
    puts "Clock ECO: the blend flop hangs on [$trunk getName], not on the trunk buffer clkbuf_5_2__f"
    exit 1
}
set leaf_net [move_sink $sink 8]
if {$leaf_net eq {}} {
    exit 1
}
lappend touched $trunk $leaf_net

# Give clock sinks with a slow edge a leaf buffer of their own
# R17's sign-off failed the clock edge at typical on five flops (four of error unit 2 at 158 to 163 ps, u_blend.out_valid
# at 151 ps, against 150 ps). They had 0.198 to 0.205 ns at the slow corner, under the routed rounds' threshold of
# 0.25 ns: on these pins the typical edge is 0.8 times the slow one, not the 0.6 that the rounds' threshold assumed. The
# next slowest sink had 0.137 ns. eco_finish.tcl routes the new buffers' nets and the nets that they leave.
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.15} {
        lappend touched [[sta::sta_to_db_pin $pin] getNet]
    }
}
hang_slow_sinks 0.15

# Take the non-default rules off the clock nets
# Read back from the database, the tree's double-spacing rules made the detailed router count 94 spacing violations
# between untouched clock wires and their neighbours, where the routed rounds had left none, and it did not converge
# (trial on R17's third round). The wires keep the spacing that they were routed with; the few changed clock nets are
# routed at the default rule.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "Took the non-default rule off $ruled nets"

# Route the changed nets again and write the database
set placement_args {-max_displacement {500 100}}
source [file join [file dirname [file normalize [info script]]] .. common eco_finish.tcl]
