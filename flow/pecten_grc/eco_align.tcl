# pecten_grc clock alignment on the routed top

# Load the top at the slow and fast corners with the partition's views and the sign-off extraction of each
source [file join [file dirname [file normalize [info script]]] .. common load_routed.tcl]
source [file join [file dirname [file normalize [info script]]] .. common eco_start.tcl]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Align the top's sinks to the partitions' sinks on the sign-off extraction
# Routing moved whole branches by up to 0.16 ns against the tree stage's estimate (trial T39), so the sinks are aligned
# here, in one pass from one timing: the new nets have no extraction until they are routed.
# The steps are those of the tree stage's estimate, 0.10 ns for a sg13g2_buf_8 in front of a branch head and 0.11 ns
# for a sg13g2_buf_2 in front of a leaf buffer. The window runs from 0.10 ns before to 0.15 ns after the partitions'
# median, about the partitions' own spread: a top sink inside it sets neither end of the skew. From 0.06 ns before,
# the round added 553 buffers on trial T39's routed top, and from 0.10 ns before, 410.
source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]
source [file join [file dirname [file normalize [info script]]] clock_align.tcl]
align_core_clock [partition_insertion $::env(VIEWS)/grc_range_slow.lib 1.05] 0.10 0.15 0.10 0.11 sg13g2_buf_8 sg13g2_buf_2

# Legalize the new cells and route only the changed nets
set placement_args {-max_displacement {500 100}}
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
