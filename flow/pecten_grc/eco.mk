# pecten_grc release 1.1 synthesis

# Synthesize the patched copy of the sources with release 1.0's settings, mapped for delay
# The ECO copies the cones of the changed registers as synthesized, and no placement repair restructures them. Mapped
# for area, the 32-bit output count came out as a 54-level carry chain, which missed setup by 2.18 ns once placed and
# routed (run R20, first attempt).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export VERILOG_FILES := $(filter-out %/grc_range.sv,$(addprefix $(PROJECT_DIR)/,$(shell $(DESIGN_FILES) $(PROJECT_DIR)/build/pecten_grc_eco/source/design.json)))
export ABC_AREA = 0
