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

# POWER AT THE PICKER'S FULL RATE
# The workload's steady window, found again in the simulator at the grade's
# period and compared with the window of the grade's peak configurations;
# then sign-off's power over that window alone, for each level, into its own
# folders (build/signoff/core_peak and so on). The tile at that rate is the
# cluster's own figure and eight times the core's.
.PHONY: peak-window peak-window-fault peak-power
peak-window:
	python3 tests/power/peak_window.py --simulator "$(PEAK_WINDOW_SIM)" --out $(POWER_BUILD)/peak_window$(GRADE_SUFFIX) \
	  --grade "$(GRADE)"

# A window 100 ns off must fail.
peak-window-fault:
	if python3 tests/power/peak_window.py --simulator "$(PEAK_WINDOW_SIM)" --out $(POWER_BUILD)/peak_window_fault \
	    --grade "$(GRADE)" --window $$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import grade_constraints as g; \
	    print(" ".join(str(t + 100) for t in g.PEAK_WINDOW_NS["$(GRADE)"]))'); then \
	  echo "peak-window-fault: a window 100 ns off passed"; exit 1; fi
	@echo "peak-window-fault: the check failed on a window 100 ns off, as it must"

peak-power: peak-window
	$(SIGNOFF) signoff/core$(GRADE_SUFFIX)_peak.toml --only power
	$(SIGNOFF) signoff/cluster$(GRADE_SUFFIX)_peak.toml --only power
