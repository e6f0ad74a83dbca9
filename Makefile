# ============================================================================
# Makefile - test, build and sign-off entry points
# ============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/penkridge_cfr.toml
BUILD   := build

.PHONY: all test model-test cases cases-check sim bench signoff-early signoff clean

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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/bench

signoff:
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf $(BUILD)/sim

-include flow/flow.mk
