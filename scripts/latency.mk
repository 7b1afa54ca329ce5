.PHONY: queue-latency queue-latency-fault

include tools/latency.mk

LATENCY_BUILD ?= $(B)/latency

# QUEUE LATENCY
# Every core's queue write ports against the west-edge ports, on both channels.
queue-latency:
	python3 tests/latency/queue_latency.py --simulator "$(QUEUE_LATENCY_SIM)" --out $(LATENCY_BUILD)/rtl

# The stations hold channel 1 queue words one cycle longer in a patched copy of
# the RTL, and the check must miss on that channel of every core.
queue-latency-fault:
	python3 tests/latency/queue_latency.py --simulator "$(QUEUE_LATENCY_SIM)" --out $(LATENCY_BUILD)/fault \
	  --patch tests/faults/station_queue_delay.patch --expect-fail
