.PHONY: flat-timing targets

# FLAT TIMING
# Routed netlists and SPEF of both levels, the core's read once for each
# copy; one session for each mode and corner, in the layout tool that
# tools/flow.mk names.
include tools/flow.mk
FLAT_TIMER := $(LAYOUT_TOOL) -no_init -no_splash -threads 1 -exit

# The cluster's parasitics are sign-off's extraction, which reads its clock
# tree slower than the flow's (release record 1.6, K2); the core's are the
# copy that the cluster was built on.
flat-timing:
	FLAT_TIMER="$(FLAT_TIMER)" scripts/flat_timing.sh --core $(B)/core --cluster $(B)/cluster \
	  --cluster-spef build/signoff/$(SIGNOFF_CLUSTER_NAME)/parasitics/SS.spef --constraints $(MTI_CONSTRAINTS) $(B)/flat

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# The clock figures come from the flat run, so flat-timing runs first.
targets:
	python3 scripts/targets.py --build $(B) --flat $(B)/flat/func_SS/figures.tsv --out $(B)/targets/targets.txt \
	  --cluster-def $(B)/cluster/results/asap7/cluster/base/6_final.def \
	  --core-report build/signoff/$(SIGNOFF_CORE_NAME)/report.json \
	  --cluster-report build/signoff/$(SIGNOFF_CLUSTER_NAME)/report.json
