# grc_range flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/orfs.mk

export DESIGN_NAME = grc_range
export DESIGN_NICKNAME = grc_range

export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell $(DESIGN_FILES) $(PROJECT_DIR)/designs/grc_range.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/grc_range.func.sdc

include $(FLOW_DIR)/grc_range/outline.mk

# Floorplan
export MAX_ROUTING_LAYER = Metal5
export IO_CONSTRAINTS = $(FLOW_DIR)/grc_range/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/grc_range/macros.tcl
export PDN_TCL = $(FLOW_DIR)/grc_range/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55

# Clock tree
export POST_CTS_TCL = $(FLOW_DIR)/grc_range/cts.tcl
export GRC_SDC = $(SDC_FILE)
