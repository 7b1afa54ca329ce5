.PHONY: lanes

# CORE AT 2 AND 3 LANES
# The committed cases must match their generator before the runs.
lanes:
	python3 model/gen_lanes.py --output-dir build/lanes/cases
	diff -q build/lanes/cases/lanes2.hex tests/cases/lanes2.hex
	diff -q build/lanes/cases/lanes3.hex tests/cases/lanes3.hex
	scripts/lanes.sh build/lanes
