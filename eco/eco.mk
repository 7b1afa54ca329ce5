include tools/cluster/flow.mk

.PHONY: eco-sources eco-model eco-lint eco-synth eco-configs

# PATCHED SOURCES
# The base's RTL, testbench, model and cases stay as released, so that make
# rebuilds base 1.4. The ECO's changes are patches, applied to a copy that
# both speed grades share. A hunk that does not apply exactly stops the build.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch $(wildcard eco/tb.patch)
ECO_ORIGINALS := $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*')
ECO_STAMP := $(ECO_SRC)/.patched

eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# The copied files are made by the stamp's rule.
$(ECO_SRC)/rtl/%: | $(ECO_STAMP) ;

eco-model: $(ECO_STAMP)
	python3 $(ECO_SRC)/model/test_model.py

eco-lint: $(ECO_STAMP)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/cluster_eco.json"))["files"]))') \
	  $(ECO_SRC)/tb/models/ICGx2_ASAP7_75t_R.sv $(ECO_SRC)/tb/models/fakeram_256x64.sv --top-module mti_cluster

# SYNTHESIS OF THE PATCHED CLUSTER
# The same script, constraints and core view as the base's cluster, into the
# grade's build folder. The sign-off configurations compare the ECO's layout
# with this netlist.
ECO_SYNTH := $(B)/eco/synth
ECO_NETLIST := $(ECO_SYNTH)/mti_cluster.v
ECO_CORE_LIB ?= $(B)/cluster/core_views/mti_core_slow.lib

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) $(call cluster_synth_inputs,$(ECO_SRC)/rtl) $(ECO_CORE_LIB)
	$(call run_cluster_synthesis,$(ECO_SYNTH),$(ECO_CORE_LIB),$(ECO_SRC)/rtl)

# CONFIGURATIONS
# The ECO's design descriptions and sign-off configurations are generated
# from the base's and must match. The fault case puts write data bit 11 back
# among the unread inputs of one of them.
eco-configs:
	python3 scripts/eco_configs.py --check
	rm -rf $(B)/eco_fault && mkdir -p $(B)/eco_fault
	mkdir -p $(B)/eco_fault/eco
	cp -r designs signoff scripts $(B)/eco_fault/
	cp eco/tb_tests.txt $(B)/eco_fault/eco/
	sed -i 's/names = \["apb_wdata\[12\]"/names = ["apb_wdata[11]", "apb_wdata[12]"/' $(B)/eco_fault/signoff/cluster_eco.toml
	grep -q '"apb_wdata\[11\]"' $(B)/eco_fault/signoff/cluster_eco.toml
	if (cd $(B)/eco_fault && python3 scripts/eco_configs.py --check) > $(B)/eco_fault/check.log 2>&1; then \
	  echo "eco-configs: a configuration that allows apb_wdata[11] unread passed the check"; exit 1; fi
	cat $(B)/eco_fault/check.log
	grep -q "signoff/cluster_eco.toml differs" $(B)/eco_fault/check.log
	@echo "eco-configs: the check failed on a configuration that allows apb_wdata[11] unread, as it must"
