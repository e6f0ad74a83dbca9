# ============================================================================
# r16_checks.mk - simulator commands of release 1.6's gate checks
# ============================================================================

GATE_CHECKS_THREADS ?= 1

# $(call gate_checks_run,LOG,ARGUMENTS,BENCH): one shell command that compiles
# and runs the testbench BENCH in four states with tb/r16_gate_checks.sv as a
# second top, from the current folder, with the files, defines and plusargs
# listed in the file ARGUMENTS, and its log in LOG. The exit code is 1 on
# $fatal, on $error and on a path that either block does not have.
gate_checks_run = TMPDIR=/tmp poppy sim -f $(2) --top $(3) --top r16_gate_checks --seed 1 \
                  --threads $(GATE_CHECKS_THREADS) --build-threads $(GATE_CHECKS_THREADS) > $(1) 2>&1

# $(call gate_checks_random_run,LOG,SEED,ARGUMENTS,BENCH): the same in two
# states, with every register and memory of both releases at random values
# drawn from SEED. The RTL's assertions are left out as in two_state_run of
# simulation.mk. The checker reports through $error, which stays in.
gate_checks_random_run = TMPDIR=/tmp poppy sim --two-state=random:$(2) --two-state-module penkridge_cfr \
                         --two-state-module penkridge_cfr15 --no-assert -f $(3) --top $(4) --top r16_gate_checks \
                         --seed $(2) --threads $(GATE_CHECKS_THREADS) --build-threads $(GATE_CHECKS_THREADS) > $(1) 2>&1

# One run of either kind, for scripts/gate_checks.py, which calls this file
# alone: GATE_LOG, GATE_ARGUMENTS, GATE_BENCH and, for a random start,
# GATE_SEED.
.PHONY: gate-checks-case

gate-checks-case:
ifeq ($(GATE_SEED),)
	$(call gate_checks_run,$(GATE_LOG),$(GATE_ARGUMENTS),$(GATE_BENCH))
else
	$(call gate_checks_random_run,$(GATE_LOG),$(GATE_SEED),$(GATE_ARGUMENTS),$(GATE_BENCH))
endif
