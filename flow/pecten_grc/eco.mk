# pecten_grc release 1.1 synthesis

# Synthesize the patched copy of the sources with release 1.0's settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export VERILOG_FILES := $(filter-out %/grc_range.sv,$(addprefix $(PROJECT_DIR)/,$(shell $(DESIGN_FILES) $(PROJECT_DIR)/build/pecten_grc_eco/source/design.json)))
