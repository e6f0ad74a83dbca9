# ============================================================================
# Makefile - test, build and sign-off entry points
# ============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/penkridge_cfr.toml
BUILD   := build

.PHONY: all test model-test cases cases-check sim bench signoff-early signoff signoff-run clean

all: test

# Tests run by CI
test: model-test cases-check bench

model-test:
	$(PYTHON) -m unittest discover -s model -v

# Generated stimulus and expected output
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Testbench in the simulator, every run
sim:
	scripts/run_bench.sh $(BUILD)/sim

# Sign-off checks that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/bench

# Sign-off command alone, on what the build holds
signoff-run:
	$(SIGNOFF) run $(CONFIG)

# From the sources to GDS, then the sign-off command and the own checks of
# flow/checks.mk. Both parts run even when the first fails, so that one run
# shows every fault, and the target fails if either did.
signoff:
	$(MAKE) --no-print-directory final
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/sim

-include flow/flow.mk
-include flow/checks.mk
