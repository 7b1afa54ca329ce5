# FOLDERS
# The base's routed cluster stays in $(B)/cluster as its flow left it, and
# the ECO's layout goes to $(B)/eco/cluster.
ifndef LAYOUT_TOOL
include tools/flow.mk
endif
include tools/cluster/eco.mk

ECO_BASE := $(B)/cluster
ECO_BASE_RESULTS := $(ECO_BASE)/results/asap7/cluster/base
ECO_HOME := $(B)/eco/cluster
ECO_WORK := $(ECO_HOME)/work
ECO_RESULTS := $(ECO_HOME)/results/asap7/cluster/base
ECO_REPORTS := $(ECO_HOME)/reports/asap7/cluster/base
ECO_LOGS := $(ECO_HOME)/logs/asap7/cluster/base
# The edits of the grade: the patch finder's, or a stand-in edit on a base
# without spares (ECO_EDIT_SOURCE=standin).
ECO_EDIT_SOURCE ?= patch
ECO_EDITS ?= $(ECO_WORK)/edits.txt
# Changed nets are routed on M2 to M5 only, so that the H-tree's layers and
# the grid above stay as they are.
ECO_BOTTOM_LAYER ?= M2
ECO_TOP_LAYER ?= M5

ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  KLAYOUT_TECH_FILE=$(abspath $(ECO_BASE)/kit_layers.lyt) \
  DESIGN_CONFIG=$(abspath flow/cluster/config.mk) WORK_HOME=$(abspath $(ECO_HOME)) \
  CLUSTER_BUILD=$(abspath $(ECO_BASE)) NUM_CORES=4 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL" \
  ECO_BASE_ODB=$(abspath $(ECO_BASE_RESULTS)/6_final.odb) ECO_WORK=$(abspath $(ECO_WORK)) \
  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
  ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" \
  $(ORFS_TOOL_VARS)
eco_step = /usr/bin/time -f "$(1): %e s" -a -o $(ECO_WORK)/times.txt

.PHONY: eco-layout eco-compare eco-clean

eco-layout: $(ECO_RESULTS)/6_final.gds

# THE BASE AS THE REVISION FOUND IT
# The base's logs and reports are copied when the revision is made, and its
# final files' checksums kept beside them. The revision's checks read the
# copies, so a later run of the base flow, even one stopped part way, can't
# change what they judge; eco-base-unchanged fails once the base's final
# files differ from those the revision was made on.
ECO_BASE_COPY := $(B)/eco/base
ECO_BASE_FINALS := $(foreach suffix,odb def v sdc spef gds,$(ECO_BASE_RESULTS)/6_final.$(suffix))

$(ECO_BASE_COPY)/finals.sha256: $(ECO_BASE_FINALS)
	rm -rf $(ECO_BASE_COPY) && mkdir -p $(ECO_BASE_COPY)
	cp -r $(ECO_BASE)/logs $(ECO_BASE)/reports $(ECO_BASE_COPY)/
	sha256sum $(ECO_BASE_FINALS) > $@.part
	mv $@.part $@

.PHONY: eco-base-unchanged eco-base-unchanged-fault
eco-base-unchanged: | $(ECO_BASE_COPY)/finals.sha256
	sha256sum --check --strict $(ECO_BASE_COPY)/finals.sha256
	@echo "eco-base-unchanged: the base's final files are those the revision was made on"

# A checksum list with one digit changed must fail.
eco-base-unchanged-fault: | $(ECO_BASE_COPY)/finals.sha256
	awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $(ECO_BASE_COPY)/finals.sha256 > $(ECO_WORK)/finals_fault.sha256
	! cmp -s $(ECO_BASE_COPY)/finals.sha256 $(ECO_WORK)/finals_fault.sha256
	if sha256sum --check --strict $(ECO_WORK)/finals_fault.sha256 > $(ECO_WORK)/finals_fault.log 2>&1; then \
	  echo "eco-base-unchanged-fault: a changed checksum passed"; exit 1; fi
	grep FAILED $(ECO_WORK)/finals_fault.log
	@echo "eco-base-unchanged-fault: the check failed on a changed checksum, as it must"

# EDITS
# The patch finder reads the base's own netlist and DEF of the grade.
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*

# Spares are taken by group from the level's table. ECO_INPUT_BUFFERS spare
# buffers go between apb_wdata[11] and its holding flop. One is needed in
# any case, because sign-off wants a buffer between a port and its logic;
# more may be added for hold.
ECO_SPARES_TABLE := flow/cluster/spares.tsv
ECO_INPUT_BUFFERS ?= 1
# The gates of read data bits 0 and 1 go near their mux pins, since the
# round trip to the register-file group missed setup (1.0 GHz) and slew
# (937.5 MHz). At 937.5 MHz they come from the nearest control group: the
# ao21 of the nearer pattern group 3 left the router end-of-line violations
# on M2 on two bases.
ECO_READ_GATES := $(if $(filter 1g0,$(GRADE)),--read-gates-near-pin,--read-gates-near-control)

ifeq ($(ECO_EDIT_SOURCE),patch)
$(ECO_EDITS): eco/find_patch.py eco/netlist.py $(ECO_SPARES_TABLE) $(ECO_BASE_RESULTS)/6_final.v $(ECO_BASE_RESULTS)/6_final.def \
  $(ECO_BASE_COPY)/finals.sha256
	mkdir -p $(ECO_WORK) $(ECO_REPORTS)
	$(call eco_step,find) python3 eco/find_patch.py $(ECO_BASE_RESULTS)/6_final.v $(ECO_BASE_RESULTS)/6_final.def \
	  --liberty '$(ECO_LIBERTY)' --spares-table $(ECO_SPARES_TABLE) --input-buffers $(ECO_INPUT_BUFFERS) $(ECO_READ_GATES) \
	  --top-layer $(ECO_TOP_LAYER) \
	  --edits $@ --paths $(ECO_WORK)/paths.tsv --report $(ECO_REPORTS)/eco_patch.rpt
endif

# The finder on a copy of the base's netlist in which group 0's tiehi net
# also reaches A of the group's first nand2 must stop: that base is wired
# neither as base 1.7 nor with its tie spares open.
.PHONY: eco-patch-fault
eco-patch-fault: $(ECO_BASE_RESULTS)/6_final.v $(ECO_BASE_RESULTS)/6_final.def
	rm -rf $(ECO_WORK)/patch_fault && mkdir -p $(ECO_WORK)/patch_fault
	sed '/ spare_nand2_0 (/ s/\.A(spare_tie_0_net)/.A(spare_tiehi_0_net)/' $(ECO_BASE_RESULTS)/6_final.v \
	  > $(ECO_WORK)/patch_fault/6_final.v
	! cmp -s $(ECO_BASE_RESULTS)/6_final.v $(ECO_WORK)/patch_fault/6_final.v
	if python3 eco/find_patch.py $(ECO_WORK)/patch_fault/6_final.v $(ECO_BASE_RESULTS)/6_final.def \
	    --liberty '$(ECO_LIBERTY)' --spares-table $(ECO_SPARES_TABLE) --input-buffers $(ECO_INPUT_BUFFERS) $(ECO_READ_GATES) \
	    --top-layer $(ECO_TOP_LAYER) --edits $(ECO_WORK)/patch_fault/edits.txt --paths $(ECO_WORK)/patch_fault/paths.tsv \
	    --report $(ECO_WORK)/patch_fault/eco_patch.rpt > $(ECO_WORK)/patch_fault/find.log 2>&1; then \
	  echo "eco-patch-fault: the finder passed a tiehi spare that drives a nand2's input"; exit 1; fi
	grep "find_patch: .*spare_nand2_0/A" $(ECO_WORK)/patch_fault/find.log
	@echo "eco-patch-fault: the finder stopped on a tiehi spare that drives a nand2's input, as it must"

ifeq ($(ECO_EDIT_SOURCE),standin)
$(ECO_EDITS): eco/standin.tcl $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_COPY)/finals.sha256
	mkdir -p $(ECO_WORK)
	$(ECO_ORFS) RUN_LOG_NAME_STEM=eco_0_standin run RUN_SCRIPT=$(abspath eco/standin.tcl)
endif

$(ECO_WORK)/edit.def: $(ECO_EDITS) eco/layout.tcl $(ECO_BASE_RESULTS)/6_final.odb
	mkdir -p $(ECO_WORK)
	$(call eco_step,edit) $(ECO_ORFS) RUN_LOG_NAME_STEM=eco_1_edit run RUN_SCRIPT=$(abspath eco/layout.tcl)

# ROUTE
$(ECO_WORK)/route.def: $(ECO_WORK)/edit.def eco/route.tcl
	$(call eco_step,route) $(ECO_ORFS) RUN_LOG_NAME_STEM=eco_2_route run RUN_SCRIPT=$(abspath eco/route.tcl)

# SPLICE
$(ECO_WORK)/eco_nets.def: $(ECO_WORK)/route.def eco/splice.py
	python3 eco/splice.py --nets-only $(ECO_WORK)/edit.def $(ECO_WORK)/route.def $(ECO_WORK)/changed_nets.txt $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/eco_nets.def eco/import.tcl
	mkdir -p $(ECO_RESULTS)
	$(call eco_step,import) $(ECO_ORFS) RUN_LOG_NAME_STEM=eco_3_import run RUN_SCRIPT=$(abspath eco/import.tcl)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# FINAL STAGE
# The flow's report, extraction and GDS, as the base flow runs them after
# its fill. Neither the clock balance nor the port pads run again, since both
# change base cells.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(call eco_step,final) $(ECO_ORFS) do-6_report
	$(call eco_step,gds) $(ECO_ORFS) do-gds

# TIMING OF THE NEW PATHS
# Every path that the edit made or changed, at both corners in both modes,
# each in a session of its own on the ECO's extraction.
ECO_TIMER := $(LAYOUT_TOOL) -no_init -no_splash -threads 1 -exit
ECO_TIMING := $(ECO_HOME)/timing
ECO_TIMING_SPEF ?= $(ECO_RESULTS)/6_final.spef
ECO_CONSTRAINTS := $(or $(MTI_CONSTRAINTS),constraints)
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_libs = $(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_BASE)/core_views/mti_core_$(2).lib
eco_timing_session = ECO_TIMING_DB=$(ECO_RESULTS)/6_final.odb ECO_TIMING_SPEF=$(ECO_TIMING_SPEF) \
  ECO_TIMING_SDC=$(ECO_CONSTRAINTS)/cluster_$(3).sdc ECO_TIMING_LIBS="$(call eco_libs,$(1),$(2))" \
  ECO_PATHS=$(ECO_WORK)/paths.tsv ECO_TIMING_OUT=$(ECO_TIMING)/$(1)_$(3).tsv \
  $(ECO_TIMER) eco/timing.tcl > $(ECO_TIMING)/$(1)_$(3).log 2>&1

.PHONY: eco-timing
eco-timing: $(ECO_RESULTS)/6_final.gds eco/timing.tcl eco/timing_report.py
	rm -rf $(ECO_TIMING) && mkdir -p $(ECO_TIMING)
	($(call eco_timing_session,SS,slow,func)) & ($(call eco_timing_session,FF,fast,func)) & \
	  ($(call eco_timing_session,SS,slow,shift)) & ($(call eco_timing_session,FF,fast,shift)) & wait
	python3 eco/timing_report.py $(ECO_TIMING) --spef $(ECO_TIMING_SPEF) \
	  --clock $(ECO_BASE_COPY)/reports/asap7/cluster/base/6_clock.rpt $(ECO_REPORTS)/6_clock.rpt \
	  --report $(ECO_REPORTS)/eco_timing.rpt

# The same judgement on a copy of the tables in which the first new path's
# hold at FF is -1 ps must fail.
.PHONY: eco-timing-fault
eco-timing-fault:
	rm -rf $(ECO_WORK)/timing_fault && cp -r $(ECO_TIMING) $(ECO_WORK)/timing_fault
	awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$2 == "timed" && $$3 == "min" { $$4 = "-1.0"; done = 1 } { print }' \
	  $(ECO_TIMING)/FF_func.tsv > $(ECO_WORK)/timing_fault/FF_func.tsv
	! cmp -s $(ECO_TIMING)/FF_func.tsv $(ECO_WORK)/timing_fault/FF_func.tsv
	if python3 eco/timing_report.py $(ECO_WORK)/timing_fault --spef $(ECO_TIMING_SPEF) \
	    --clock $(ECO_BASE_COPY)/reports/asap7/cluster/base/6_clock.rpt $(ECO_REPORTS)/6_clock.rpt \
	    --report $(ECO_WORK)/timing_fault/eco_timing.rpt > $(ECO_WORK)/timing_fault.log; then \
	  echo "eco-timing-fault: the judgement passed a hold of -1 ps"; exit 1; fi
	grep "hold -1.0 ps at FF in func" $(ECO_WORK)/timing_fault.log
	@echo "eco-timing-fault: the judgement failed on a hold of -1 ps, as it must"

# COMPARISON WITH THE BASE
eco-compare: $(ECO_RESULTS)/6_final.gds
	$(call eco_step,compare) python3 eco/compare_layouts.py $(ECO_BASE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  --changed $(ECO_WORK)/changed_nets.txt --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --report $(ECO_REPORTS)/eco_compare.rpt

# The same comparison on a copy of the ECO's DEF in which one logic cell has
# moved by one site must fail.
eco-compare-fault: $(ECO_RESULTS)/6_final.gds
	awk '!done && /^ *- / && !/FILLER|DECAP|TAPCELL/ && match($$0, /PLACED \( [0-9]+/) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 9); $$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH); done = 1 } \
	  { print }' $(ECO_RESULTS)/6_final.def > $(ECO_WORK)/moved_cell.def
	! cmp -s $(ECO_RESULTS)/6_final.def $(ECO_WORK)/moved_cell.def
	if python3 eco/compare_layouts.py $(ECO_BASE_RESULTS)/6_final.def $(ECO_WORK)/moved_cell.def \
	    --changed $(ECO_WORK)/changed_nets.txt --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    > $(ECO_WORK)/moved_cell.log; then \
	  echo "eco-compare-fault: the comparison passed a moved cell"; exit 1; fi
	grep -A1 "cells moved: 1" $(ECO_WORK)/moved_cell.log
	@echo "eco-compare-fault: the comparison failed on a moved cell, as it must"

eco-clean:
	rm -rf $(ECO_HOME)
