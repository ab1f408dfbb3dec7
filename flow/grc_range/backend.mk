# grc_range settings from scan to GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Scan
# Four chains on core_clk and one on adc_clk, in port order
export SCAN_CHAINS = core_clk:0,1,2,3 adc_clk:4

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/grc_range/cts_groups.tcl

# Global route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route and fill
# Fill with plain cells only, because the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
