# ============================================================================
# Makefile - test, build and sign-off entry points
# ============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/penkridge_cfr.toml
BUILD   := build

.PHONY: all test model-test cases cases-check sim reset-random bench signoff-early signoff \
        signoff-run clean memory-duty power-report

all: test

# Tests run by CI
test: model-test cases-check reset-random bench bench-eco bench-r14 reset-random-r14 compare-r14 compare-r14-selftest \
      bench-r15 cases-r15 reset-random-r15 \
      bench-r16 cases-r16 reset-random-r16 reset-phases-r16 reset-phases-r16-selftest egress-hold-r16 \
      egress-hold-r16-selftest checks-r16 checks-r16-selftest reset-random-r16-checked \
      cases-lanes3 cases-lanes3-selftest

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

# Reset cases from random start states, each run in two states with every
# register and memory of the block drawn from its seed. A run passes only on
# exit status 0 with the pass line last.
RANDOM_SEEDS := 1 2 3 4 5 6
RANDOM_RUNS  := reset reset_sweep reset_kernel
RANDOM_BUILD := $(BUILD)/reset-random
BENCH_FILES   = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

reset-random:
	mkdir -p $(RANDOM_BUILD)
	@passed=0; failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(RANDOM_RUNS); do \
	        log=$(RANDOM_BUILD)/$$run.seed$$seed.log; \
	        if $(call two_state_run,$$log,$$seed,penkridge_cfr,penkridge_cfr_tb, \
	               macros/*.v $(BENCH_FILES) +test=$$run +period_ns=1.1626) \
	           && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	            passed=$$((passed + 1)); echo "seed $$seed $$run: pass"; \
	        else \
	            failed=$$((failed + 1)); echo "seed $$seed $$run: FAIL, see $$log"; \
	            grep -m 5 -E 'MISMATCH|BENCH|rror' $$log; \
	        fi; \
	    done; \
	done; \
	echo "reset-random: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off checks that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/bench

# Sign-off command alone, on what the build holds
signoff-run:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)

# From the sources to GDS for 1.0, then its ECO on the routed database, the
# 983.04 MHz grade, releases 1.3, 1.5, 1.6 and 1.7 from their own synthesis,
# release 1.4's metal-only fix on release 1.3's database, the sign-off
# command on each, and on each the own checks of flow/checks.mk and the full
# equivalence proof of the routed netlist (for release 1.6 also its power by
# window and the register proof against release 1.5, for release 1.7 its
# power by window, the byte compare of its RTL with release 1.6's and the
# locked cases on its netlists). Every part runs even when one
# before it failed, so that one run shows every fault, and the target fails
# if any did. The six lanes start side by side. At most SIGNOFF_SLOTS sign-off
# runs (or power runs of releases 1.6 and 1.7, which simulate and time the
# routed netlist) run at once, which bounds the memory, and at most
# LAYOUT_SLOTS layouts, each on NUM_CORES threads, which bounds the cores and
# the rest of the memory. Each lane runs its steps with -j 1, because the
# layout flow's own make has files that one rule writes for another and
# breaks under the jobserver.
SIGNOFF_LANES := signoff-lane-block signoff-lane-grade signoff-lane-spares signoff-lane-r15 signoff-lane-r16 \
                 signoff-lane-r17
SIGNOFF_SLOTS ?= 2
LAYOUT_SLOTS  ?= 2
SIGNOFF_JOBS  ?= 6
SLOT_RUN       = $(CURDIR)/scripts/run_slot.sh $(CURDIR)/$(BUILD)/signoff-slots $(SIGNOFF_SLOTS)
LAYOUT_SLOT    = $(CURDIR)/scripts/run_slot.sh $(CURDIR)/$(BUILD)/layout-slots $(LAYOUT_SLOTS)
LANE           = $(MAKE) --no-print-directory -j 1 SIGNOFF_ARGS="-j $(SIGNOFF_JOBS)" \
                 SIGNOFF="$(SLOT_RUN) $(SIGNOFF)" SLOT="$(SLOT_RUN)"

.PHONY: $(SIGNOFF_LANES)

# The patched RTL copies are shared by the lanes, so they are made first.
# The grade's and release 1.3's sign-off compare their layout with release
# 1.1's final DEF ([frozen]), so they wait for the block lane to mark it made
# (or failed).
# Release 1.5's sign-off compares its pins with release 1.4's final DEF, so
# it waits for the spares lane to mark that one made (or failed).
# Release 1.7's sign-off compares its pins with release 1.6's final DEF, so
# it waits for the release 1.6 lane to mark that one made (or failed).
ECO_FINAL_MARK := $(BUILD)/signoff-lanes/eco1-final.done
R14_FINAL_MARK := $(BUILD)/signoff-lanes/r14-final.done
R15_FINAL_MARK := $(BUILD)/signoff-lanes/r15-final.done
R16_FINAL_MARK := $(BUILD)/signoff-lanes/r16-final.done
wait_eco_final  = while [ ! -f $(ECO_FINAL_MARK) ]; do sleep 30; done
wait_r14_final  = while [ ! -f $(R14_FINAL_MARK) ]; do sleep 30; done
wait_r15_final  = while [ ! -f $(R15_FINAL_MARK) ]; do sleep 30; done
wait_r16_final  = while [ ! -f $(R16_FINAL_MARK) ]; do sleep 30; done

signoff:
	rm -f $(ECO_FINAL_MARK) $(R14_FINAL_MARK) $(R15_FINAL_MARK) $(R16_FINAL_MARK)
	mkdir -p $(dir $(ECO_FINAL_MARK))
	$(MAKE) --no-print-directory eco-rtl r14-rtl r15-rtl r16-rtl r17-rtl
	$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_LANES)) $(SIGNOFF_LANES)

# 1.0 and its ECO, release 1.1
signoff-lane-block:
	$(LAYOUT_SLOT) $(LANE) final && $(LAYOUT_SLOT) $(LANE) eco-final; status=$$?; touch $(ECO_FINAL_MARK); exit $$status
	status=0; \
	$(LANE) signoff-run || status=1; \
	$(LANE) eco-signoff-run || status=1; \
	$(LANE) -k signoff-checks || status=1; \
	$(LANE) equivalence-final FINAL_GIVEN=1 || status=1; \
	$(LANE) -k eco-signoff-checks || status=1; \
	exit $$status

# The 983.04 MHz grade, release 1.2
signoff-lane-grade:
	status=0; \
	$(LAYOUT_SLOT) $(LANE) grade-final || status=1; \
	$(wait_eco_final); \
	$(LANE) grade-signoff-run || status=1; \
	$(LANE) -k grade-signoff-checks || status=1; \
	$(LANE) grade-equivalence-final FINAL_GIVEN=1 || status=1; \
	exit $$status

# Release 1.3 and its metal-only fix, release 1.4
signoff-lane-spares:
	status=0; \
	$(LAYOUT_SLOT) $(LANE) r13-final || status=1; \
	$(wait_eco_final); \
	$(LANE) r13-signoff-run || status=1; \
	$(LAYOUT_SLOT) $(LANE) r14-final || status=1; \
	touch $(R14_FINAL_MARK); \
	$(LANE) r14-signoff-run || status=1; \
	$(LANE) -k r13-signoff-checks || status=1; \
	$(LANE) r13-equivalence-final FINAL_GIVEN=1 || status=1; \
	$(LANE) -k r14-signoff-checks || status=1; \
	$(LANE) r14-equivalence-final || status=1; \
	$(LANE) r14-cones r14-masks r14-paths r14-fix-drc || status=1; \
	exit $$status

# Release 1.5, laid out afresh in its own outline
signoff-lane-r15:
	status=0; \
	$(LAYOUT_SLOT) $(LANE) r15-final || status=1; \
	touch $(R15_FINAL_MARK); \
	$(wait_r14_final); \
	$(LANE) r15-signoff-run || status=1; \
	$(LANE) -k r15-signoff-checks || status=1; \
	$(LANE) r15-equivalence-final FINAL_GIVEN=1 || status=1; \
	exit $$status

# Release 1.6, release 1.5 with its banks clock gated, in release 1.5's
# outline and pins
signoff-lane-r16:
	status=0; \
	$(LAYOUT_SLOT) $(LANE) r16-final || status=1; \
	touch $(R16_FINAL_MARK); \
	$(wait_r15_final); \
	$(LANE) r16-signoff-run || status=1; \
	$(LANE) -k r16-signoff-checks || status=1; \
	$(LANE) r16-equivalence-final FINAL_GIVEN=1 || status=1; \
	$(LANE) proof-r16 checks-r16 gate-proof-r16 || status=1; \
	exit $$status

# Release 1.7, release 1.6's RTL at 983.04 MHz in release 1.6's outline and
# pins. Its layout stops after the tree on a gating, pick loop or power
# figure (r17/layout.mk).
signoff-lane-r17:
	status=0; \
	$(LANE) r17-rtl-compare || status=1; \
	$(LAYOUT_SLOT) $(LANE) r17-final || status=1; \
	$(wait_r16_final); \
	$(LANE) r17-signoff-run || status=1; \
	$(LANE) -k r17-signoff-checks || status=1; \
	$(LANE) r17-merge-gates-selftest || status=1; \
	$(LANE) r17-equivalence-final FINAL_GIVEN=1 || status=1; \
	$(LANE) netlist-cases-r17 netlist-cases-r17-selftest || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/sim

# Memory clock pin duty on three cases, table in $(BUILD)/duty, and the power of
# a sign-off folder by group, unit and memory, with the gates' saving once the
# duty table exists (run 601)
SIGNOFF_DIR ?= $(BUILD)/signoff/penkridge_cfr

memory-duty:
	$(PYTHON) scripts/memory_duty.py --out $(BUILD)/duty

power-report:
	$(PYTHON) scripts/power_by_unit.py $(SIGNOFF_DIR) \
	    $(if $(wildcard $(BUILD)/duty/memory_duty.csv),--duty $(BUILD)/duty/memory_duty.csv)

include tools/simulation.mk
-include flow/flow.mk
-include flow/checks.mk
-include eco/eco.mk
-include grade/grade.mk
-include r13/r13.mk
-include r14/r14.mk
-include r15/r15.mk
-include r16/r16.mk
-include r16/measure.mk
-include r17/r17.mk
include tools/power_window.mk
