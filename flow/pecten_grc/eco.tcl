# pecten_grc routed ECO

# Load the top at the slow and fast corners with the partition's views and the sign-off extraction of each
source [file join [file dirname [file normalize [info script]]] .. common load_routed.tcl]

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/electrical_before.rpt
report_checks -path_delay max -group_path_count 8 -format end -digits 3 > $report_dir/setup_before.rpt

source [file join [file dirname [file normalize [info script]]] .. common eco_start.tcl]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Bring clock nets within the fanout limit
source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]

# Take the flops off repair's repeaters on clock nets
# Placement repair put a repeater (wire9810 in run R12) on a long leaf net of an error unit's gated clock. Its four flops
# arrived 0.12 ns after every other sink and set the late end of the skew across both levels. They hang on a new leaf
# buffer at their centre, on the level of the leaf that fed the repeater, and the idle repeater goes. Moving them to the
# nearest leaf with room instead gave them a slow edge (run R15). Repair names its repeaters wire*; the tree's own delay
# buffers and the partitions' feed buffers stay.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver] || ![string match wire* [$driver getName]]} continue
    puts "Clock repeater [$driver getName] drives [llength [net_loads $net]] pins"
    set sinks {}
    foreach iterm [net_loads $net] {
        if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == [llength [net_loads $net]] && [hang_on_new_leaf [[$driver findITerm A] getNet] $sinks] ne ""} {
        puts "Removed clock repeater [$driver getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
spread_fanout 8
split_buffer_fanout 8

# Give clock sinks with a slow edge a leaf buffer of their own on the level of their leaf
# Sign-off's limit is 150 ps at typical. A clock pin with 0.216 ns at the slow corner had 168 ps at typical in run R26,
# so the limit of 0.17 ns at slow is about 130 ps at typical.
hang_slow_sinks 0.17

# Size the capacitance violators up first, since a buffer that splits their nets adds a net whose wire repair can't see
source [file join [file dirname [file normalize [info script]]] .. common drive_sizing.tcl]
set capacitance_limits [read_capacitance_limits $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
size_capacitance_violators $capacitance_limits $report_dir/capacitance_before.rpt

# Repair slew, capacitance and fanout, then setup, then hold
# When each round routed every net again, the worst setup path moved by up to 0.34 ns between a round's repair and the
# next extraction in runs R26 and R27, so setup is repaired to a margin of 0.15 ns, and drivers with an edge over
# 0.8 ns on paths within it get a buffer beside them: in R27 the weights' reciprocal flop drove 265 fF of wire with a
# 0.85 ns edge on the worst path. Repair keeps the buffers that it finds: in R27 the second round's repair took one out
# of the reciprocal's fanout tree, which left a buffer with 12 loads, and the third round's fanout repair put a
# sg13g2_buf_1 on the worst path that cost 0.48 ns after routing, where that round's own timing repair could not see
# the wire of the new net.
repair_design -slew_margin 10 -cap_margin 10
buffer_slow_edges 1.5
buffer_weak_drivers 0.15 0.8
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
source [file join [file dirname [file normalize [info script]]] .. common buffer_chains.tcl]
remove_buffer_chains 4
repair_timing -hold -hold_margin 0.05 -skip_gate_cloning

# Size the new buffers for the wire of their nets
size_new_buffers $original_cells $capacitance_limits

# Legalize the new and resized cells, and route only the changed nets and their neighbours
# In the runs up to R33 each round cleared every wire and routed the whole top again, since incremental routing had
# stopped with DRT-1231 (runs R9 and R23). eco_route.tcl clears around each change and routes more widely on that
# error, as the final round did from run R29 on.
set placement_args {-max_displacement {500 100}}
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
