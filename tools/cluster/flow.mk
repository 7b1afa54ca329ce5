# SYNTHESIS
# The cluster's netlist, with the hardened core as a cell of its slow view.
# Both take an RTL folder, rtl unless named (the ECO names its patched copy).
cluster_synth_inputs = tools/cluster/synth.tcl $(sort $(wildcard $(1)/common/*.sv $(1)/cluster/*.sv)) \
  $(1)/core/mti_core.sv $(or $(MTI_CONSTRAINTS),constraints)/cluster_func.sdc
CLUSTER_SYNTH_INPUTS := $(call cluster_synth_inputs,rtl)

define run_cluster_synthesis
	mkdir -p $(1)
	MTI_RTL=$(3) gatesyn tools/cluster/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" $(1)/synth.log || true
endef

# TRUNK ROUTING
# The layout tool's own per-net layer and length settings for the H-tree's
# trunk, sourced by the cluster's global routing settings.
export TRUNK_ROUTING_TCL := $(abspath tools/cluster/trunk_routing.tcl)
