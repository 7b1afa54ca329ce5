.PHONY: reset-proof reset-proof-fault reset-proof-power-up

FORMAL_BUILD ?= build/formal
FORMAL_THREADS ?= 4

# RELAY CREDIT RESET
# The mutant against the design, through the specified reset, in three
# prover processes side by side.
reset-proof:
	python3 tests/formal/reset_proof.py --patch tests/formal/relay_credit_reset.patch --task proof \
	  --out $(FORMAL_BUILD)/relay_credit_reset --threads $(FORMAL_THREADS)

# The relay keeps its credit through reset in a patched copy, and the same
# assumptions must give a difference at an output.
reset-proof-fault:
	python3 tests/formal/reset_proof.py --patch tests/formal/relay_credit_hold.patch --task fault \
	  --out $(FORMAL_BUILD)/relay_credit_hold --threads $(FORMAL_THREADS) --expect-fail

# From an arbitrary power-up state with rst_n alone the mutant shows on
# apb_rdata, so this check fails and stays listed.
reset-proof-power-up:
	python3 tests/formal/reset_proof.py --patch tests/formal/relay_credit_reset.patch --task power_up \
	  --out $(FORMAL_BUILD)/power_up --threads $(FORMAL_THREADS)
