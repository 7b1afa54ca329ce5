# make -f flow/cluster/Makefile TARGET, from the project root
SHELL := bash
.SHELLFLAGS := -o pipefail -c
include tools/flow.mk
include tools/cluster/flow.mk

BUILD ?= build/cluster
RESULTS := $(BUILD)/results/asap7/cluster/base
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/mti_cluster.v
FLOORPLAN_DIR := $(BUILD)/floorplan

# CORE VIEWS
# The core's flow rewrites its views, so the cluster works from copies that
# make views takes.
CORE_RESULTS ?= build/core/results/asap7/core/base
CORE_VIEWS ?= $(BUILD)/core_views
CORE_LEF ?= $(CORE_VIEWS)/mti_core.lef
CORE_LIB_SLOW ?= $(CORE_VIEWS)/mti_core_slow.lib
CORE_LIB_FAST ?= $(CORE_VIEWS)/mti_core_fast.lib

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/cluster/config.mk) WORK_HOME=$(abspath $(BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=4 \
  CORE_LEF=$(abspath $(CORE_LEF)) CORE_LIB_SLOW=$(abspath $(CORE_LIB_SLOW)) \
  CORE_LIB_FAST=$(abspath $(CORE_LIB_FAST)) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  $(ORFS_TOOL_VARS)

.PHONY: views synth floorplan place htree grt clean
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
htree: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb

views:
	mkdir -p $(CORE_VIEWS)
	cp $(CORE_RESULTS)/mti_core.lef $(CORE_RESULTS)/mti_core_slow.lib $(CORE_RESULTS)/mti_core_fast.lib $(CORE_VIEWS)/

# SYNTHESIS
$(NETLIST): $(CLUSTER_SYNTH_INPUTS) $(CORE_LIB_SLOW)
	$(call run_cluster_synthesis,$(SYNTH_DIR),$(CORE_LIB_SLOW))

$(RESULTS)/1_synth.odb: $(NETLIST) flow/cluster/config.mk
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/cluster_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN
$(FLOORPLAN_DIR)/footprint.tcl: flow/cluster/floorplan.py $(CORE_LEF) $(NETLIST)
	python3 flow/cluster/floorplan.py --lef $(CORE_LEF) --netlist $(NETLIST) --out $(FLOORPLAN_DIR)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_DIR)/footprint.tcl flow/cluster/pdn.tcl \
    flow/cluster/bumps.tcl flow/cluster/post_floorplan.tcl
	$(ORFS) do-floorplan

# PLACEMENT
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/cluster/post_global_place.tcl flow/cluster/scan_stitch.tcl
	$(ORFS) do-place

# CLOCK TREE
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cluster/htree.tcl constraints/cluster_func.sdc
	$(ORFS) htree do-4_cts

# GLOBAL ROUTE
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/cluster/fastroute.tcl
	$(ORFS) do-5_1_grt

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(SYNTH_DIR) $(FLOORPLAN_DIR)
