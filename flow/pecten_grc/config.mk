# pecten_grc flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/orfs.mk

export DESIGN_NAME = pecten_grc
export DESIGN_NICKNAME = pecten_grc

# Leave the partition's own source out, so that synthesis takes grc_range from its Liberty view.
# The parameter TAPS on the source would not match the view's cell.
export VERILOG_FILES := $(filter-out %/grc_range.sv,$(addprefix $(PROJECT_DIR)/,$(shell $(DESIGN_FILES) $(PROJECT_DIR)/design.json)))
export SDC_FILE = $(PROJECT_DIR)/constraints/pecten_grc.func.sdc

# Partition views
# The partition is read as a macro from the views of its placed database, one Liberty file a corner.
VIEWS := $(PROJECT_DIR)/build/grc_range/views
export ADDITIONAL_LEFS += $(VIEWS)/grc_range.lef
export ADDITIONAL_LIBS += $(VIEWS)/grc_range_typ.lib
export ADDITIONAL_TYP_LIBS += $(VIEWS)/grc_range_typ.lib
export ADDITIONAL_SLOW_LIBS += $(VIEWS)/grc_range_slow.lib
export ADDITIONAL_FAST_LIBS += $(VIEWS)/grc_range_fast.lib

include $(FLOW_DIR)/pecten_grc/outline.mk

# Floorplan
export MAX_ROUTING_LAYER = TopMetal1
export IO_CONSTRAINTS = $(FLOW_DIR)/pecten_grc/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/pecten_grc/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pecten_grc/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pecten_grc/pdn_bridge.tcl
# The macro placer still runs with every partition fixed and checks that the free cells fit.
# Give it the partitions' keep-out of 4 um in place of its stock halo of 40 um.
# Its reports go to the build folder, since by default it writes them into the folder that the flow runs in.
export RTLMP_ARGS = -halo_width 4 -halo_height 4 -target_util 0.9 -report_directory $(REPORTS_DIR)/hier_rtlmp

# Placement
# The target density must stay well above the strip's own utilization. A lower one spills the shared logic into the
# channels and the south band, which put divider cells up to 2 mm from their stage. On the 2.5:1 outline 0.68 spilled
# 463 cells (placed setup -1.43 ns), and a strip three rows taller still spilled 268. At 0.75 none spills.
# Hard blockages in the channels did not help: global placement still left cells there, and the legalizer
# could not move them out.
export PLACE_DENSITY = 0.75
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pecten_grc/strip.tcl
# Repair buffers that land over a partition must reach the strip, which is further than the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# Clock tree
export POST_CTS_TCL = $(FLOW_DIR)/pecten_grc/cts.tcl
export GRC_SDC = $(SDC_FILE)
