# pecten_grc settings from scan to GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Scan
# Three chains on core_clk and one on ring_clk. Chains 0 to 19 run through the partitions and need no stitching here.
export SCAN_CHAINS = core_clk:20,21,22 ring_clk:23
# The registered core reset drives the partitions' lane reset bypass in test mode, so it stays out of the chains.
export SCAN_RESET_PINS = core_rst_n

# Clock tree
# Hang the port registers on a leaf group of their own before the tree is built.
export PRE_CTS_TCL = $(FLOW_DIR)/pecten_grc/cts_groups.tcl
# Buffer the long trunks every 400 um. At the default of 100 um the gated trees across the 3.9 mm strip were 16 to 19 levels deep,
# with 5.3 ns of insertion at the slow corner and the partition pins clocked 1.5 ns late to match.
export CTS_BUF_DISTANCE = 400
# Build the whole tree from buf_8: trunks, roots, delay buffers and leaves. With buf_2 to buf_8 trunks and buf_4 leaves
# as in the partition, the top's flops spread over 1.07 ns across both levels and 25 clock pins had edges over 150 ps at
# typical (run R23), so the leaves stay at buf_8. With buf_16 as the root buffer and in the list, the tree builder took
# buf_16 for 357 trunk buffers and its 50 delay buffers (R27, 35,655 um2 of clock buffers at the tree stage). From
# R27's placed database at 3 threads, buf_8 alone gave 26,795 um2 of clock buffers, 597 hold buffers against 690,
# 10,364 um2 less cell area at the tree stage, the top's core_clk flops at 2.22 to 2.74 ns (first and last percentile)
# against 2.05 to 2.61 ns, and the worst setup slack at 0.29 ns against 0.27 ns (trial T29).
# No dummy loads: the tree builder hung 60 buf_8 cells that drive nothing on its leaves in run R25 (1,417 um2). Without
# them, and with the early gated trees delayed in cts.tcl, R25's placed database gave the top's flops 2.15 to 2.74 ns
# at the tree stage (first and last percentile, 2.15 and 2.63 ns) and 405 hold buffers, against 2.05 to 2.75 ns and 512.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
	-buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -dont_use_dummy_load
# Keep repair from cloning clock gates. A cloned error unit gate left one of its buffers with 16 flops in R9.
export SKIP_GATE_CLONING = 1
# Repair without the buffering move. Against the placement estimate, which reads the divider and the blend's adder
# 0.6 ns slower than routed, it strung up to 44 rebuffer cells in a row on them. The routed ECO may buffer.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,split

# Global route
# Reserve less of Metal2 and Metal3 than in the partition, because the strip's routing crowds at the partitions' north pins.
export FASTROUTE_TCL = $(FLOW_DIR)/pecten_grc/fastroute.tcl
# The partition abstract carries no antenna values, so its pins get diodes before routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pecten_grc/partition_antennas.tcl
# Leave timing repair to the routed ECO, which reads the sign-off extraction. On the 2.5:1 outline the incremental
# global route after the repair stopped with GRT-0116 although the full route before it had no overflow.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route and fill
# Fill with plain cells only, because the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# GDS
export ADDITIONAL_GDS += $(PROJECT_DIR)/build/grc_range/results/ihp-sg13g2/grc_range/tap/6_final.gds
