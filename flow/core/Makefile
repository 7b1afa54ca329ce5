# make -f flow/core/Makefile TARGET, from the project root
SHELL := bash
.SHELLFLAGS := -o pipefail -c
include tools/flow.mk

BUILD ?= build/core
# The speed grade's constraints: constraints (937.5 MHz) or constraints/1g0.
export MTI_CONSTRAINTS ?= constraints
C := $(MTI_CONSTRAINTS)
RESULTS := $(BUILD)/results/asap7/core/base
LOGS := $(BUILD)/logs/asap7/core/base
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/mti_core.v

KIT_LYT := $(BUILD)/kit_layers.lyt

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  KLAYOUT_TECH_FILE=$(abspath $(KIT_LYT)) \
  DESIGN_CONFIG=$(abspath flow/core/config.mk) WORK_HOME=$(abspath $(BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=8 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  $(ORFS_TOOL_VARS)

include flow/common/gds.mk

# A stage is redone when the content of its inputs changes: each stamp holds
# their checksums and is only rewritten when these differ.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1)) changed"; fi
endef

.PHONY: synth floorplan place cts grt route final abstract clean FORCE
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
abstract: $(RESULTS)/mti_core.lef

COMMON_INPUTS := flow/core/config.mk tools/flow.mk flow/core/Makefile
EXTRACTION := flow/common/extraction.tcl flow/common/rcx.tcl

# SYNTHESIS
$(STAMPS)/synth.sum: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth.sum
	$(call run_synthesis,$(SYNTH_DIR))

$(STAMPS)/synth_odb.sum: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(COMMON_INPUTS))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth_odb.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(C)/core_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.odb $(COMMON_INPUTS) flow/core/macros.tcl \
  flow/core/pins.tcl flow/core/pdn.tcl flow/core/post_floorplan.tcl flow/core/post_pdn.tcl \
  flow/common/scan_swap.tcl flow/common/sdc_check.tcl $(C)/core_func.sdc $(C)/core_flow.sdc \
  $(C)/core_common.tcl

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# PLACEMENT
$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$(RESULTS)/2_floorplan.odb $(COMMON_INPUTS) flow/core/post_global_place.tcl \
	  flow/common/scan_stitch.tcl flow/common/sdc_check.tcl flow/common/spares.tcl flow/core/spares.tsv)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-place

# CLOCK TREE
$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(RESULTS)/3_place.odb $(COMMON_INPUTS) flow/core/pre_cts.tcl \
	  flow/core/post_cts.tcl $(C)/core_func.sdc $(C)/core_flow.sdc $(C)/core_common.tcl)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts

# ROUTING
$(STAMPS)/grt.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(RESULTS)/4_cts.odb $(COMMON_INPUTS))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_1_grt.odb $(COMMON_INPUTS))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# HOLD REPAIR
# The last hold repair, on the flow's own extraction of the routed core. The
# stage keeps its input as 5_route_before_hold.odb and writes 5_route.odb, so
# it runs again on its own inputs' stamp or on a newer 5_route.odb from the
# route stage.
REPORTS := $(BUILD)/reports/asap7/core/base
.PHONY: hold
hold: $(REPORTS)/5_6_hold_repair.rpt

$(STAMPS)/hold.sum: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(COMMON_INPUTS) flow/common/hold_repair.tcl flow/common/corner_modes.tcl $(EXTRACTION) $(C)/core_func.sdc $(C)/core_flow.sdc \
	  $(C)/core_common.tcl)

$(REPORTS)/5_6_hold_repair.rpt: $(STAMPS)/hold.sum $(RESULTS)/5_route.odb
	$(ORFS) RUN_LOG_NAME_STEM=5_6_hold_repair run RUN_SCRIPT=$(abspath flow/common/hold_repair.tcl) \
	  || { rm -f $@; exit 1; }

# FILL, REPORTS, GDS
$(STAMPS)/final.sum: $(REPORTS)/5_6_hold_repair.rpt $(KIT_LYT) FORCE
	$(call stamp,$@,$(RESULTS)/5_route.odb $(KIT_LYT) $(COMMON_INPUTS) flow/core/post_final_report.tcl $(EXTRACTION))

$(RESULTS)/6_final.odb: $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds

# HAND-OFF VIEWS
# LEF, netlist and SPEF from the final database; the Liberty of each corner
# in a session of its own, from the SDC without its driving cells.
$(STAMPS)/abstract.sum: $(RESULTS)/6_final.odb FORCE
	$(call stamp,$@,$(RESULTS)/6_final.odb flow/core/abstract.tcl $(C)/core_func.sdc \
	  $(C)/core_common.tcl $(COMMON_INPUTS))

$(RESULTS)/mti_core.lef: $(STAMPS)/abstract.sum
	grep -v set_driving_cell $(C)/core_common.tcl > $(BUILD)/abstract_common.tcl
	sed 's|$(C)/core_common.tcl|$(BUILD)/abstract_common.tcl|' $(C)/core_func.sdc \
	  > $(BUILD)/abstract_func.sdc
	for corner in slow typical fast; do \
	  $(ORFS) ABSTRACT_CORNER=$$corner ABSTRACT_SDC=$(abspath $(BUILD)/abstract_func.sdc) \
	    CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/core/abstract.tcl) || exit 1; \
	done

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS) $(SYNTH_DIR)
