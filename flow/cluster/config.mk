CLUSTER_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(CLUSTER_DIR)/../..)
# The speed grade's constraints, from the project root (constraints/1g0 for
# the 1.0 GHz grade).
export MTI_CONSTRAINTS ?= constraints
export CLUSTER_BUILD ?= $(PROJECT_DIR)/build/cluster

# DESIGN
export DESIGN_NAME = mti_cluster
export DESIGN_NICKNAME = cluster
export PLATFORM = asap7
export WORK_HOME ?= $(CLUSTER_BUILD)

# CORE ABSTRACT
CORE_VIEWS ?= $(CLUSTER_BUILD)/core_views
export CORE_LEF ?= $(CORE_VIEWS)/mti_core.lef
export CORE_LIB_SLOW ?= $(CORE_VIEWS)/mti_core_slow.lib
export CORE_LIB_FAST ?= $(CORE_VIEWS)/mti_core_fast.lib
export ADDITIONAL_LEFS = $(CORE_LEF)
export ADDITIONAL_LIBS = $(CORE_LIB_SLOW)
export CORE_GDS ?= $(CORE_VIEWS)/mti_core.gds
export ADDITIONAL_GDS = $(CORE_GDS)

# CORNERS
# Flops and clock buffers take the first threshold voltage named. SLVT is
# read for the H-tree's trunk alone: the stock stages bar it by their
# dont-use list, and the tree and hold repair stages by this one.
export ASAP7_USE_VT = LVT RVT SLVT
export REPAIR_DONT_USE = *_ASAP7_75t_SL
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CORE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CORE_LIB_FAST)
# Typical only for the abstract's third view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CORE_LIB_TYPICAL)

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/$(MTI_CONSTRAINTS)/cluster_flow.sdc
export CLUSTER_SDC = $(SDC_FILE)

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(CLUSTER_BUILD)/synth/mti_cluster.v

# FLOORPLAN
FLOORPLAN_DIR = $(CLUSTER_BUILD)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/footprint.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CLUSTER_DIR)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_DIR)/bumps.tcl
export FASTROUTE_TCL = $(CLUSTER_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/$(MTI_CONSTRAINTS)/cluster_budgets.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(CLUSTER_DIR)/post_floorplan.tcl

# PLACEMENT
# The spine rows are less than a quarter full, so the density is set about
# twice that, to keep each unit's cells together.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_DIR)/post_global_place.tcl
# The stage's SDC has lost the core port budgets, which are read again.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/$(MTI_CONSTRAINTS)/cluster_budgets.tcl

# CLOCK TREE
# The H-tree replaces the flow's tree step: make place, then make htree, and
# the later stages start from the database it writes.
# Hold is repaired with this margin at every stage that repairs, last after
# routing and the port budget pads on sign-off's extraction
# (flow/common/hold_repair.tcl). Its final SPEF is sign-off's byte for byte,
# and the stage's own two-corner session read the worst hold endpoint at
# most 0.07 ps better than sign-off at both grades (run 49), so 1 ps.
export HOLD_SLACK_MARGIN = 1

# PORT BUDGET PADS
# After routing, a core output whose outside share of hold lies under the
# margin gets a pad.
export CORE_CLOCK ?= $(CORE_VIEWS)/mti_core_slow_clock.tsv
export PORT_PAD_MARGIN = 10
export PORT_PAD_CELL = BUFx2_ASAP7_75t_R

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis. The routed tree is reported from the extracted wires.
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(CLUSTER_DIR)/post_final_report.tcl

.PHONY: htree
htree:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(CLUSTER_DIR)/htree.tcl > $(LOG_DIR)/4_1_htree.log 2>&1 \
	  || (tail -40 $(LOG_DIR)/4_1_htree.log; exit 1)
	cat $(REPORTS_DIR)/4_htree.rpt
