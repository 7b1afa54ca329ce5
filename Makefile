SHELL := bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
SIGNOFF := signoff run -j $(THREADS)

.PHONY: all check ci lint model cases bench mutants coverage \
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

# SIMULATION
bench:
	$(SIGNOFF) signoff/core.toml --only lock,design,bench --out build/signoff/core.bench
	$(SIGNOFF) signoff/cluster.toml --only lock,design,bench --out build/signoff/cluster.bench

mutants:
	$(SIGNOFF) signoff/core.toml --only mutants --out build/signoff/core.mutants
	$(SIGNOFF) signoff/cluster.toml --only mutants --out build/signoff/cluster.mutants

coverage:
	$(SIGNOFF) signoff/core.toml --only coverage --out build/signoff/core.coverage
	$(SIGNOFF) signoff/cluster.toml --only coverage --out build/signoff/cluster.coverage

# LAYOUT
core:
	$(MAKE) -f flow/core/Makefile final abstract

core-place:
	$(MAKE) -f flow/core/Makefile place

cluster: core
	$(MAKE) -f flow/cluster/Makefile final

cluster-place: core
	$(MAKE) -f flow/cluster/Makefile place

htree: core
	$(MAKE) -f flow/cluster/Makefile htree

cluster-synth: core
	$(MAKE) -f flow/cluster/Makefile views synth

views: core cluster
	scripts/collect_views.sh build/views

early: def-core-place cluster-synth
	$(SIGNOFF) signoff/core.toml --early build/core/results/asap7/core/base/3_place.def
	$(SIGNOFF) signoff/cluster.toml --early build/cluster/synth/mti_cluster.v

CORE_RESULTS := build/core/results/asap7/core/base
CORE_CHAINS := build/core/reports/asap7/core/base/scan_chains.txt

floorplan-check: def-core-place
	python3 scripts/check_floorplan.py core $(CORE_RESULTS)/3_place.def flow/core/config.mk $(CORE_CHAINS)

floorplan-check-final: core
	python3 scripts/check_floorplan.py core $(CORE_RESULTS)/6_final.def flow/core/config.mk $(CORE_CHAINS)

floorplan-faults: core
	python3 tests/floorplan_faults.py

scan-shift: core
	python3 scripts/scan_shift.py $(CORE_RESULTS)/6_final.v $(CORE_CHAINS) build/checks/scan --threads 4

scan-faults: core
	python3 tests/scan/scan_faults.py

CLUSTER_RESULTS := build/cluster/results/asap7/cluster/base
CLUSTER_CHAINS := build/cluster/reports/asap7/cluster/base/scan_chains.txt
CORE_VIEWS := build/cluster/core_views

floorplan-check-cluster: cluster
	python3 scripts/check_floorplan.py cluster $(CLUSTER_RESULTS)/6_final.def flow/cluster/config.mk $(CLUSTER_CHAINS)

floorplan-faults-cluster: cluster
	python3 tests/floorplan_faults.py --level cluster

scan-shift-cluster: cluster
	python3 scripts/scan_shift.py $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_CHAINS) build/checks_cluster/scan \
	  --core-netlist $(CORE_VIEWS)/mti_core.v --core-chains $(CORE_VIEWS)/scan_chains.txt --threads 4

scan-faults-cluster: cluster
	python3 tests/scan/scan_faults.py --level cluster

clean:
	rm -rf build/core build/cluster build/signoff build/views build/views_fault build/xcheck build/flat \
	  build/latency build/formal build/power

include tools/checks.mk
include scripts/checks.mk
include scripts/timing.mk
include scripts/latency.mk
include scripts/views.mk
include scripts/lanes.mk
include scripts/formal.mk
include scripts/power.mk

# CONTINUOUS INTEGRATION
ci: lint model cases lanes bench mutants coverage xcheck queue-latency bank-activity bank-activity-fault \
  core-place equivalence-core early floorplan-check

check: ci

# SIGN-OFF
OWN_CHECKS := xcheck queue-latency bank-activity bank-activity-fault floorplan-check-final floorplan-check-cluster scan-shift scan-shift-cluster \
  flat-timing flat-budget-fault targets views-check views-check-fault

# A release run adds SIGNOFF_FLAGS=--record, so that its figures go to
# runs/signoff.csv; a run with --release then holds later runs to them, and
# nothing may be open. The command takes the two in separate runs.
SIGNOFF_FLAGS ?=

signoff: all
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/core.toml
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/cluster.toml
	$(MAKE) -k $(OWN_CHECKS)

# RELEASE BARS
# After a recording run, on the same build: both levels again against the
# recorded figures, each into a folder of its own, so that the two may run
# side by side (make -j2).
release-bars: release-bars-core release-bars-cluster

release-bars-core:
	$(SIGNOFF) --release signoff/core.toml --out build/signoff/core.release

release-bars-cluster:
	$(SIGNOFF) --release signoff/cluster.toml --out build/signoff/cluster.release
