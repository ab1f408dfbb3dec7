# PECTEN-GRC build

FLOW_HOME ?= /opt/orfs/flow
# Every level is built at 12 threads: placement, repair and routing repeat exactly only at a fixed thread count.
NUM_CORES ?= 12
BUILD := $(CURDIR)/build
PYTHON ?= python3

# Run OpenROAD without address space layout randomization. The clock tree step orders its work by memory address, so
# with randomization each run from the same database built another tree (runs R19 and R21).
NORANDOM := setarch -R
# Start every OpenROAD step with the same environment as well (flow/common/openroad.sh): the environment moves the memory
# addresses too, so that `make signoff` and `make pecten_grc-views` built different top trees (R29 and R29b, trial T32).
# The outermost make lists what it took from its caller, and the script leaves all of it out except what the flow reads.
OPENROAD_WRAPPER := $(CURDIR)/flow/common/openroad.sh
FIXED_ENV_KEEP := PATH HOME LANG PDK_ROOT FLOW_HOME NUM_CORES PYTHON_EXE
ifeq ($(MAKELEVEL),0)
export FIXED_ENV_DROP := $(sort $(filter-out $(FIXED_ENV_KEEP),$(foreach v,$(.VARIABLES),\
	$(if $(filter environment command,$(firstword $(origin $(v)))),$(v)))))
endif
OPENROAD ?= $(NORANDOM) $(OPENROAD_WRAPPER)
STA ?= sta

# Hold a lock on the build folder for the rest of a recipe line. A second run of the same step on the same folder, from
# another checkout whose build link points there, then stops at once instead of writing the same outputs (run R19's
# top scan shift failed so).
hold = mkdir -p $(BUILD) && exec 9>$(BUILD)/.$(1).lock && flock -n 9 || { echo "$(1): another run holds $(BUILD)/.$(1).lock"; exit 1; }

orfs = $(NORANDOM) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPENROAD_WRAPPER) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base
stages = $(BUILD)/$(1)/stages
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: all flow ci-flow early check-floorplan check-floorplan-final check-floorplan-top clean-flow FORCE
all: flow
flow: grc_range-report pecten_grc-report

# Stage bookkeeping
# A stage's hash file is rewritten only when the content of its inputs changes, and its done marker follows the hash.
# The checkout is laid anew each session while build/ survives, so dates alone would rerun every stage. Paths are
# hashed relative to the checkout, so that a checkout in another folder finds its stages current.
define hash_inputs
@mkdir -p $(@D)
@cd $(CURDIR) && sha256sum $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^)) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(1) level, $(2) stage, $(3) previous stage, $(4) inputs, $(5) commands
define stage
$(call stages,$(1))/$(2).sha256: $(4) $(if $(3),$(call stages,$(1))/$(3).sha256) FORCE
	$$(hash_inputs)

$(call stages,$(1))/$(2).done: $(call stages,$(1))/$(2).sha256 $(if $(3),$(call stages,$(1))/$(3).done)
	@echo "== $(1) $(2)"
	$(5)
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(call stages,$(1))/$(2).done
endef

FLOW_COMMON := flow/common/openroad.sh flow/common/orfs.mk flow/common/set_rc.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl flow/common/scan_replace.tcl

# grc_range
RANGE_SYNTH := $(call design_files,designs/grc_range.json) designs/grc_range.json \
	constraints/grc_range.func.sdc flow/grc_range/config.mk $(FLOW_COMMON)
RANGE_FLOORPLAN := flow/grc_range/outline.mk flow/grc_range/pins.tcl flow/grc_range/macros.tcl flow/grc_range/pdn.tcl
RANGE_REPORT := flow/common/report_placed.tcl constraints/grc_range.func.sdc
RANGE_VIEWS := flow/common/write_views.tcl flow/common/set_rc.tcl constraints/grc_range.func.sdc

$(eval $(call stage,grc_range,synth,,$(RANGE_SYNTH),\
	$(call orfs,grc_range) do-yosys-canonicalize do-yosys do-1_synth && \
	$(PYTHON) scripts/synth_cells.py $(call reports,grc_range)/synth_stat.txt))
$(eval $(call stage,grc_range,floorplan,synth,$(RANGE_FLOORPLAN),\
	$(call orfs,grc_range) do-floorplan))
$(eval $(call stage,grc_range,place,floorplan,,\
	$(call orfs,grc_range) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	do-3_place do-3_place.sdc do-3_6_place_repair_timing))
$(eval $(call stage,grc_range,report,place,$(RANGE_REPORT),\
	LEVEL=grc_range ODB=$(call results,grc_range)/3_6_place_repair_timing.odb SDC=constraints/grc_range.func.sdc \
	OUT=$(BUILD)/grc_range/placed $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/report_placed.tcl))

# grc_range back end
# Stages from scan on read the back-end settings, which add to the placement's.
backend = $(NORANDOM) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPENROAD_WRAPPER) \
	DESIGN_CONFIG=$(CURDIR)/flow/grc_range/backend.mk WORK_HOME=$(BUILD)/grc_range NUM_CORES=$(NUM_CORES)
RANGE_RESULTS := $(call results,grc_range)
RANGE_SCAN := flow/common/scan_stitch.tcl flow/common/tie_share.tcl flow/grc_range/backend.mk constraints/grc_range.func.sdc
RANGE_CTS := flow/common/clock_groups.tcl flow/common/buffer_chains.tcl flow/grc_range/cts_groups.tcl flow/grc_range/cts.tcl flow/grc_range/backend.mk
RANGE_REPORT_ROUTED := flow/common/report_routed.tcl flow/common/set_rc.tcl
RANGE_CLOCKS := scripts/clock_figures.tcl scripts/clock_common.tcl flow/common/set_rc.tcl

# The clock tree step reads 3_place.odb, so the stitched database takes its place.
$(eval $(call stage,grc_range,scan,place,$(RANGE_SCAN),\
	SCAN_CHAINS="$$$$($(backend) print-SCAN_CHAINS | sed -n 's/^SCAN_CHAINS: //p')" \
	DONT_USE_CELLS="$$$$($(backend) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')" \
	ODB=$(RANGE_RESULTS)/3_6_place_repair_timing.odb SDC=constraints/grc_range.func.sdc \
	OUT=$(BUILD)/grc_range/scan OUT_ODB=$(RANGE_RESULTS)/3_7_scan.odb \
	$(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/scan_stitch.tcl && \
	cp $(RANGE_RESULTS)/3_7_scan.odb $(RANGE_RESULTS)/3_place.odb))
$(eval $(call stage,grc_range,cts,scan,$(RANGE_CTS),\
	$(backend) do-4_1_cts do-4_cts))
$(eval $(call stage,grc_range,grt,cts,,\
	$(backend) do-5_1_grt))
$(eval $(call stage,grc_range,grt_timing,grt,$(RANGE_REPORT_ROUTED),\
	STAGE=grt ODB=$(RANGE_RESULTS)/5_1_grt.odb SDC=$(RANGE_RESULTS)/5_1_grt.sdc \
	LOG=$(BUILD)/grc_range/logs/ihp-sg13g2/grc_range/base/5_1_grt.log \
	FASTROUTE_TCL=flow/common/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	OUT=$(BUILD)/grc_range/grt \
	$(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/report_routed.tcl))
$(eval $(call stage,grc_range,route,grt,,\
	$(backend) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,grc_range,finish,route,flow/common/corner_spef.py,\
	$(backend) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	$(PYTHON) flow/common/corner_spef.py $(RANGE_RESULTS)/6_final.spef))
# Routed ECO
# An ECO script writes 6_1_fill of its flow variant, and the flow's own steps then report, extract and stream it.
# $(1) folder of the database to start from, $(2) folder to write, $(3) flow variant, $(4) ECO script
range_eco = mkdir -p $(2) && \
	FILL_CELLS="$$$$($(backend) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	ODB=$(1)/6_final.odb SDC=constraints/grc_range.func.sdc SPEF=$(1)/6_final.spef \
	FASTROUTE_TCL=flow/common/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	REPORT_DIR=$(BUILD)/grc_range/$(3) OUT_ODB=$(2)/6_1_fill.odb \
	$(OPENROAD) -no_splash -exit -threads $(NUM_CORES) $(4) && \
	cp $(RANGE_RESULTS)/6_final.sdc $(2)/6_1_fill.sdc && \
	cp $(RANGE_RESULTS)/6_final.sdc $(2)/6_final.sdc && \
	$(backend) FLOW_VARIANT=$(3) do-6_report do-gds && \
	$(PYTHON) flow/common/corner_spef.py $(2)/6_final.spef
RANGE_ECO_COMMON := flow/common/load_routed.tcl flow/common/eco_start.tcl flow/common/eco_finish.tcl flow/common/fastroute.tcl flow/common/set_rc.tcl \
	flow/common/corner_spef.py constraints/grc_range.func.sdc
RANGE_ECO_RESULTS := $(BUILD)/grc_range/results/ihp-sg13g2/grc_range/eco
$(eval $(call stage,grc_range,eco,finish,flow/grc_range/eco.tcl flow/common/clock_groups.tcl flow/common/drive_sizing.tcl $(RANGE_ECO_COMMON),\
	$(call range_eco,$(RANGE_RESULTS),$(RANGE_ECO_RESULTS),eco,flow/grc_range/eco.tcl)))

# Clock tap for the SRAM pin channel
# The channel's leaves are fed from above the upper SRAM, and the routed feed runs round it, so their flops arrived 0.15
# to 0.23 ns after the median (runs R10 and R12). A buffer at the channel's mouth on a level-4 net of the same tree feeds
# them instead, with one buffer for each group of up to seven leaves; hold is repaired and the changed nets routed again.
RANGE_FINAL_RESULTS := $(BUILD)/grc_range/results/ihp-sg13g2/grc_range/tap
$(eval $(call stage,grc_range,tap,eco,flow/grc_range/channel_tap.tcl $(RANGE_ECO_COMMON),\
	$(call range_eco,$(RANGE_ECO_RESULTS),$(RANGE_FINAL_RESULTS),tap,flow/grc_range/channel_tap.tcl)))

# Time the routed partition in functional mode, with the test controls held low as in sign-off
$(eval $(call stage,grc_range,timing,tap,$(RANGE_REPORT_ROUTED) constraints/grc_range.func.sdc,\
	SIGNOFF_MODE=func STAGE=finish ODB=$(RANGE_FINAL_RESULTS)/6_final.odb SDC=constraints/grc_range.func.sdc SPEF=$(RANGE_FINAL_RESULTS)/6_final.spef \
	OUT=$(BUILD)/grc_range/routed $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/report_routed.tcl))

# Views for the top, one corner a session, from the ECO database
$(eval $(call stage,grc_range,views,tap,$(RANGE_VIEWS),\
	for corner in slow typ fast; do \
	  CORNER=$$$$corner ODB=$(RANGE_FINAL_RESULTS)/6_final.odb SPEF=$(RANGE_FINAL_RESULTS)/6_final.spef SDC=constraints/grc_range.func.sdc \
	  OUT=$(BUILD)/grc_range/views $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/write_views.tcl || exit 1; \
	done))
$(eval $(call stage,grc_range,clocks,tap,$(RANGE_CLOCKS),\
	status=0; \
	for corner in slow fast; do \
	  CORNER=$$$$corner ODB=$(RANGE_FINAL_RESULTS)/6_final.odb SDC=constraints/grc_range.func.sdc SPEF=$(RANGE_FINAL_RESULTS)/6_final.spef \
	  $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) scripts/clock_figures.tcl || status=1; \
	done; \
	exit $$$$status))

# pecten_grc
# Synthesis and floorplan see the partition through its interface only: the abstract without its obstructions.
# Timing stages hash the whole views, so a partition ECO that keeps its pins reruns the top's timing and not its layout.
RANGE_VIEWS_DIR := $(BUILD)/grc_range/views
TOP_INTERFACE := $(call stages,pecten_grc)/partition_interface.sha256
TOP_VIEWS := $(call stages,pecten_grc)/partition_views.sha256

$(TOP_INTERFACE): FORCE | $(if $(wildcard $(RANGE_VIEWS_DIR)/grc_range.lef),,$(call stages,grc_range)/views.done)
	@mkdir -p $(@D)
	@awk '/^ *OBS *$$/ {skip = 1} !skip; skip && /^ *END *$$/ {skip = 0}' $(RANGE_VIEWS_DIR)/grc_range.lef | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): partition interface changed"; fi

$(TOP_VIEWS): FORCE | $(TOP_INTERFACE)
	@cd $(CURDIR) && views=$(patsubst $(CURDIR)/%,%,$(RANGE_VIEWS_DIR)) && sha256sum $$views/grc_range.lef $$views/grc_range_*.lib \
		$(patsubst $(CURDIR)/%,%,$(RANGE_FINAL_RESULTS))/6_final.gds | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): partition views changed"; fi

TOP_SYNTH := $(call design_files,design.json) design.json \
	constraints/pecten_grc.func.sdc flow/pecten_grc/config.mk $(FLOW_COMMON)
TOP_FLOORPLAN := flow/pecten_grc/outline.mk flow/grc_range/outline.mk flow/pecten_grc/pins.tcl flow/pecten_grc/macros.tcl flow/pecten_grc/pdn.tcl flow/pecten_grc/pdn_bridge.tcl
TOP_REPORT := flow/common/report_placed.tcl constraints/pecten_grc.func.sdc

$(eval $(call stage,pecten_grc,synth,,$(TOP_SYNTH) $(TOP_INTERFACE),\
	$(call orfs,pecten_grc) do-yosys-canonicalize do-yosys do-1_synth && \
	$(PYTHON) scripts/synth_cells.py $(call reports,pecten_grc)/synth_stat.txt))
$(eval $(call stage,pecten_grc,floorplan,synth,$(TOP_FLOORPLAN),\
	$(call orfs,pecten_grc) do-floorplan))
$(eval $(call stage,pecten_grc,place,floorplan,flow/pecten_grc/strip.tcl,\
	$(call orfs,pecten_grc) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	do-3_place do-3_place.sdc do-3_6_place_repair_timing))
$(eval $(call stage,pecten_grc,report,place,$(TOP_REPORT),\
	LEVEL=pecten_grc ODB=$(call results,pecten_grc)/3_6_place_repair_timing.odb SDC=constraints/pecten_grc.func.sdc \
	OUT=$(BUILD)/pecten_grc/placed VIEWS=$(RANGE_VIEWS_DIR) \
	$(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/report_placed.tcl))

# pecten_grc back end
top_backend = $(NORANDOM) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPENROAD_WRAPPER) \
	DESIGN_CONFIG=$(CURDIR)/flow/pecten_grc/backend.mk WORK_HOME=$(BUILD)/pecten_grc NUM_CORES=$(NUM_CORES)
TOP_RESULTS := $(call results,pecten_grc)
TOP_SCAN := flow/common/scan_stitch.tcl flow/common/tie_share.tcl flow/pecten_grc/backend.mk constraints/pecten_grc.func.sdc
TOP_CTS := flow/common/clock_groups.tcl flow/common/buffer_chains.tcl flow/pecten_grc/cts_groups.tcl flow/pecten_grc/cts.tcl \
	flow/pecten_grc/backend.mk
TOP_GRT := flow/pecten_grc/partition_antennas.tcl flow/pecten_grc/fastroute.tcl
TOP_ROUTED := flow/common/report_routed.tcl flow/common/set_rc.tcl constraints/pecten_grc.func.sdc
TOP_CLOCKS := scripts/clock_figures_top.tcl scripts/clock_common.tcl scripts/write_timing_netlist.tcl

# The clock tree step reads 3_place.odb, so the stitched database takes its place.
$(eval $(call stage,pecten_grc,scan,place,$(TOP_SCAN),\
	SCAN_CHAINS="$$$$($(top_backend) print-SCAN_CHAINS | sed -n 's/^SCAN_CHAINS: //p')" \
	SCAN_RESET_PINS="$$$$($(top_backend) print-SCAN_RESET_PINS | sed -n 's/^SCAN_RESET_PINS: //p')" \
	DONT_USE_CELLS="$$$$($(top_backend) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')" \
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb SDC=constraints/pecten_grc.func.sdc \
	OUT=$(BUILD)/pecten_grc/scan OUT_ODB=$(TOP_RESULTS)/3_7_scan.odb \
	$(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/scan_stitch.tcl && \
	cp $(TOP_RESULTS)/3_7_scan.odb $(TOP_RESULTS)/3_place.odb))
$(eval $(call stage,pecten_grc,cts,scan,$(TOP_CTS),\
	$(top_backend) do-4_1_cts do-4_cts))
$(eval $(call stage,pecten_grc,grt,cts,$(TOP_GRT),\
	$(top_backend) do-5_1_grt))
$(eval $(call stage,pecten_grc,grt_timing,grt,$(TOP_ROUTED),\
	STAGE=grt ODB=$(TOP_RESULTS)/5_1_grt.odb SDC=$(TOP_RESULTS)/5_1_grt.sdc \
	LOG=$(BUILD)/pecten_grc/logs/ihp-sg13g2/pecten_grc/base/5_1_grt.log \
	FASTROUTE_TCL=flow/pecten_grc/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	VIEWS=$(RANGE_VIEWS_DIR) OUT=$(BUILD)/pecten_grc/grt \
	$(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/report_routed.tcl))
$(eval $(call stage,pecten_grc,route,grt,,\
	$(top_backend) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,pecten_grc,finish,route,flow/common/corner_spef.py,\
	$(top_backend) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	$(PYTHON) flow/common/corner_spef.py $(TOP_RESULTS)/6_final.spef))

# Routed ECO
# Repair slew, capacitance, fanout, setup and hold on the sign-off extraction of each corner, then route the changed nets
# and the nets of the cells around each change again (flow/pecten_grc/eco_route.tcl).
# $(1) folder of the database to start from, $(2) folder to write, $(3) flow variant, $(4) the round's script
TOP_ECO := flow/pecten_grc/eco.tcl flow/pecten_grc/eco_route.tcl flow/common/load_routed.tcl flow/common/eco_start.tcl flow/common/clock_groups.tcl flow/common/buffer_chains.tcl flow/common/drive_sizing.tcl flow/common/set_rc.tcl \
	flow/common/corner_spef.py flow/pecten_grc/fastroute.tcl constraints/pecten_grc.func.sdc
top_eco = mkdir -p $(2) && \
	FILL_CELLS="$$$$($(top_backend) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	ODB=$(1)/6_final.odb SDC=constraints/pecten_grc.func.sdc SPEF=$(1)/6_final.spef \
	VIEWS=$(RANGE_VIEWS_DIR) FASTROUTE_TCL=flow/pecten_grc/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	REPORT_DIR=$(BUILD)/pecten_grc/$(3) OUT_ODB=$(2)/6_1_fill.odb \
	$(OPENROAD) -no_splash -exit -threads $(NUM_CORES) $(4) && \
	cp $(TOP_RESULTS)/6_final.sdc $(2)/6_1_fill.sdc && \
	cp $(TOP_RESULTS)/6_final.sdc $(2)/6_final.sdc && \
	$(top_backend) FLOW_VARIANT=$(3) do-6_report do-gds && \
	$(PYTHON) flow/common/corner_spef.py $(2)/6_final.spef

TOP_ECO_RESULTS := $(BUILD)/pecten_grc/results/ihp-sg13g2/pecten_grc/eco
$(eval $(call stage,pecten_grc,eco,finish,$(TOP_ECO) $(TOP_VIEWS),$(call top_eco,$(TOP_RESULTS),$(TOP_ECO_RESULTS),eco,flow/pecten_grc/eco.tcl)))

# Second round, on the extraction of the first
# Repair cannot see the wire of the nets that it creates, since they are not in the extraction that it reads, so the
# first round's buffers can route slower than it counted. The second round repairs against their extracted wires.
TOP_ECO2_RESULTS := $(BUILD)/pecten_grc/results/ihp-sg13g2/pecten_grc/eco2
$(eval $(call stage,pecten_grc,eco2,eco,$(TOP_ECO) $(TOP_VIEWS),$(call top_eco,$(TOP_ECO_RESULTS),$(TOP_ECO2_RESULTS),eco2,flow/pecten_grc/eco.tcl)))

# Third round, on the extraction of the second
# In run R12 the second round's 7 buffers again routed slower than counted (setup -0.035 ns on 2 endpoints) and its
# reroute lengthened one net past the capacitance limit. The third repairs against their extracted wires.
TOP_ECO3_RESULTS := $(BUILD)/pecten_grc/results/ihp-sg13g2/pecten_grc/eco3
$(eval $(call stage,pecten_grc,eco3,eco2,$(TOP_ECO) $(TOP_VIEWS),$(call top_eco,$(TOP_ECO2_RESULTS),$(TOP_ECO3_RESULTS),eco3,flow/pecten_grc/eco.tcl)))

# Final round, on the extraction of the third
# It repairs what the third round's route left, without design repair, and routes as the rounds do.
TOP_ECO_FINAL := flow/pecten_grc/eco_final.tcl flow/pecten_grc/eco_route.tcl flow/common/load_routed.tcl flow/common/eco_start.tcl flow/common/clock_groups.tcl \
	flow/common/drive_sizing.tcl flow/common/set_rc.tcl flow/common/corner_spef.py flow/pecten_grc/fastroute.tcl constraints/pecten_grc.func.sdc
TOP_ECO4_RESULTS := $(BUILD)/pecten_grc/results/ihp-sg13g2/pecten_grc/eco4
$(eval $(call stage,pecten_grc,eco4,eco3,$(TOP_ECO_FINAL) $(TOP_VIEWS),$(call top_eco,$(TOP_ECO3_RESULTS),$(TOP_ECO4_RESULTS),eco4,flow/pecten_grc/eco_final.tcl)))

TOP_FINAL_RESULTS := $(TOP_ECO4_RESULTS)

# Time the routed top on the latest partition views, in functional mode as in sign-off
$(eval $(call stage,pecten_grc,timing,eco4,$(TOP_ROUTED) $(TOP_VIEWS),\
	SIGNOFF_MODE=func STAGE=finish ODB=$(TOP_FINAL_RESULTS)/6_final.odb SDC=constraints/pecten_grc.func.sdc \
	SPEF=$(TOP_FINAL_RESULTS)/6_final.spef VIEWS=$(RANGE_VIEWS_DIR) OUT=$(BUILD)/pecten_grc/routed \
	$(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/report_routed.tcl))
# Hand-off views of the top, one corner a session
$(eval $(call stage,pecten_grc,views,eco4,flow/common/write_views.tcl constraints/pecten_grc.func.sdc $(TOP_VIEWS),\
	for corner in slow typ fast; do \
	  LEVEL=pecten_grc CORNER=$$$$corner PARTITION_VIEWS=$(RANGE_VIEWS_DIR) \
	  ODB=$(TOP_FINAL_RESULTS)/6_final.odb SPEF=$(TOP_FINAL_RESULTS)/6_final.spef SDC=constraints/pecten_grc.func.sdc \
	  OUT=$(BUILD)/pecten_grc/views $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/write_views.tcl || exit 1; \
	done))

# Judge the clock figures flat, with both netlists and their parasitics, since the views leave out the partitions' registers
# The netlists are written with the antenna diodes, which the flow's final netlists leave out (scripts/write_timing_netlist.tcl).
TOP_CLOCKS_DIR := $(BUILD)/pecten_grc/clocks
$(eval $(call stage,pecten_grc,clocks,eco4,$(TOP_CLOCKS) $(TOP_VIEWS),\
	mkdir -p $(TOP_CLOCKS_DIR) && \
	ODB=$(TOP_FINAL_RESULTS)/6_final.odb OUT=$(TOP_CLOCKS_DIR)/pecten_grc.v \
	  $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) scripts/write_timing_netlist.tcl && \
	ODB=$(RANGE_FINAL_RESULTS)/6_final.odb OUT=$(TOP_CLOCKS_DIR)/grc_range.v \
	  $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) scripts/write_timing_netlist.tcl && \
	status=0; \
	for corner in slow fast; do \
	  CORNER=$$$$corner TOP_NETLIST=$(TOP_CLOCKS_DIR)/pecten_grc.v TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final_$$$$corner.spef \
	  PARTITION_NETLIST=$(TOP_CLOCKS_DIR)/grc_range.v PARTITION_SPEF=$(RANGE_FINAL_RESULTS)/6_final_$$$$corner.spef \
	  $(STA) -no_splash -exit scripts/clock_figures_top.tcl || status=1; \
	done; \
	exit $$$$status))

# Scan shift
# Shift random data through every chain of each level's final netlist. The top runs on the partition's ECO netlist, from which its views are written.
.PHONY: grc_range-scan-shift pecten_grc-scan-shift
grc_range-scan-shift:
	$(call hold,grc_range-scan-shift); $(PYTHON) scripts/scan_shift.py grc_range --netlist $(RANGE_FINAL_RESULTS)/6_final.v \
		--stitch-report $(BUILD)/grc_range/scan/chains.txt --out $(BUILD)/grc_range/scan_shift

pecten_grc-scan-shift:
	$(call hold,pecten_grc-scan-shift); $(PYTHON) scripts/scan_shift.py pecten_grc --netlist $(TOP_FINAL_RESULTS)/6_final.v \
		--partition-netlist $(RANGE_FINAL_RESULTS)/6_final.v \
		--stitch-report $(BUILD)/pecten_grc/scan/chains.txt \
		--partition-stitch-report $(BUILD)/grc_range/scan/chains.txt --out $(BUILD)/pecten_grc/scan_shift

# Count the nets whose routing each of the top's routed rounds changed, from the DEFs of its input and output
.PHONY: pecten_grc-rerouted
pecten_grc-rerouted:
	@status=0; previous=$(TOP_RESULTS); \
	for round in $(TOP_ECO_RESULTS) $(TOP_ECO2_RESULTS) $(TOP_ECO3_RESULTS) $(TOP_ECO4_RESULTS); do \
	  echo "== $$(basename $$round)"; \
	  $(PYTHON) scripts/rerouted_nets.py $$previous/6_final.def $$round/6_final.def || status=1; \
	  previous=$$round; \
	done; \
	exit $$status

# Checks
# Run the partition through placement, then hold it to its constraints and floorplan targets.
ci-flow: grc_range-report check-floorplan
	signoff run signoff/grc_range.toml -j $(NUM_CORES) --early $(call results,grc_range)/3_6_place_repair_timing.odb --out $(BUILD)/signoff_early/grc_range

check-floorplan: grc_range-place
	$(OPENROAD) -no_splash -exit -python scripts/check_floorplan.py --level grc_range \
		--floorplan $(call results,grc_range)/2_floorplan.odb --placed $(call results,grc_range)/3_6_place_repair_timing.odb \
		--config flow/grc_range/config.mk flow/grc_range/outline.mk flow/common/orfs.mk

# Hold both routed levels to their floorplan and layer targets
check-floorplan-final:
	$(OPENROAD) -no_splash -exit -python scripts/check_floorplan.py --level grc_range \
		--floorplan $(call results,grc_range)/2_floorplan.odb --final $(RANGE_FINAL_RESULTS)/6_final.odb \
		--config flow/grc_range/config.mk flow/grc_range/outline.mk flow/common/orfs.mk

check-floorplan-top:
	$(OPENROAD) -no_splash -exit -python scripts/check_floorplan.py --level pecten_grc \
		--floorplan $(call results,pecten_grc)/2_floorplan.odb --final $(TOP_FINAL_RESULTS)/6_final.odb \
		--config flow/pecten_grc/config.mk flow/pecten_grc/outline.mk flow/common/orfs.mk

# Feed points
# Write each level's [power] sources where the chip's TopMetal2 straps cross its TopMetal1 straps.
CHIP_STRAPS := --pitch 100 --offset 50
.PHONY: feed-points
feed-points:
	$(OPENROAD) -no_splash -exit -python scripts/feed_points.py --level top $(CHIP_STRAPS) \
		--odb $(TOP_FINAL_RESULTS)/6_final.odb --toml signoff/pecten_grc.toml
	$(OPENROAD) -no_splash -exit -python scripts/feed_points.py --level partition $(CHIP_STRAPS) \
		--odb $(RANGE_FINAL_RESULTS)/6_final.odb --top-odb $(call results,pecten_grc)/2_floorplan.odb \
		--toml signoff/grc_range.toml

early: ci-flow pecten_grc-synth
	signoff run signoff/pecten_grc.toml -j $(NUM_CORES) --early $(call results,pecten_grc)/1_2_yosys.v --out $(BUILD)/signoff_early/pecten_grc

clean-flow:
	rm -rf $(BUILD)/grc_range $(BUILD)/pecten_grc

FORCE:

# Tests
# Judge the bench, its mutants and the lock at both levels, each run in a folder of its own.
.PHONY: ci model check-model four-state lane-hold ring-cdc bench-signoff
ci: check-model four-state lane-hold ring-cdc bench-signoff mutant-equivalence-clear formal-out-count formal-weights-fold ci-flow early-top

model:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/check_model.py

four-state:
	bash tests/four_state/run.sh

# The hold after a slip at TAPS 12, 16 and 20 on the partition alone
lane-hold:
	bash tests/lane_hold/run.sh

# The ring crossing with unequal delays on the lines of each synchronizer, and resets of either side
ring-cdc:
	bash tests/ring_cdc/run.sh

# Prove the surviving mutants equivalent at the ports of their modules (about 8 minutes on one thread)
.PHONY: mutant-equivalence
mutant-equivalence:
	$(PYTHON) scripts/mutant_equivalence.py

# OUT_COUNT against the specified count on every reachable state, the wrap at 2^32 included, and a mutated clear that
# must fail the same proof
.PHONY: formal-out-count
formal-out-count:
	$(PYTHON) scripts/prove_out_count.py --out $(BUILD)/formal_out_count
	$(PYTHON) scripts/prove_out_count.py --out $(BUILD)/formal_out_count_mutated --mutate

# The folded divider's weights against release 1.1's in every reachable cycle, and a copy without the skip after a cut
# beat, which no bench run can see and which must fail the same proof with a trace (under 3 minutes on one thread)
.PHONY: formal-weights-fold
formal-weights-fold:
	$(PYTHON) scripts/prove_weights_fold.py --out $(BUILD)/formal_weights_fold
	$(PYTHON) scripts/prove_weights_fold.py --out $(BUILD)/formal_weights_fold_mutated --mutate skip

# The hand-made mutant of the OUT_COUNT clear that no bench run catches is proved to change no output, and a mutant that
# does change one must fail the same proof with a trace.
.PHONY: mutant-equivalence-clear
mutant-equivalence-clear:
	$(PYTHON) scripts/mutant_equivalence.py tests/cases/mutants/count_clear_equivalent.toml --out $(BUILD)/mutant_equivalence_clear
	$(PYTHON) scripts/mutant_equivalence.py tests/cases/mutants/count_clear_not_equivalent.toml --expect-divergence \
		--out $(BUILD)/mutant_equivalence_clear_bad

bench-signoff:
	signoff run signoff/grc_range.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff_ci/grc_range
	signoff run signoff/pecten_grc.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff_ci/pecten_grc

# Hand-off
# Write the pin order of each level from its placed database.
.PHONY: pin-order
pin-order:
	ODB=$(RANGE_FINAL_RESULTS)/6_final.odb OUT=doc/pin_order_grc_range.rst \
		$(OPENROAD) -no_splash -exit scripts/pin_order.tcl
	ODB=$(TOP_FINAL_RESULTS)/6_final.odb OUT=doc/pin_order_pecten_grc.rst \
		$(OPENROAD) -no_splash -exit scripts/pin_order.tcl

# Check the top's constraints on a netlist with the partitions as black boxes, which needs no partition views
.PHONY: early-top
early-top:
	mkdir -p $(BUILD)/early_top
	TOP=pecten_grc BLACKBOX=grc_range OUT=$(BUILD)/early_top/pecten_grc.v yosys -q -c flow/common/synth_early.tcl
	signoff run signoff/pecten_grc.toml -j $(NUM_CORES) --early $(BUILD)/early_top/pecten_grc.v --out $(BUILD)/signoff_early/pecten_grc

# Sign-off
# Build every level to GDS, time it, measure the clock figures, and run the sign-off command and the own checks.
# The partition's sign-off runs while the top is built. Every step runs even when an earlier one fails, and the target
# fails if any did.
SIGNOFF_RECORD ?= --record
.PHONY: signoff handoff grc_range-signoff pecten_grc-signoff
signoff:
	status=0; \
	$(MAKE) -k -j 2 grc_range-signoff pecten_grc-signoff grc_range-timing grc_range-clocks pecten_grc-timing pecten_grc-clocks || status=1; \
	$(MAKE) --no-print-directory lane-report || status=1; \
	$(PYTHON) model/check_model.py || status=1; \
	bash tests/four_state/run.sh || status=1; \
	$(MAKE) --no-print-directory grc_range-scan-shift || status=1; \
	$(MAKE) --no-print-directory pecten_grc-scan-shift || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top || status=1; \
	$(MAKE) --no-print-directory check-checkout || status=1; \
	exit $$status

# Fail where a tool wrote into the checkout's root instead of the build folder
.PHONY: check-checkout
check-checkout:
	@stray=$$(ls -A | grep -vxF -e build -e .git $$(git ls-files | cut -d/ -f1 | sort -u | sed 's/^/-e /')); \
	if [ -n "$$stray" ]; then echo "check-checkout: files written into the checkout root: $$stray"; exit 1; fi; \
	echo "check-checkout: nothing written into the checkout root"

# The partition's feed points follow the rows of the chip's straps over its placed copies, so they wait for the top's floorplan.
grc_range-signoff: grc_range-views pecten_grc-floorplan
	$(OPENROAD) -no_splash -exit -python scripts/feed_points.py --level partition $(CHIP_STRAPS) \
		--odb $(RANGE_FINAL_RESULTS)/6_final.odb --top-odb $(call results,pecten_grc)/2_floorplan.odb \
		--toml signoff/grc_range.toml
	$(call hold,grc_range-signoff); signoff run signoff/grc_range.toml -j 4 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/grc_range

# The top's lvs and levels checks read the partition's sign-off report, so the top waits for the partition's run (R18
# started the top's first and failed both).
pecten_grc-signoff: pecten_grc-views grc_range-signoff
	$(OPENROAD) -no_splash -exit -python scripts/feed_points.py --level top $(CHIP_STRAPS) \
		--odb $(TOP_FINAL_RESULTS)/6_final.odb --toml signoff/pecten_grc.toml
	$(call hold,pecten_grc-signoff); signoff run signoff/pecten_grc.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/pecten_grc

# Collect the hand-off views of both levels with the partitions' and SRAMs' layout merged in; a missing view fails the target
handoff: grc_range-views pecten_grc-views
	$(PYTHON) scripts/handoff.py --out $(BUILD)/handoff --build $(BUILD) \
		--partition grc_range=$(RANGE_FINAL_RESULTS) --top pecten_grc=$(TOP_FINAL_RESULTS)

# Time each lane's capture flat on the netlists and parasitics that sign-off writes from the final databases
RUN ?= unnamed
LANE_REPORT := $(BUILD)/lane_report
.PHONY: lane-report
lane-report:
	$(call hold,lane-report); \
	mkdir -p $(LANE_REPORT) && rm -f $(LANE_REPORT)/slow.tsv $(LANE_REPORT)/fast.tsv && \
	status=0; \
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  CORNER=$${corner%%:*} OUT=$(LANE_REPORT)/$${corner%%:*}.tsv \
	  TOP_NETLIST=$(BUILD)/signoff/pecten_grc/layout/final.v PARTITION_NETLIST=$(BUILD)/signoff/grc_range/layout/final.v \
	  TOP_SPEF=$(BUILD)/signoff/pecten_grc/parasitics/$${corner#*:}.spef PARTITION_SPEF=$(BUILD)/signoff/grc_range/parasitics/$${corner#*:}.spef \
	  $(STA) -no_splash -exit scripts/lane_report.tcl || status=1; \
	done; \
	$(PYTHON) scripts/lane_report.py $(LANE_REPORT)/slow.tsv $(LANE_REPORT)/fast.tsv --out runs/lane_timing.rst \
	  --run $(RUN) --commit $$(git rev-parse --short HEAD) \
	  --database $(TOP_FINAL_RESULTS)/6_final.odb --database $(RANGE_FINAL_RESULTS)/6_final.odb || status=1; \
	exit $$status
