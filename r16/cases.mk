# ============================================================================
# cases.mk - release 1.6's cases, resets, long runs and mutants
# ============================================================================

# Runs write under R16_CASES_BUILD, the long runs and the sign-off under
# their own folders, and each can be set on the command line.
R16_CASES_BUILD ?= $(R16_BUILD)
r16_design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
R16_BENCH_FILES  = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R16_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: cases-r16 reset-random-r16 reset-phases-r16 reset-phases-r16-selftest \
        egress-hold-r16 egress-hold-r16-selftest long-status-r16 long-random-r16 \
        xcheck-rtl-r16 r16-changed

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Release 1.5's five cases and the resets in the phases of the gated units,
# on release 1.6's RTL and on release 1.5's
R16_CASES = $(addprefix r15/,$(R15_CASES)) r16/reset_phases

cases-r16: r15-rtl r16-rtl
	DESIGN_FILE=$(R16_DESIGN) BENCH_RUNS="$(addprefix +test=,$(R16_CASES))" \
	    scripts/run_bench.sh $(R16_CASES_BUILD)/cases/r16
	DESIGN_FILE=$(R15_DESIGN) BENCH_RUNS="$(addprefix +test=,$(R16_CASES))" \
	    scripts/run_bench.sh $(R16_CASES_BUILD)/cases/r15

# ----------------------------------------------------------------------------
# Reset runs from random start states
# ----------------------------------------------------------------------------

# Release 1.4's reset cases, release 1.5's resets in mid-solve and the
# resets in the gated units' phases, six seeds each, on release 1.6's RTL
R16_RANDOM_BUILD = $(R16_CASES_BUILD)/reset-random
R16_RANDOM_RUNS  = $(R15_RANDOM_RUNS) r16/reset_phases

reset-random-r16: r16-rtl
	mkdir -p $(R16_RANDOM_BUILD)
	@passed=0; failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(R16_RANDOM_RUNS); do \
	        log=$(R16_RANDOM_BUILD)/$$(echo $$run | tr / _).seed$$seed.log; \
	        if $(call two_state_run,$$log,$$seed,penkridge_cfr,penkridge_cfr_tb, \
	               macros/*.v $(R16_BENCH_FILES) +test=$$run +period_ns=1.1626) \
	           && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	            passed=$$((passed + 1)); echo "seed $$seed $$run: pass"; \
	        else \
	            failed=$$((failed + 1)); echo "seed $$seed $$run: FAIL, see $$log"; \
	            grep -m 5 -E 'MISMATCH|BENCH|rror' $$log; \
	        fi; \
	    done; \
	done; \
	echo "reset-random-r16: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Phases of the gated units at each reset
# ----------------------------------------------------------------------------

# The locked testbench on r16/reset_phases with tb/reset_phase_monitor.sv as
# a second top, on release 1.6's RTL and on release 1.5's. Every phase that
# the case claims must be the one the monitor sees.
R16_PHASES_BUILD = $(R16_CASES_BUILD)/reset-phases
R16_PHASES_TB    = tb/penkridge_cfr_tb.sv tb/reset_phase_monitor.sv

# $(call reset_phases_run,NAME,DESIGN): build and run in NAME, then compare
reset_phases_run = mkdir -p $(R16_PHASES_BUILD)/$(1) && \
                   verilator --binary --timing -Wno-fatal -Wno-MULTITOP -j 4 \
                       -Mdir $(R16_PHASES_BUILD)/$(1)/obj -o reset_phases_tb \
                       macros/*.v $(call r16_design_files,$(2)) $(R16_PHASES_TB) > $(R16_PHASES_BUILD)/$(1)/build.log 2>&1 \
                   || { tail -n 30 $(R16_PHASES_BUILD)/$(1)/build.log; exit 1; }; \
                   timeout 120 $(R16_PHASES_BUILD)/$(1)/obj/reset_phases_tb +test=r16/reset_phases \
                       +period_ns=1.1626 > $(R16_PHASES_BUILD)/$(1)/sim.log 2>&1 \
                   || { tail -n 20 $(R16_PHASES_BUILD)/$(1)/sim.log; exit 1; }; \
                   $(PYTHON) scripts/reset_phases.py $(R16_PHASES_BUILD)/$(1)/sim.log \
                       --table $(R16_PHASES_BUILD)/$(1)/phases.txt

reset-phases-r16: r15-rtl r16-rtl
	$(call reset_phases_run,r16,$(R16_DESIGN))
	$(call reset_phases_run,r15,$(R15_DESIGN))

# Release 1.6's log with the egress's phase at reset 7 turned from idle to
# busy must fail.
reset-phases-r16-selftest:
	mkdir -p $(R16_PHASES_BUILD)/selftest
	sed 's/^\(RESET_PHASE reset=7 .* unit=egress phase=\)idle/\1busy/' $(R16_PHASES_BUILD)/r16/sim.log \
	    > $(R16_PHASES_BUILD)/selftest/sim.log
	! cmp -s $(R16_PHASES_BUILD)/r16/sim.log $(R16_PHASES_BUILD)/selftest/sim.log
	! $(PYTHON) scripts/reset_phases.py $(R16_PHASES_BUILD)/selftest/sim.log > $(R16_PHASES_BUILD)/selftest/check.log
	grep '^RESET PHASES FAIL reset 7: the egress is busy' $(R16_PHASES_BUILD)/selftest/check.log
	@echo "reset-phases-r16-selftest: the changed phase failed, as it must"

# ----------------------------------------------------------------------------
# Output word between packets
# ----------------------------------------------------------------------------

# tb/egress_hold_tb.sv around the locked testbench, on the design's cases and
# the phase resets, on release 1.6's RTL and on release 1.5's. A run passes
# on exit status 0 with the pass line last, no HOLD FAIL line and at least
# one checked cycle.
R16_HOLD_BUILD = $(R16_CASES_BUILD)/egress-hold
R16_HOLD_RUNS  = $(patsubst +test=%,%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R16_DESIGN)"))["bench"]["plusargs"]))')) \
                 r16/reset_phases
R16_HOLD_TB    = tb/penkridge_cfr_tb.sv tb/egress_hold_tb.sv

# $(call egress_hold_build,NAME,FILES)
egress_hold_build = mkdir -p $(R16_HOLD_BUILD)/$(1) && \
                    verilator --binary --timing -Wno-fatal -j 4 --top-module egress_hold_tb \
                        -Mdir $(R16_HOLD_BUILD)/$(1)/obj -o egress_hold_tb macros/*.v $(2) $(R16_HOLD_TB) \
                        > $(R16_HOLD_BUILD)/$(1)/build.log 2>&1 \
                    || { tail -n 30 $(R16_HOLD_BUILD)/$(1)/build.log; exit 1; }

# $(call egress_hold_runs,NAME): every run, failing at the end if one failed
egress_hold_runs = passed=0; failed=0; \
                   for run in $(R16_HOLD_RUNS); do \
                       log=$(R16_HOLD_BUILD)/$(1)/$$(echo $$run | tr / _).log; \
                       if timeout 120 $(R16_HOLD_BUILD)/$(1)/obj/egress_hold_tb +test=$$run +period_ns=1.1626 \
                              > $$log 2>&1 \
                          && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
                          && ! grep -q '^HOLD FAIL' $$log && grep -q '^HOLD first checked cycle' $$log; then \
                           passed=$$((passed + 1)); \
                       else \
                           failed=$$((failed + 1)); echo "$(1) $$run: FAIL, see $$log"; \
                           grep -m 3 -E '^HOLD|BENCH' $$log; \
                       fi; \
                   done; \
                   echo "egress hold $(1): $$passed passed, $$failed failed"; \
                   [ $$failed -eq 0 ]

egress-hold-r16: r15-rtl r16-rtl
	$(call egress_hold_build,r16,$(call r16_design_files,$(R16_DESIGN)))
	@$(call egress_hold_runs,r16)
	$(call egress_hold_build,r15,$(call r16_design_files,$(R15_DESIGN)))
	@$(call egress_hold_runs,r15)

# Release 1.5's RTL with issue_read stuck at 1 in the egress's read_1, the
# survivor of release 1.5's mutants, must fail on the workload.
R16_HOLD_MUTANT = $(R16_HOLD_BUILD)/mutant

egress-hold-r16-selftest: r15-rtl
	rm -rf $(R16_HOLD_MUTANT)
	mkdir -p $(R16_HOLD_MUTANT)
	cp -r $(R15_BUILD)/rtl $(R16_HOLD_MUTANT)/rtl
	sed -i 's/^\( *read_1 *<= *\)issue_read;/\11'"'"'b1;/' $(R16_HOLD_MUTANT)/rtl/cfr_egress.sv
	! cmp -s $(R15_BUILD)/rtl/cfr_egress.sv $(R16_HOLD_MUTANT)/rtl/cfr_egress.sv
	$(call egress_hold_build,mutant,$(patsubst $(R15_BUILD)/rtl/%,$(R16_HOLD_MUTANT)/rtl/%, \
	    $(abspath $(call r16_design_files,$(R15_DESIGN)))))
	! timeout 120 $(R16_HOLD_MUTANT)/obj/egress_hold_tb +test=r14/workload +period_ns=1.1626 \
	    > $(R16_HOLD_MUTANT)/workload.log 2>&1
	grep -m 1 '^HOLD FAIL' $(R16_HOLD_MUTANT)/workload.log
	@echo "egress-hold-r16-selftest: the stuck read_1 failed, as it must"

# ----------------------------------------------------------------------------
# Long runs, outside CI
# ----------------------------------------------------------------------------

# Window 32,768's status word and 8,192 random windows on release 1.6's RTL.
# Release 1.6 keeps release 1.4's function, so the cases are those of
# release 1.4 and 1.5.
R16_LONG_STATUS_BUILD ?= build/long-status
R16_LONG_RANDOM_BUILD ?= build/long-random

long-status-r16:
	$(MAKE) --no-print-directory long-status LONG_STATUS_DESIGN=r16/$(R16_NAME).json LONG_STATUS_RTL=r16-rtl \
	    LONG_STATUS_BUILD=$(R16_LONG_STATUS_BUILD)

long-random-r16:
	$(MAKE) --no-print-directory long-random LONG_RANDOM_DESIGN=r16/$(R16_NAME).json LONG_RANDOM_RTL=r16-rtl \
	    LONG_RANDOM_BUILD=$(R16_LONG_RANDOM_BUILD)

# ----------------------------------------------------------------------------
# Four-state check of the RTL
# ----------------------------------------------------------------------------

# The RTL alone, without the layout's context (make r16-xcheck-rtl runs the
# same check in release 1.6's flow folder)
xcheck-rtl-r16: r16-rtl
	$(MAKE) --no-print-directory xcheck-rtl FLOW_BUILD=$(R16_CASES_BUILD) RTL_FILES="$(R16_RTL_FILES)"

# ----------------------------------------------------------------------------
# Mutants and coverage of the changed modules
# ----------------------------------------------------------------------------

# Every module that release 1.6 gates, and the top, with release 1.5's cases
# and the phase resets as benches; outside make test
R16_CHANGED_OUT ?= $(BUILD)/signoff/r16-changed

r16-changed: r16-rtl
	$(SIGNOFF) run signoff/$(R16_NAME)_changed.toml --only lock,design,mutants,coverage -j 4 \
	    --out $(R16_CHANGED_OUT)
