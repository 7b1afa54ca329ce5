.PHONY: views-check views-check-fault pictures

VIEWS ?= $(B)/views
VIEWS_CORE_RESULTS ?= $(B)/core/results/asap7/core/base
VIEWS_CLUSTER_RESULTS ?= $(B)/cluster/results/asap7/cluster/base
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# CROSS-CHECK OF THE VIEWS
# LEF and Liberty as OpenROAD reads them, GDS as KLayout reads it, each
# against the other views, the level's final DEF and its sign-off GDS.
# make views writes them.
VIEWS_LAYOUTS = --def core=$(VIEWS_CORE_RESULTS)/6_final.def --gds core=$(VIEWS_CORE_RESULTS)/6_final.gds \
  --def cluster=$(VIEWS_CLUSTER_RESULTS)/6_final.def --gds cluster=$(VIEWS_CLUSTER_RESULTS)/6_final.gds

# The grade's clk period, which the functional SDC views must carry.
VIEWS_PERIOD_PS := $(if $(GRADE),1000,1066.7)

# The delivered core views must also be those that the cluster's flow read
# (scripts/views_match.sh).
views-check:
	status=0; \
	$(VIEWS_PYTHON) scripts/check_views.py $(VIEWS) $(VIEWS_LAYOUTS) --clk-period-ps $(VIEWS_PERIOD_PS) || status=1; \
	scripts/views_match.sh $(VIEWS) $(CORE_VIEWS) || status=1; exit $$status

# Damaged copies of each level's views must fail, on every line that
# tests/views/LEVEL_fault.expected names. The core gets a stale LEF, a slow
# Liberty view that lost a pin, a typical one with the cells' area as the
# abstract wrote it, a GDS with a layer outside the kit and a wire beyond
# the outline, and a functional SDC at a 1.2 ns clock. The cluster gets a
# LEF whose fout0_data[3] is one pitch off its west partner.
VIEWS_FAULT ?= $(B)/views_fault

views-check-fault:
	rm -rf $(VIEWS_FAULT)
	for level in core cluster; do \
	  mkdir -p $(VIEWS_FAULT)/$$level; \
	  for file in $(abspath $(VIEWS))/mti_*; do ln -s $$file $(VIEWS_FAULT)/$$level/; done; \
	done
	rm $(VIEWS_FAULT)/core/mti_core.lef $(VIEWS_FAULT)/core/mti_core_slow.lib $(VIEWS_FAULT)/core/mti_core_typical.lib \
	  $(VIEWS_FAULT)/core/mti_core.gds $(VIEWS_FAULT)/cluster/mti_cluster.lef $(VIEWS_FAULT)/core/mti_core_func.sdc
	sed 's/^\(create_clock -name clk -period \)[0-9.]*/\11200.0000/' $(VIEWS)/mti_core_func.sdc > $(VIEWS_FAULT)/core/mti_core_func.sdc
	sed -f tests/views/core_lef.sed $(VIEWS)/mti_core.lef > $(VIEWS_FAULT)/core/mti_core.lef
	sed -f tests/views/core_slow_lib.sed $(VIEWS)/mti_core_slow.lib > $(VIEWS_FAULT)/core/mti_core_slow.lib
	cp $(VIEWS_CORE_RESULTS)/mti_core_typical.lib $(VIEWS_FAULT)/core/
	$(VIEWS_PYTHON) tests/views/damage_gds.py $(VIEWS)/mti_core.gds $(VIEWS_FAULT)/core/mti_core.gds
	sed -f tests/views/cluster_lef.sed $(VIEWS)/mti_cluster.lef > $(VIEWS_FAULT)/cluster/mti_cluster.lef
	for level in core cluster; do \
	  if $(VIEWS_PYTHON) scripts/check_views.py $(VIEWS_FAULT)/$$level --level $$level $(VIEWS_LAYOUTS) \
	      --clk-period-ps $(VIEWS_PERIOD_PS) \
	      > $(VIEWS_FAULT)/$$level/check.txt; then \
	    echo "views-check-fault: the damaged $$level views passed"; exit 1; \
	  fi; \
	  while read -r line; do \
	    grep -qF -- "$$line" $(VIEWS_FAULT)/$$level/check.txt || { echo "views-check-fault: no line '$$line'"; exit 1; }; \
	  done < tests/views/$${level}_fault.expected; \
	  grep '^FAIL' $(VIEWS_FAULT)/$$level/check.txt; \
	done
	rm -rf $(VIEWS_FAULT)/read && cp -r $(CORE_VIEWS) $(VIEWS_FAULT)/read
	sed -i '0,/^ *capacitance : /s/^\( *capacitance : \)[0-9.]*/\10.999999/' $(VIEWS_FAULT)/read/mti_core_fast.lib
	if scripts/views_match.sh $(VIEWS) $(VIEWS_FAULT)/read > $(VIEWS_FAULT)/match.txt; then \
	  cat $(VIEWS_FAULT)/match.txt; echo "views-check-fault: a core view that the cluster read other than delivered passed"; exit 1; fi
	grep -x 'VIEWS MATCH FAIL: .*/mti_core_fast.lib differs from .*/read/mti_core_fast.lib, which the cluster read, beyond the cell.s area' \
	  $(VIEWS_FAULT)/match.txt
	@echo "views-check-fault: the damaged views failed as expected"

# PICTURES
# The cluster for the README, with its clock trunk from the DEF, and one
# core for the specification's floorplan.
SRAM_LEF := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/fakeram_256x64.lef
VIEWS_COMMIT ?= $(shell git rev-parse --short HEAD)

pictures:
	$(VIEWS_PYTHON) scripts/layout_picture.py $(VIEWS_CLUSTER_RESULTS)/6_final.gds doc/layout.png \
	  --def $(VIEWS_CLUSTER_RESULTS)/6_final.def --macro-lef $(SRAM_LEF) --outline-cells mti_core \
	  --layers 'M2:#2c3a55,M3:#294a3a,cells:#5d6b82,cells#2:#6fc7a8' --pins 2 --clock-width 2.5 \
	  --note "Drawn by make pictures (scripts/layout_picture.py) from the routed cluster of commit $(VIEWS_COMMIT)"
	$(VIEWS_PYTHON) scripts/layout_picture.py $(VIEWS_CORE_RESULTS)/6_final.gds doc/core.png \
	  --macro-lef $(SRAM_LEF) --pins 1 \
	  --note "Drawn by make pictures (scripts/layout_picture.py) from the routed core of commit $(VIEWS_COMMIT)"

SIGNOFF_CORE_DIR = build/signoff/$(SIGNOFF_CORE_NAME)
SIGNOFF_CLUSTER_DIR = build/signoff/$(SIGNOFF_CLUSTER_NAME)
.PHONY: views-timing views-timing-fault

# THE VIEWS' PORT TIMING AGAINST SIGN-OFF
# Each released Liberty view of the level as one instance against the
# layout on sign-off's parasitics, port by port (scripts/views_timing.sh).
# The views of both levels come from the flow's final extraction, which is
# sign-off's own on the same DEF. The cluster's resets are timed at setup by
# a set_max_delay that no Liberty view carries: listed, not judged.
VIEWS_TIMING ?= $(B)/views_timing
VIEWS_TIMING_LEVELS := core cluster
views-timing:
	for level in $(VIEWS_TIMING_LEVELS); do \
	  if [ $$level = core ]; then \
	    results=$(VIEWS_CORE_RESULTS) signoff=$(SIGNOFF_CORE_DIR) source=flow unmodeled=; \
	  else \
	    results=$(VIEWS_CLUSTER_RESULTS) signoff=$(SIGNOFF_CLUSTER_DIR) source=flow unmodeled="rst_n presetn"; \
	  fi; \
	  VIEWS_TIMER="$(FLAT_TIMER)" VIEWS_SOURCE=$$source VIEWS_UNMODELED="$$unmodeled" scripts/views_timing.sh $$level \
	    $(VIEWS) $$results $$signoff $(CORE_VIEWS) $(MTI_CONSTRAINTS) $(VIEWS_TIMING) || status=1; \
	done; exit $${status:-0}

# The cluster's fast view with the hold constraint of fin0_data[3] lowered
# by 5 ps, timed in place of the released one: the check must fail at that
# port alone.
VIEWS_TIMING_FAULT ?= $(B)/views_timing_fault
views-timing-fault:
	rm -rf $(VIEWS_TIMING_FAULT)
	mkdir -p $(VIEWS_TIMING_FAULT)
	cp -r $(VIEWS_TIMING)/cluster $(VIEWS_TIMING_FAULT)/cluster
	python3 tests/views/damage_liberty_hold.py $(VIEWS)/mti_cluster_fast.lib $(VIEWS_TIMING_FAULT)/damaged_fast.lib 'fin0_data[3]' 5
	VIEWS_TIMER="$(FLAT_TIMER)" scripts/views_timing.sh --view fast $(VIEWS_TIMING_FAULT)/damaged_fast.lib \
	  $(VIEWS_TIMING_FAULT)/cluster
	if scripts/views_timing.sh --judge $(VIEWS_TIMING_FAULT)/cluster > $(VIEWS_TIMING_FAULT)/judge.txt; then \
	  cat $(VIEWS_TIMING_FAULT)/judge.txt; echo "views-timing-fault: the damaged view passed"; exit 1; fi
	cat $(VIEWS_TIMING_FAULT)/judge.txt
	grep -q '^cluster fast (hold): [0-9]* ports judged, 1 beyond' $(VIEWS_TIMING_FAULT)/judge.txt
	test "$$(awk -F'\t' '$$9 ~ /^FAIL/ { print $$1 }' $(VIEWS_TIMING_FAULT)/cluster/fast_compare.tsv)" = 'fin0_data[3]'
	@echo "views-timing-fault: the damaged view failed at fin0_data[3] alone, as it must"
