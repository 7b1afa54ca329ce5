# Paths count from the project root, where the flow is started.
export CORE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
# The speed grade's constraints, from the project root (constraints/1g0 for
# the 1.0 GHz grade).
export MTI_CONSTRAINTS ?= constraints

# DESIGN
export DESIGN_NAME = mti_core
export DESIGN_NICKNAME = core
export PLATFORM = asap7
export VERILOG_FILES = $(CORE_ROOT)/rtl/core/mti_core.sv
export SDC_FILE = $(CORE_ROOT)/$(MTI_CONSTRAINTS)/core_flow.sdc
export CORE_SDC = $(SDC_FILE)

# LIBRARIES
# LVT comes first, so taps, ties, fill and hold buffers are LVT. Synthesis
# mixes all three thresholds at the slow corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical only for the abstract's third view, which sign-off's typical
# corner reads at the cluster.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# 3520 sites by 352 rows: 54% once taps, tree and repair are in.
export DIE_AREA = 0 0 190.08 95.04
export CORE_AREA = 0 0 190.08 95.04
export MACRO_PLACEMENT_TCL = $(CORE_ROOT)/flow/core/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export IO_CONSTRAINTS = $(CORE_ROOT)/flow/core/pins.tcl
export PDN_TCL = $(CORE_ROOT)/flow/core/pdn.tcl
export POST_FLOORPLAN_TCL = $(CORE_ROOT)/flow/core/post_floorplan.tcl
export POST_PDN_TCL = $(CORE_ROOT)/flow/core/post_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M3
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(CORE_ROOT)/flow/core/post_global_place.tcl
export SCAN_PORT_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export TNS_END_PERCENT = 100
# Repair must not take out the buffers that sit at every port.
export SKIP_BUFFER_REMOVAL = 1

# CLOCK TREE
# Timing is repaired in the hook, after the SDC is read again with the tree
# built, so that the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CORE_ROOT)/flow/core/pre_cts.tcl
export POST_CTS_TCL = $(CORE_ROOT)/flow/core/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 \
  -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12_ASAP7_75t_SL
# Hold is repaired with this margin at every stage that repairs, last after
# routing on sign-off's extraction (flow/common/hold_repair.tcl). Its final
# SPEF is sign-off's byte for byte, and the stage's own two-corner session
# read the worst hold endpoint at most 0.82 ps better than sign-off at both
# grades (run 49), a gap that moved by 0.77 ps between the grades, so 2 ps.
export HOLD_SLACK_MARGIN = 2
export SETUP_SLACK_MARGIN = 0


# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(CORE_ROOT)/flow/core/post_final_report.tcl
