# ============================================================================
# r15.mk - release 1.5: solver factors in the active-set RAM
# ============================================================================

R15_NAME      = penkridge_cfr_15
R15_BUILD     = $(FLOW_BUILD)/r15
R15_SOLVER    = $(PROJECT_ROOT)/r15/cfr_solver.sv
R15_PATCHES   = $(PROJECT_ROOT)/r15/pursuit_ctrl.patch
R15_DESIGN    = $(PROJECT_ROOT)/r15/$(R15_NAME).json
R15_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R15_DESIGN)"))["files"]))')

.PHONY: r15-rtl bench-r15 r15-synth

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# Release 1.4's RTL (release 1.1's memory clock gates and the symmetric
# output), with the rewritten solver in place of the old one and the
# pursuit controller's picks field set at the end of the solve
r15-rtl: $(R15_BUILD)/rtl/.patched

$(R15_BUILD)/rtl/.patched: $(RTL_PATHS) $(ECO_PATCH) $(R14_PATCH) $(R15_SOLVER) $(R15_PATCHES)
	rm -rf $(R15_BUILD)/rtl
	mkdir -p $(R15_BUILD)
	cp -r $(PROJECT_ROOT)/rtl $(R15_BUILD)/rtl
	cd $(R15_BUILD) && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(R15_BUILD) && patch -p1 --no-backup-if-mismatch < $(R14_PATCH)
	cp $(R15_SOLVER) $(R15_BUILD)/rtl/cfr_solver.sv
	cd $(R15_BUILD) && for patch in $(R15_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Lock, design and bench of release 1.5 on release 1.4's and its own cases
bench-r15: r15-rtl
	$(SIGNOFF) run signoff/$(R15_NAME).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/r15-bench

# Mutants and coverage of the changed modules alone (the solver and the
# pursuit controller), with release 1.5's own cases as an extra bench; about
# three minutes at four threads, outside make test
.PHONY: r15-changed

r15-changed: r15-rtl
	$(SIGNOFF) run signoff/$(R15_NAME)_changed.toml --only lock,design,mutants,coverage -j 4 \
	    --out $(BUILD)/signoff/r15-changed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

R15_CONFIG    = $(PROJECT_ROOT)/r15/config.mk
R15_FLOORPLAN = $(PROJECT_ROOT)/r15/floorplan.mk

R15_CONTEXT = FLOW_BUILD=$(R15_BUILD) RTL_FILES="$(R15_RTL_FILES)" \
              CONSTRAINTS=$(PROJECT_ROOT)/constraints \
              FLOW_CONFIG=$(R15_CONFIG) FLOW_EXTRA_INPUTS="$(R15_CONFIG) $(R15_FLOORPLAN)" \
              SIGNOFF_CONFIG=$(PROJECT_ROOT)/signoff/$(R15_NAME).toml VT_RECOVERY=1 \
              VIEWS_DESIGN_FILE=$(R15_DESIGN) PIN_TABLE=$(PROJECT_ROOT)/doc/pin_table_15.rst \
              PIN_TABLE_SHOWN=build/r15/handoff/penkridge_cfr.lef \
              READIN_TOP_NETLIST=$(PROJECT_ROOT)/tests/fixtures/cfr_path_top_43.v

r15-synth: r15-rtl
	$(MAKE) --no-print-directory synth $(R15_CONTEXT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Every target of flow/flow.mk and flow/checks.mk runs on release 1.5 as
# r15-TARGET, in build/r15. make passes no -o to a sub-make: R15_KEEP="-o
# FILE ..." names the databases to keep when restarting at a later stage.
R15_KEEP     ?=

.PHONY: r15-clock-arrivals r15-arrival-reports r15-picture

# Clock arrival of each unit's registers against the registers that feed
# them, after the tree at both corners (scripts/clock_arrivals.tcl)
R15_ARRIVAL_PAIRS ?= u_ingress:u_loader
ARRIVAL_RESULTS    = $(FLOW_BUILD)/clock-arrivals

r15-clock-arrivals: r15-rtl
	$(MAKE) --no-print-directory r15-arrival-reports $(R15_CONTEXT)

r15-arrival-reports:
	mkdir -p $(ARRIVAL_RESULTS)
	for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_arrivals_$$corner \
	        ARRIVAL_ODB=$(CTS_ODB) ARRIVAL_CORNER=$$corner ARRIVAL_PAIRS="$(R15_ARRIVAL_PAIRS)" \
	        ARRIVAL_REPORT=$(ARRIVAL_RESULTS)/$$corner.txt > $(ARRIVAL_RESULTS)/$$corner.log 2>&1 \
	        || { tail -n 20 $(ARRIVAL_RESULTS)/$$corner.log; exit 1; }; \
	    grep -q '^clock arrivals: written' $(ARRIVAL_RESULTS)/$$corner.log \
	        || { tail -n 20 $(ARRIVAL_RESULTS)/$$corner.log; exit 1; }; \
	    cat $(ARRIVAL_RESULTS)/$$corner.txt; \
	done

# Units, spares and density of the final layout, and the routed block
R15_PICTURES  = $(R15_BUILD)/pictures

r15-picture: $(R15_BUILD)/final/penkridge_cfr.def
	mkdir -p $(R15_PICTURES)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_WIDTH=1200 \
	    LAYOUT_PNG=$(R15_PICTURES)/units.png LAYOUT_SPARES_PNG=$(R15_PICTURES)/spares.png \
	    LAYOUT_DENSITY_PNG=$(R15_PICTURES)/density.png \
	    openroad -no_splash -exit $(PROJECT_ROOT)/scripts/layout_picture.tcl > $(R15_PICTURES)/units.log 2>&1 \
	    || { tail -n 20 $(R15_PICTURES)/units.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< \
	    PICTURE_PNG=$(R15_PICTURES)/routed.png PICTURE_CLOCK_PNG=$(R15_PICTURES)/clock.png \
	    PICTURE_M7_PNG=$(R15_PICTURES)/m7.png \
	    openroad -no_splash -exit $(PROJECT_ROOT)/flow/finish_picture.tcl > $(R15_PICTURES)/routed.log 2>&1 \
	    || { tail -n 20 $(R15_PICTURES)/routed.log; exit 1; }
	ls $(R15_PICTURES)/*.png

r15-%: r15-rtl
	$(MAKE) --no-print-directory $* $(R15_CONTEXT) $(R15_KEEP)

# ----------------------------------------------------------------------------
# Reset runs from random start states
# ----------------------------------------------------------------------------

# The Makefile's reset-random on release 1.5's RTL, release 1.4's reset
# cases and release 1.5's resets in mid-solve
R15_RANDOM_BUILD = $(R15_BUILD)/reset-random
R15_RANDOM_RUNS  = $(addprefix r14/,$(RANDOM_RUNS)) r15/reset_mid_solve
R15_BENCH_FILES  = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R15_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: reset-random-r15

reset-random-r15: r15-rtl
	mkdir -p $(R15_RANDOM_BUILD)
	@passed=0; failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(R15_RANDOM_RUNS); do \
	        log=$(R15_RANDOM_BUILD)/$$(echo $$run | tr / _).seed$$seed.log; \
	        if $(call two_state_run,$$log,$$seed,penkridge_cfr,penkridge_cfr_tb, \
	               macros/*.v $(R15_BENCH_FILES) +test=$$run +period_ns=1.1626) \
	           && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	            passed=$$((passed + 1)); echo "seed $$seed $$run: pass"; \
	        else \
	            failed=$$((failed + 1)); echo "seed $$seed $$run: FAIL, see $$log"; \
	            grep -m 5 -E 'MISMATCH|BENCH|rror' $$log; \
	        fi; \
	    done; \
	done; \
	echo "reset-random-r15: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Release 1.4's unit sizes and solver schedule (run 1001)
# ----------------------------------------------------------------------------

include $(PROJECT_ROOT)/r15/measure.mk

# ----------------------------------------------------------------------------
# Release 1.5's cases
# ----------------------------------------------------------------------------

# The locked testbench on the worst tail, K = 0, excluded picks and kernel
# beats in mid-solve and resets in mid-solve, on release 1.5's RTL and on
# release 1.4's
R15_CASES = worst_tail k_zero excluded kernel_mid_solve reset_mid_solve

.PHONY: cases-r15

cases-r15: r14-rtl r15-rtl
	DESIGN_FILE=$(R14_DESIGN) BENCH_RUNS="$(addprefix +test=r15/,$(R15_CASES))" \
	    scripts/run_bench.sh $(R15_BUILD)/cases/r14
	DESIGN_FILE=$(R15_DESIGN) BENCH_RUNS="$(addprefix +test=r15/,$(R15_CASES))" \
	    scripts/run_bench.sh $(R15_BUILD)/cases/r15

# ----------------------------------------------------------------------------
# Window 32,768's status word, outside CI
# ----------------------------------------------------------------------------

include $(PROJECT_ROOT)/r15/long_status.mk

# The same run on release 1.5's RTL, whose function is release 1.4's
.PHONY: long-status-r15

long-status-r15:
	$(MAKE) --no-print-directory long-status LONG_STATUS_DESIGN=r15/$(R15_NAME).json LONG_STATUS_RTL=r15-rtl

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# Sign-off of release 1.5, and the block's own checks on it with the endpoint
# classes of the final layout and the spare cell checks. The layout is taken
# as built.
.PHONY: r15-signoff-run r15-signoff-checks r15-handoff

r15-signoff-run: r15-rtl
	$(SIGNOFF) run signoff/$(R15_NAME).toml $(SIGNOFF_ARGS)

r15-signoff-checks: r15-rtl
	$(MAKE) --no-print-directory -k signoff-checks hold-report path-classes spare-checks \
	    $(R15_CONTEXT) FINAL_GIVEN=1 PATHS_STAGE=final

r15-handoff: r15-final
	$(MAKE) --no-print-directory views spare-list $(R15_CONTEXT)

# ----------------------------------------------------------------------------
# Long random run against the solver's low product bits, outside CI
# ----------------------------------------------------------------------------

include $(PROJECT_ROOT)/r15/long_random.mk
