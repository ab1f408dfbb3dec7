# pecten_grc final routed ECO
# The third round's route leaves a last extraction with a few misses that no round has seen: in run R29 the core reset
# register's fanout tree missed setup by 0.173 ns, two paths from the weights to the blend missed hold by 0.054 ns at
# fast, and one port register's clock pin had a 206 ps edge at typical. This round repairs them on that extraction
# without the rounds' design repair, and routes as they do (eco_route.tcl): only the nets that it changes and the nets
# of the cells around each change, so that every other wire stays.

# Load the top at the slow and fast corners with the partition's views and the sign-off extraction of each
source [file join [file dirname [file normalize [info script]]] .. common load_routed.tcl]

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/electrical_before.rpt
report_checks -path_delay max -group_path_count 8 -format end -digits 3 > $report_dir/setup_before.rpt
report_checks -path_delay min -group_path_count 8 -format end -digits 3 > $report_dir/hold_before.rpt

source [file join [file dirname [file normalize [info script]]] .. common eco_start.tcl]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]
source [file join [file dirname [file normalize [info script]]] .. common drive_sizing.tcl]

# Sign-off's limit is 150 ps at typical, about 0.19 ns at slow (run R26); the rounds act from 0.17 ns.
hang_slow_clusters 0.17 150

# Copy the drivers that the new leaves put over the fanout limit
# Each round's slow sinks hang on a new leaf beside their old one, so the net above gains a load every round: in run
# R41 the port registers' clock root drove 6, 7, 8 and then 9 buffers after the four rounds.
split_buffer_fanout 8

# Repair setup, then hold
# The routed rounds' rules hold here too: repair keeps the buffers that it finds, and new buffers are sized for their wire.
# No repair_design: on R29's third round it split the clip shift register's net, whose 22 loads with antenna diodes the
# flow counts over the fanout limit and sign-off does not, with 4 buffers whose wire timing repair could not see, and
# that path then missed setup by 0.28 ns after routing.
set capacitance_limits [read_capacitance_limits $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_gate_cloning
size_new_buffers $original_cells $capacitance_limits

# Legalize the new and resized cells, and route only the changed nets and their neighbours
set placement_args {-max_displacement {500 100}}
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
