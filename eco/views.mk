.PHONY: eco-abstract eco-core-unchanged

# ECO VIEWS
# The ECO's cluster gets the base's kinds of hand-off view: LEF, netlist,
# SPEF and a Liberty view a corner, each corner in a session of its own and
# from the SDC without its driving cells. The hold comparison also reads the
# base's global route and core views beside the ECO's layout.
ECO_CONSTRAINTS ?= $(or $(MTI_CONSTRAINTS),constraints)
ECO_ABSTRACT := $(ECO_RESULTS)/mti_cluster.lef

eco-abstract: $(ECO_ABSTRACT)

$(ECO_ABSTRACT): $(ECO_RESULTS)/6_final.gds flow/core/abstract.tcl $(ECO_CONSTRAINTS)/cluster_func.sdc
	grep -v set_driving_cell $(ECO_CONSTRAINTS)/cluster_func.sdc > $(ECO_HOME)/abstract_func.sdc
	for corner in slow typical fast; do \
	  $(ECO_ORFS) ABSTRACT_CORNER=$$corner ABSTRACT_SDC=$(abspath $(ECO_HOME)/abstract_func.sdc) \
	    CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/core/abstract.tcl) || exit 1; \
	done
	ln -sfn $(abspath $(ECO_BASE)/core_views) $(ECO_HOME)/core_views
	ln -sf $(abspath $(ECO_BASE_RESULTS)/5_1_grt.odb) $(ECO_RESULTS)/5_1_grt.odb

# THE CORE STAYS THE BASE'S
# The ECO changes the spine alone: the core's abstract and GDS among the
# ECO's views must be those of the base's views, byte for byte.
eco-core-unchanged:
	for view in mti_core.lef mti_core.gds mti_core_slow.lib mti_core_typical.lib mti_core_fast.lib mti_core.v; do \
	  cmp $(B)/views/$$view $(B)/eco/views/$$view || { echo "eco-core-unchanged: $$view differs from the base's"; exit 1; }; \
	done
	@echo "eco-core-unchanged: the core's LEF, GDS, Liberty views and netlist in the ECO's views are the base's"
