# make -f flow/cluster/Makefile TARGET, from the project root
SHELL := bash
.SHELLFLAGS := -o pipefail -c
include tools/flow.mk
include tools/cluster/flow.mk

BUILD ?= build/cluster
# The speed grade's constraints: constraints (937.5 MHz) or constraints/1g0.
export MTI_CONSTRAINTS ?= constraints
C := $(MTI_CONSTRAINTS)
RESULTS := $(BUILD)/results/asap7/cluster/base
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/mti_cluster.v
FLOORPLAN_DIR := $(BUILD)/floorplan

# CORE VIEWS
# The core's flow rewrites its views, so the cluster works from copies that
# make views takes.
CORE_RESULTS ?= build/core/results/asap7/core/base
CORE_REPORTS ?= build/core/reports/asap7/core/base
CORE_VIEWS ?= $(BUILD)/core_views
CORE_LEF ?= $(CORE_VIEWS)/mti_core.lef
CORE_LIB_SLOW ?= $(CORE_VIEWS)/mti_core_slow.lib
CORE_LIB_FAST ?= $(CORE_VIEWS)/mti_core_fast.lib
CORE_LIB_TYPICAL ?= $(CORE_VIEWS)/mti_core_typical.lib
CORE_GDS ?= $(CORE_VIEWS)/mti_core.gds
CORE_NETLIST ?= $(CORE_VIEWS)/mti_core.v
CORE_SPEF ?= $(CORE_VIEWS)/mti_core.spef
CORE_CHAINS ?= $(CORE_VIEWS)/scan_chains.txt
CORE_CLOCK ?= $(CORE_VIEWS)/mti_core_slow_clock.tsv

KIT_LYT := $(BUILD)/kit_layers.lyt
EXTRACTION := flow/common/extraction.tcl flow/common/rcx.tcl

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  KLAYOUT_TECH_FILE=$(abspath $(KIT_LYT)) \
  DESIGN_CONFIG=$(abspath flow/cluster/config.mk) WORK_HOME=$(abspath $(BUILD)) CLUSTER_BUILD=$(abspath $(BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=8 \
  CORE_LEF=$(abspath $(CORE_LEF)) CORE_LIB_SLOW=$(abspath $(CORE_LIB_SLOW)) \
  CORE_LIB_FAST=$(abspath $(CORE_LIB_FAST)) CORE_LIB_TYPICAL=$(abspath $(CORE_LIB_TYPICAL)) \
  CORE_GDS=$(abspath $(CORE_GDS)) CORE_CLOCK=$(abspath $(CORE_CLOCK)) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL" \
  $(ORFS_TOOL_VARS)

include flow/common/gds.mk

.PHONY: views synth floorplan place htree grt route final abstract clean
views: $(CORE_LEF) $(CORE_LIB_SLOW) $(CORE_LIB_TYPICAL) $(CORE_LIB_FAST) $(CORE_GDS) \
  $(CORE_NETLIST) $(CORE_SPEF) $(CORE_CHAINS) $(CORE_CLOCK)
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
htree: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb abstract
abstract: $(RESULTS)/mti_cluster.lef

$(CORE_VIEWS)/mti_core.gds: $(CORE_RESULTS)/6_final.gds
	mkdir -p $(CORE_VIEWS)
	cp $< $@

# The netlist, parasitics and chains go with the abstract, so that flat
# timing and the scan shift read the core that the cluster was built on.
$(CORE_VIEWS)/scan_chains.txt: $(CORE_REPORTS)/scan_chains.txt
	mkdir -p $(CORE_VIEWS)
	cp $< $@

$(CORE_VIEWS)/%: $(CORE_RESULTS)/%
	mkdir -p $(CORE_VIEWS)
	cp $< $@

# SYNTHESIS
$(NETLIST): $(CLUSTER_SYNTH_INPUTS) $(CORE_LIB_SLOW)
	$(call run_cluster_synthesis,$(SYNTH_DIR),$(CORE_LIB_SLOW))

# Every core view is copied before the flow starts, since its stages read
# them by name.
$(RESULTS)/1_synth.odb: $(NETLIST) flow/cluster/config.mk $(C)/cluster_flow.sdc $(C)/cluster_func.sdc \
    $(C)/cluster_budgets.tcl \
    $(CORE_LEF) $(CORE_LIB_SLOW) $(CORE_LIB_TYPICAL) $(CORE_LIB_FAST) $(CORE_GDS) $(CORE_NETLIST) $(CORE_SPEF) \
    $(CORE_CHAINS) $(CORE_CLOCK)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(C)/cluster_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN
$(FLOORPLAN_DIR)/footprint.tcl: flow/cluster/floorplan.py $(CORE_LEF) $(NETLIST)
	python3 flow/cluster/floorplan.py --lef $(CORE_LEF) --netlist $(NETLIST) --out $(FLOORPLAN_DIR)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_DIR)/footprint.tcl flow/cluster/pdn.tcl \
    flow/cluster/bumps.tcl flow/cluster/post_floorplan.tcl
	$(ORFS) do-floorplan

# PLACEMENT
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/cluster/post_global_place.tcl flow/cluster/scan_stitch.tcl \
    flow/common/spares.tcl flow/cluster/spares.tsv
	$(ORFS) do-place

# CLOCK TREE
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cluster/htree.tcl flow/cluster/clock_report.tcl \
    flow/cluster/fastroute.tcl tools/cluster/trunk_routing.tcl $(C)/cluster_func.sdc $(C)/cluster_flow.sdc \
    $(C)/cluster_budgets.tcl
	$(ORFS) htree do-4_cts

# GLOBAL ROUTE
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/cluster/fastroute.tcl tools/cluster/trunk_routing.tcl
	$(ORFS) do-5_1_grt

# DETAILED ROUTE, FILL, CLOCK BALANCE AND PORT BUDGET PADS
# The tree is balanced again on the detailed routes, by a change of
# threshold voltage that moves no wire. Then the cores' outputs that the
# spine's registers capture too late for the cores' hold budget get pads on
# the spine's side, and only their nets are routed again.
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/cluster/clock_balance.tcl flow/cluster/clock_report.tcl \
    flow/cluster/port_pads.tcl flow/cluster/fastroute.tcl flow/cluster/config.mk $(CORE_CLOCK) $(EXTRACTION)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) RUN_LOG_NAME_STEM=5_4_clock_balance run RUN_SCRIPT=$(abspath flow/cluster/clock_balance.tcl)
	$(ORFS) RUN_LOG_NAME_STEM=5_5_port_pads run RUN_SCRIPT=$(abspath flow/cluster/port_pads.tcl) \
	  || { rm -f $@; exit 1; }

# The balance stage on a copy of the unbalanced cluster whose clk_column_1
# has no slower threshold voltage must stop, and say so.
BALANCE_FAULT := $(BUILD)/results/asap7/cluster/balance_fault
.PHONY: balance-fault
balance-fault: $(RESULTS)/5_route.odb
	rm -rf $(BALANCE_FAULT) && mkdir -p $(BALANCE_FAULT)
	$(ORFS) FLOW_VARIANT=balance_fault RUN_LOG_NAME_STEM=fault_copy \
	  BALANCE_SOURCE=$(abspath $(RESULTS)/5_route_unbalanced.odb) run RUN_SCRIPT=$(abspath tests/flow/balance_fault.tcl)
	if $(ORFS) FLOW_VARIANT=balance_fault RUN_LOG_NAME_STEM=fault_balance run \
	    RUN_SCRIPT=$(abspath flow/cluster/clock_balance.tcl) > $(BALANCE_FAULT)/balance.log 2>&1; then \
	  echo "balance-fault: the stage passed a buffer that it cannot slow"; exit 1; fi
	grep 'clock balance: clk_column_1 (BUFx[0-9a-z]*_ASAP7_75t_R) has no slower threshold voltage' $(BALANCE_FAULT)/balance.log
	@echo "balance-fault: the stage stopped on the buffer that it cannot slow, as it must"

# HOLD REPAIR
# The last hold repair, on the flow's own extraction of the padded layout. The
# stage keeps its input as 5_route_before_hold.odb and writes 5_route.odb.
REPORTS := $(BUILD)/reports/asap7/cluster/base
.PHONY: hold
hold: $(REPORTS)/5_6_hold_repair.rpt

$(REPORTS)/5_6_hold_repair.rpt: $(RESULTS)/5_route.odb flow/common/hold_repair.tcl flow/common/corner_modes.tcl $(EXTRACTION) flow/cluster/fastroute.tcl \
    flow/cluster/config.mk tools/flow.mk $(C)/cluster_func.sdc $(C)/cluster_flow.sdc $(C)/cluster_budgets.tcl \
    $(CORE_CLOCK)
	$(ORFS) RUN_LOG_NAME_STEM=5_6_hold_repair run RUN_SCRIPT=$(abspath flow/common/hold_repair.tcl) \
	  || { rm -f $@; exit 1; }

# REPORTS AND GDS
# The eight cores are merged from the core's own GDS.
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(REPORTS)/5_6_hold_repair.rpt $(CORE_GDS) \
    flow/cluster/pre_final_report.tcl flow/cluster/post_final_report.tcl flow/cluster/clock_report.tcl $(KIT_LYT) \
    $(EXTRACTION)
	$(ORFS) do-finish do-gds

# HAND-OFF VIEWS
# The core's script writes them, each corner's Liberty in a session of its
# own and from the SDC without its driving cells.
$(RESULTS)/mti_cluster.lef: $(RESULTS)/6_final.odb flow/core/abstract.tcl $(C)/cluster_func.sdc
	grep -v set_driving_cell $(C)/cluster_func.sdc > $(BUILD)/abstract_func.sdc
	for corner in slow typical fast; do \
	  $(ORFS) ABSTRACT_CORNER=$$corner ABSTRACT_SDC=$(abspath $(BUILD)/abstract_func.sdc) \
	    CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/core/abstract.tcl) || exit 1; \
	done

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(SYNTH_DIR) $(FLOORPLAN_DIR)
