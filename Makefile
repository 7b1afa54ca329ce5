SHELL := bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
SIGNOFF := signoff run -j $(THREADS)

# SPEED GRADE
# The 937.5 MHz grade is the design as released, built into build/ and
# signed off by signoff/core.toml and signoff/cluster.toml. GRADE=1g0 builds
# the 1.0 GHz grade of the same RTL (specification, Speed grades) into
# build/1g0, with the constraints in constraints/1g0 and the sign-off
# configurations signoff/core_1g0.toml and signoff/cluster_1g0.toml, which
# scripts/grade_constraints.py writes.
GRADE ?=
ifeq ($(GRADE),)
B := build
GRADE_SUFFIX :=
else ifeq ($(GRADE),1g0)
B := build/1g0
GRADE_SUFFIX := _1g0
else
$(error no speed grade '$(GRADE)': the grades are the default (937.5 MHz) and 1g0)
endif
export MTI_GRADE := $(GRADE)
export MTI_CONSTRAINTS := $(if $(GRADE),constraints/$(GRADE),constraints)
SIGNOFF_CORE := signoff/core$(GRADE_SUFFIX).toml
SIGNOFF_CLUSTER := signoff/cluster$(GRADE_SUFFIX).toml
SIGNOFF_CORE_NAME := core$(GRADE_SUFFIX)
SIGNOFF_CLUSTER_NAME := cluster$(GRADE_SUFFIX)

.PHONY: all check ci lint model cases grade-constraints bench mutants coverage \
  core core-place cluster cluster-place cluster-synth htree views early floorplan-check \
  floorplan-check-final floorplan-faults scan-shift scan-faults \
  floorplan-check-cluster floorplan-faults-cluster scan-shift-cluster scan-faults-cluster \
  signoff signoff-core signoff-cluster release-bars \
  release-bars-core release-bars-cluster clean

all: core cluster views

# RTL AND MODEL
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/cluster.json"))["files"]))') \
	  tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv --top-module mti_cluster

model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py
	git diff --exit-code tests/cases

# The grades' constraints and configurations are generated from the
# released ones and must match them.
grade-constraints:
	python3 scripts/grade_constraints.py --check
	rm -rf $(B)/grade_fault && mkdir -p $(B)/grade_fault
	cp -r constraints signoff scripts $(B)/grade_fault/
	sed -i 's/-period 1000 /-period 1010 /' $(B)/grade_fault/constraints/1g0/core_func.sdc
	if (cd $(B)/grade_fault && python3 scripts/grade_constraints.py --check); then \
	  echo "grade-constraints: a grade's SDC with another period passed the check"; exit 1; fi
	@echo "grade-constraints: the check failed on a grade's SDC with another period, as it must"

# SIMULATION
bench:
	$(SIGNOFF) $(SIGNOFF_CORE) --only lock,design,bench --out build/signoff/$(SIGNOFF_CORE_NAME).bench
	$(SIGNOFF) $(SIGNOFF_CLUSTER) --only lock,design,bench --out build/signoff/$(SIGNOFF_CLUSTER_NAME).bench

mutants:
	$(SIGNOFF) $(SIGNOFF_CORE) --only mutants --out build/signoff/$(SIGNOFF_CORE_NAME).mutants
	$(SIGNOFF) $(SIGNOFF_CLUSTER) --only mutants --out build/signoff/$(SIGNOFF_CLUSTER_NAME).mutants

coverage:
	$(SIGNOFF) $(SIGNOFF_CORE) --only coverage --out build/signoff/$(SIGNOFF_CORE_NAME).coverage
	$(SIGNOFF) $(SIGNOFF_CLUSTER) --only coverage --out build/signoff/$(SIGNOFF_CLUSTER_NAME).coverage

# LAYOUT
CORE_FLOW := $(MAKE) -f flow/core/Makefile BUILD=$(B)/core
CLUSTER_FLOW := $(MAKE) -f flow/cluster/Makefile BUILD=$(B)/cluster \
  CORE_RESULTS=$(B)/core/results/asap7/core/base CORE_REPORTS=$(B)/core/reports/asap7/core/base

core:
	$(CORE_FLOW) final abstract

core-place:
	$(CORE_FLOW) place

cluster: core
	$(CLUSTER_FLOW) final

cluster-place: core
	$(CLUSTER_FLOW) place

htree: core
	$(CLUSTER_FLOW) htree

.PHONY: clock-balance-fault
clock-balance-fault: cluster
	$(CLUSTER_FLOW) balance-fault

cluster-synth: core
	$(CLUSTER_FLOW) views synth

views: core cluster
	CORE_RESULTS=$(B)/core/results/asap7/core/base CLUSTER_RESULTS=$(B)/cluster/results/asap7/cluster/base \
	  scripts/collect_views.sh $(B)/views

early: def-core-place cluster-synth
	$(SIGNOFF) $(SIGNOFF_CORE) --early $(B)/core/results/asap7/core/base/3_place.def
	$(SIGNOFF) $(SIGNOFF_CLUSTER) --early $(B)/cluster/synth/mti_cluster.v

CORE_RESULTS := $(B)/core/results/asap7/core/base
CORE_CHAINS := $(B)/core/reports/asap7/core/base/scan_chains.txt

floorplan-check: def-core-place
	python3 scripts/check_floorplan.py core $(CORE_RESULTS)/3_place.def flow/core/config.mk $(CORE_CHAINS)

floorplan-check-final: core
	python3 scripts/check_floorplan.py core $(CORE_RESULTS)/6_final.def flow/core/config.mk $(CORE_CHAINS)

floorplan-faults: core
	python3 tests/floorplan_faults.py

scan-shift: core
	python3 scripts/scan_shift.py $(CORE_RESULTS)/6_final.v $(CORE_CHAINS) $(B)/checks/scan --threads 4

scan-faults: core
	python3 tests/scan/scan_faults.py

CLUSTER_RESULTS := $(B)/cluster/results/asap7/cluster/base
CLUSTER_CHAINS := $(B)/cluster/reports/asap7/cluster/base/scan_chains.txt
CORE_VIEWS := $(B)/cluster/core_views

floorplan-check-cluster: cluster
	python3 scripts/check_floorplan.py cluster $(CLUSTER_RESULTS)/6_final.def flow/cluster/config.mk $(CLUSTER_CHAINS) \
	  --core-lef $(CORE_VIEWS)/mti_core.lef

floorplan-faults-cluster: cluster
	python3 tests/floorplan_faults.py --level cluster

scan-shift-cluster: cluster
	python3 scripts/scan_shift.py $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_CHAINS) $(B)/checks_cluster/scan \
	  --core-netlist $(CORE_VIEWS)/mti_core.v --core-chains $(CORE_VIEWS)/scan_chains.txt --threads 4

scan-faults-cluster: cluster
	python3 tests/scan/scan_faults.py --level cluster

clean:
	rm -rf build/core build/cluster build/signoff build/views build/views_fault build/xcheck build/flat \
	  build/latency build/formal build/power build/1g0

include tools/checks.mk
include scripts/checks.mk
include scripts/timing.mk
include scripts/latency.mk
include scripts/views.mk
include scripts/lanes.mk
include scripts/formal.mk
include scripts/power.mk

# CONTINUOUS INTEGRATION
ci: lint model cases grade-constraints lanes bench mutants coverage xcheck queue-latency bank-activity bank-activity-fault \
  core-place equivalence-core early floorplan-check

check: ci

# SIGN-OFF
OWN_CHECKS := xcheck queue-latency bank-activity bank-activity-fault floorplan-check-final floorplan-check-cluster scan-shift scan-shift-cluster \
  flat-timing flat-budget-fault targets views-check views-check-fault views-timing views-timing-fault htree-report htree-report-fault \
  clock-balance-fault hold-compare hold-compare-fault reference-offsets
# A speed grade's own checks are those of its layouts and views, and the
# H-tree's report; the RTL's checks are the same for every grade.
ifneq ($(GRADE),)
OWN_CHECKS := floorplan-check-final floorplan-check-cluster scan-shift scan-shift-cluster \
  flat-timing flat-budget-fault targets views-check views-check-fault views-timing views-timing-fault htree-report \
  htree-report-fault clock-balance-fault hold-compare hold-compare-fault reference-offsets
endif

# A release run adds SIGNOFF_FLAGS=--record, so that its figures go to
# runs/signoff.csv; a run with --release then holds later runs to them, and
# nothing may be open. The command takes the two in separate runs.
SIGNOFF_FLAGS ?=

signoff: all
	$(SIGNOFF) $(SIGNOFF_FLAGS) $(SIGNOFF_CORE)
	$(SIGNOFF) $(SIGNOFF_FLAGS) $(SIGNOFF_CLUSTER)
	$(MAKE) -k $(OWN_CHECKS)

# The H-tree's report of the routed cluster: the tree step's and the final
# report's figures, as the flow wrote them.
# The tree step's estimate must lie within HTREE_BOUND of the routed tree on
# sign-off's extraction, at every tap and in the insertion delay
# (specification, Clock). The fault case moves the routed insertion delay
# one ps beyond it.
HTREE_BOUND := 25
HTREE_ESTIMATE = $(B)/cluster/reports/asap7/cluster/base/4_htree.rpt
HTREE_ROUTED = $(B)/cluster/reports/asap7/cluster/base/6_clock.rpt
.PHONY: htree-report htree-report-fault
htree-report: cluster
	cat $(HTREE_ESTIMATE) $(HTREE_ROUTED)
	python3 scripts/htree_report.py $(HTREE_ESTIMATE) $(HTREE_ROUTED) --bound $(HTREE_BOUND)

htree-report-fault: cluster
	mkdir -p $(B)/htree_fault
	awk -v bound=$(HTREE_BOUND) 'FNR == NR && /^insertion delay/ { estimate = $$3 } FNR != NR { \
	  if (/^insertion delay/) { $$0 = sprintf("insertion delay %.1f", estimate + bound + 1) } print }' \
	  $(HTREE_ESTIMATE) $(HTREE_ROUTED) > $(B)/htree_fault/6_clock.rpt
	if python3 scripts/htree_report.py $(HTREE_ESTIMATE) $(B)/htree_fault/6_clock.rpt --bound $(HTREE_BOUND) \
	    > $(B)/htree_fault/judge.txt; then \
	  cat $(B)/htree_fault/judge.txt; echo "htree-report-fault: an insertion delay beyond the bound passed"; exit 1; fi
	grep '^HTREE REPORT FAIL: .* at insertion delay$$' $(B)/htree_fault/judge.txt
	@echo "htree-report-fault: the judgement failed on the insertion delay beyond the bound, as it must"

# RELEASE BARS
# After a recording run, on the same build: both levels again against the
# recorded figures, each into a folder of its own, so that the two may run
# side by side (make -j2).
release-bars: release-bars-core release-bars-cluster

release-bars-core:
	$(SIGNOFF) --release $(SIGNOFF_CORE) --out build/signoff/$(SIGNOFF_CORE_NAME).release

release-bars-cluster:
	$(SIGNOFF) --release $(SIGNOFF_CLUSTER) --out build/signoff/$(SIGNOFF_CLUSTER_NAME).release
