# Shared ORFS settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

export PLATFORM = ihp-sg13g2
DESIGN_FILES := python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Kit views
export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS += $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS += $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Parasitics
# Estimate each corner's wires as sign-off extracts them.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/set_rc.tcl

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export MIN_ROUTING_LAYER = Metal2

# Placement
# Keep global placement free of timing. Its timing mode removes every buffer first, and timing is repaired after placement instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Build the tree from buf_2 to buf_8 with buf_4 leaves. Left to itself the tree builder chose buf_16 for every level,
# and the partition's clock buffers took 13.3 of its 26.2 mW at the workload (run R21). The fanout limit of 8 sets the
# cluster size.
export CTS_BUF_DISTANCE = 150
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
	-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
	-distance_between_buffers $(CTS_BUF_DISTANCE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Reports
export SKIP_REPORT_METRICS = 1
