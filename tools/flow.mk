# Synthesis is gatesyn, placement and routing laypnr, on the stock
# OpenROAD-flow-scripts stages.

# LAYOUT TOOL
LAYOUT_TOOL := $(shell command -v laypnr)
ORFS_TOOL_VARS := OPENROAD_EXE=$(LAYOUT_TOOL)
# The post-route hold repair pads only endpoints under the margin; by
# default laypnr's repair_timing -hold also pads endpoints that meet it, by
# about 10 ps (1,055 buffers where 47 served on release 1.3's core).
export HOLD_REPAIR_ARGS := -hold_missed_only

# SYNTHESIS
# One run of the script reads the RTL, the slow-corner libraries and the
# functional SDC and writes the netlist and its reports into the folder.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT) $(sort $(wildcard rtl/common/*.sv rtl/core/*.sv)) \
  $(or $(MTI_CONSTRAINTS),constraints)/core_func.sdc $(or $(MTI_CONSTRAINTS),constraints)/core_common.tcl

define run_synthesis
	mkdir -p $(1)
	gatesyn tools/synth.tcl $(1) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" $(1)/synth.log
endef
