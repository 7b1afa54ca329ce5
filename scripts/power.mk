.PHONY: bank-activity bank-activity-fault

include tools/power.mk

POWER_BUILD ?= build/power

# BANK ACTIVITY
# Sign-off's power workload with counters on every core and SRAM: each
# bank's clock edges, reads, writes and idle edges (bank_activity.tsv), the
# SRAM clock power that follows, and the check that no bank's clock passes an
# edge outside its accesses once its core's reset has ended.
bank-activity:
	python3 tests/power/bank_activity.py --simulator "$(BANK_ACTIVITY_SIM)" --out $(POWER_BUILD)/rtl

# Every bank's gate held open in a patched copy of the RTL: the check must
# fail on every bank.
bank-activity-fault:
	python3 tests/power/bank_activity.py --simulator "$(BANK_ACTIVITY_SIM)" --out $(POWER_BUILD)/fault \
	  --patch tests/faults/bank_clock_free.patch --expect-fail
