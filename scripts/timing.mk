.PHONY: timing-summary

# TIMING SUMMARY OF THE NEIGHBOUR PATHS
# Flat timing of the routed layouts in TIMING_CORE and TIMING_CLUSTER, written
# to TIMING_OUT and generated into TIMING_DOC.
ifndef LAYOUT_TOOL
include tools/flow.mk
endif
FLAT_TIMER ?= $(LAYOUT_TOOL) -no_init -no_splash -threads 1 -exit
TIMING_CORE ?= $(B)/core
TIMING_CLUSTER ?= $(B)/cluster
TIMING_OUT ?= $(B)/flat
TIMING_DOC ?= doc/timing_summary$(GRADE_SUFFIX).rst
# The cluster's parasitics are sign-off's extraction, so sign-off runs first.
TIMING_CLUSTER_SPEF ?= build/signoff/$(SIGNOFF_CLUSTER_NAME)/parasitics/SS.spef

timing-summary:
	FLAT_TIMER="$(FLAT_TIMER)" scripts/flat_timing.sh --core $(TIMING_CORE) --cluster $(TIMING_CLUSTER) \
	  --cluster-spef $(TIMING_CLUSTER_SPEF) --constraints $(MTI_CONSTRAINTS) --doc $(TIMING_DOC) $(TIMING_OUT)

# BUDGET FAULT
# The same layouts against core outputs whose minimum output delay is raised
# from 0 to 60 ps, more than the smallest output margin of any build so far
# (15 ps no longer was at 1.0 GHz in release 1.4), so flat timing must fail
# on pins outside their budget.
FAULT_OUT ?= $(B)/flat_fault
.PHONY: flat-budget-fault
flat-budget-fault:
	rm -rf $(FAULT_OUT)
	mkdir -p $(FAULT_OUT)/sdc
	sed 's/-min 0 \$$data_out/-min 60 $$data_out/' $(MTI_CONSTRAINTS)/core_common.tcl > $(FAULT_OUT)/sdc/core_common.tcl
	! cmp -s $(MTI_CONSTRAINTS)/core_common.tcl $(FAULT_OUT)/sdc/core_common.tcl
	for mode in func shift; do \
	  sed 's|$(MTI_CONSTRAINTS)/core_common.tcl|$(FAULT_OUT)/sdc/core_common.tcl|' $(MTI_CONSTRAINTS)/core_$$mode.sdc \
	    > $(FAULT_OUT)/sdc/core_$$mode.sdc; \
	done
	if FLAT_BUDGET_SDC_DIR=$(FAULT_OUT)/sdc FLAT_TIMER="$(FLAT_TIMER)" scripts/flat_timing.sh \
	    --core $(TIMING_CORE) --cluster $(TIMING_CLUSTER) --cluster-spef $(TIMING_CLUSTER_SPEF) \
	    --constraints $(MTI_CONSTRAINTS) $(FAULT_OUT)/flat > $(FAULT_OUT)/flat.log 2>&1; then \
	  echo "flat-budget-fault: flat timing passed with the raised budget"; exit 1; \
	fi
	grep -q 'port_pins_over [1-9]' $(FAULT_OUT)/flat.log
	grep 'port_pins_over' $(FAULT_OUT)/flat.log
	@echo "flat-budget-fault: flat timing failed on pins outside the raised budget, as it must"

# HOLD: THE FLOW AGAINST SIGN-OFF
# Each level's worst hold endpoints of sign-off's extraction, timed again in
# the flow's own extraction of the final layout, the layout of the flow's last
# hold repair, and in the router's estimate after global routing for
# comparison. The flow's hold margin must cover the final extraction's gap at
# every register pin. The fault case takes the core's table and makes the
# final extraction better than sign-off by 1 ps more than the margin at its
# first register pin, which must fail the judgement at that pin alone.
HOLD_OUT ?= $(B)/hold
hold_margin = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/$(1)/config.mk)
.PHONY: hold-compare hold-compare-fault
HOLD_LEVELS := core cluster
HOLD_FAULT_LEVEL := $(firstword $(HOLD_LEVELS))

# The cluster's ports are judged too: the flow's final extraction may read
# no more than HOLD_PORT_BOUND more hold slack at a port than sign-off, both
# counted from sign-off's reference registers. Since the flow extracts as
# sign-off does, it read 0.00 ps more at every port of both levels at both
# grades (run 49). The bound is the cluster's hold margin, so that a port
# that the flow leaves at the margin cannot fail sign-off unseen. The core's
# ports are compared and not judged.
HOLD_PORT_BOUND := 1

hold-compare:
	for level in $(HOLD_LEVELS); do \
	  HOLD_TIMER="$(FLAT_TIMER)" scripts/hold_compare.sh $$level $(B) build/signoff/$${level}$(GRADE_SUFFIX) \
	    $(MTI_CONSTRAINTS) $(HOLD_OUT)/$$level || exit 1; \
	done
	for level in $(HOLD_LEVELS); do \
	  scripts/hold_compare.sh --judge $(HOLD_OUT)/$$level $$(sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/$$level/config.mk) \
	    $$([ $$level = cluster ] && echo $(HOLD_PORT_BOUND)) || status=1; \
	done; exit $${status:-0}

hold-compare-fault:
	rm -rf $(HOLD_OUT)/fault
	mkdir -p $(HOLD_OUT)/fault
	awk -F'\t' -v OFS='\t' -v margin=$(call hold_margin,$(HOLD_FAULT_LEVEL)) \
	  'NR > 1 && !done && $$1 ~ /\// { $$3 = sprintf("%.2f", $$2 + margin + 1); $$5 = sprintf("%.2f", margin + 1); done = 1 } \
	   { print } END { if (!done) exit 1 }' $(HOLD_OUT)/$(HOLD_FAULT_LEVEL)/compare.tsv > $(HOLD_OUT)/fault/compare.tsv
	if scripts/hold_compare.sh --judge $(HOLD_OUT)/fault $(call hold_margin,$(HOLD_FAULT_LEVEL)) > $(HOLD_OUT)/fault/judge.txt; then \
	  cat $(HOLD_OUT)/fault/judge.txt; echo "hold-compare-fault: a pin 1 ps beyond the margin passed"; exit 1; fi
	cat $(HOLD_OUT)/fault/judge.txt
	grep -q '^HOLD MARGIN FAIL: at 1 of ' $(HOLD_OUT)/fault/judge.txt
	@echo "hold-compare-fault: the judgement failed at the one pin beyond the margin, as it must"
	rm -rf $(HOLD_OUT)/port_fault
	mkdir -p $(HOLD_OUT)/port_fault
	cp $(HOLD_OUT)/cluster/compare.tsv $(HOLD_OUT)/port_fault/compare.tsv
	awk -F'\t' -v OFS='\t' -v bound=$(HOLD_PORT_BOUND) \
	  'NR > 1 && !done && $$5 != "untimed" { $$4 = sprintf("%.2f", $$3 + bound + 1); $$5 = sprintf("%.2f", bound + 1); done = 1 } \
	   { print } END { if (!done) exit 1 }' $(HOLD_OUT)/cluster/ports_FF.tsv > $(HOLD_OUT)/port_fault/ports_FF.tsv
	# the register pins pass under a margin of 1000 ps, so that only the port can fail
	if scripts/hold_compare.sh --judge $(HOLD_OUT)/port_fault 1000 $(HOLD_PORT_BOUND) > $(HOLD_OUT)/port_fault/judge.txt; then \
	  cat $(HOLD_OUT)/port_fault/judge.txt; echo "hold-compare-fault: a port 1 ps beyond the bound passed"; exit 1; fi
	cat $(HOLD_OUT)/port_fault/judge.txt
	grep -q '^PORT HOLD MARGIN FAIL: at 1 of ' $(HOLD_OUT)/port_fault/judge.txt
	grep -q '^HOLD MARGIN PASS' $(HOLD_OUT)/port_fault/judge.txt
	@echo "hold-compare-fault: the port judgement failed at the one port beyond the bound, as it must"

# THE PORT BUDGETS' REFERENCE REGISTER IN EACH FLOW SESSION
# Each session that reads the SDC (hold repair and abstract at both levels,
# clock balance and port pads at the cluster) probed on the database it was
# given: the reference register that it picks before any parasitics, the one
# it would pick with them, and how far each lies from the wired mean
# (scripts/reference_offsets.sh).
REF_OUT ?= $(B)/reference_offsets
.PHONY: reference-offsets
reference-offsets:
	REF_TIMER="$(FLAT_TIMER)" scripts/reference_offsets.sh core $(B)/core/results/asap7/core/base $(CORE_VIEWS) \
	  $(MTI_CONSTRAINTS) $(REF_OUT)
	REF_TIMER="$(FLAT_TIMER)" scripts/reference_offsets.sh cluster $(B)/cluster/results/asap7/cluster/base $(CORE_VIEWS) \
	  $(MTI_CONSTRAINTS) $(REF_OUT)
