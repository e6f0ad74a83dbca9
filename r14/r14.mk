# ============================================================================
# r14.mk - release 1.4: symmetric output range by a metal-only fix
# ============================================================================

R14_NAME      = penkridge_cfr_14
R14_BUILD     = $(FLOW_BUILD)/r14
R14_PATCH     = $(PROJECT_ROOT)/r14/symmetric_output.patch
R14_DESIGN    = $(PROJECT_ROOT)/r14/$(R14_NAME).json
R14_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R14_DESIGN)"))["files"]))')

.PHONY: r14-rtl bench-r14 r14-synth

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The frozen RTL with release 1.1's memory clock gates, then the output range
r14-rtl: $(R14_BUILD)/rtl/.patched

$(R14_BUILD)/rtl/.patched: $(RTL_PATHS) $(ECO_PATCH) $(R14_PATCH)
	rm -rf $(R14_BUILD)/rtl
	mkdir -p $(R14_BUILD)
	cp -r $(PROJECT_ROOT)/rtl $(R14_BUILD)/rtl
	cd $(R14_BUILD) && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(R14_BUILD) && patch -p1 --no-backup-if-mismatch < $(R14_PATCH)
	touch $@

# Lock, design and bench of release 1.4 on its own cases, for CI
bench-r14: r14-rtl
	$(SIGNOFF) run signoff/$(R14_NAME).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/r14-bench

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The reference netlist of the fix (files.synth of the sign-off) and every
# target of flow/flow.mk and flow/checks.mk on release 1.4, as r14-TARGET
R14_CONTEXT   = FLOW_BUILD=$(R14_BUILD) RTL_FILES="$(R14_RTL_FILES)" \
                CONSTRAINTS=$(PROJECT_ROOT)/constraints \
                FLOW_CONFIG=$(R13_CONFIG) FLOW_EXTRA_INPUTS="$(R13_CONFIG)" \
                SIGNOFF_CONFIG=$(PROJECT_ROOT)/signoff/$(R14_NAME).toml \
                VIEWS_DESIGN_FILE=$(R14_DESIGN) SPARE_USED=$(R14_MAP) \
                SCAN_REPORT=$(FLOW_BUILD)/r13/flow/reports/$(ORFS_STAGE)/scan_chains.txt FINAL_GIVEN=1

# The scan chains are release 1.3's, which the fix leaves as they were.

r14-synth: r14-rtl
	$(MAKE) --no-print-directory synth $(R14_CONTEXT)

# ----------------------------------------------------------------------------
# Reset runs from random start states
# ----------------------------------------------------------------------------

# The Makefile's reset-random, with its seeds and runs, on the patched RTL and
# release 1.4's cases, in a build folder of its own
R14_RANDOM_BUILD = $(R14_BUILD)/reset-random
R14_BENCH_FILES  = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R14_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: reset-random-r14 compare-r14 compare-r14-selftest

reset-random-r14: r14-rtl
	mkdir -p $(R14_RANDOM_BUILD)
	@passed=0; failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(RANDOM_RUNS); do \
	        log=$(R14_RANDOM_BUILD)/$$run.seed$$seed.log; \
	        if $(call two_state_run,$$log,$$seed,penkridge_cfr,penkridge_cfr_tb, \
	               macros/*.v $(R14_BENCH_FILES) +test=r14/$$run +period_ns=1.1626) \
	           && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	            passed=$$((passed + 1)); echo "seed $$seed r14/$$run: pass"; \
	        else \
	            failed=$$((failed + 1)); echo "seed $$seed r14/$$run: FAIL, see $$log"; \
	            grep -m 5 -E 'MISMATCH|BENCH|rror' $$log; \
	        fi; \
	    done; \
	done; \
	echo "reset-random-r14: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Cases of release 1.4 against the locked ones
# ----------------------------------------------------------------------------

# Every beat that differs must be a sample part of -32768 sent as -32767; the
# self-test must see the comparison fail on broken copies of a case
R14_COMPARE = $(R14_BUILD)/compare

compare-r14:
	mkdir -p $(R14_COMPARE)
	$(PYTHON) scripts/compare_cases.py > $(R14_COMPARE)/compare.log 2>&1; \
	status=$$?; cat $(R14_COMPARE)/compare.log; exit $$status

compare-r14-selftest:
	mkdir -p $(R14_COMPARE)
	status=0; \
	for case in gram symmetric; do \
	    $(PYTHON) scripts/compare_cases.py --selftest $$case > $(R14_COMPARE)/selftest.$$case.log 2>&1 \
	        || status=1; \
	    cat $(R14_COMPARE)/selftest.$$case.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Metal-only fix on release 1.3's routed database
# ----------------------------------------------------------------------------

# The map (r14/fix_map.toml, from scripts/fix_map.py) names every spare pin
# and the two port register inputs that move. The changed nets are routed
# alone on M2 and M3 in a scratch layout that holds every other wire, and
# their wires are spliced into release 1.3's DEF, whose cells and other
# wires stay as they are.
R14_MAP       = $(PROJECT_ROOT)/r14/fix_map.toml
R14_FIX       = $(R14_BUILD)/fix
R14_START_DEF = $(FLOW_BUILD)/r13/final/penkridge_cfr.def
R14_LEFS      = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(SPARE_LEFS)
R14_THREADS  ?= 8
R14_WORK      = $(R14_BUILD)/flow
R14_RESULTS   = $(R14_WORK)/results/$(ORFS_STAGE)
R14_LOGS      = $(R14_WORK)/logs/$(ORFS_STAGE)
R14_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(R13_CONFIG) CONSTRAINTS_DIR=$(PROJECT_ROOT)/constraints \
                WORK_HOME=$(R14_WORK) SYNTH_RESULTS=$(R14_BUILD)/synth
R14_FIX_ENV   = FIX_LEFS="$(R14_LEFS)" FIX_SCRATCH=$(R14_FIX)/scratch.def FIX_HELD=$(R14_FIX)/held.txt \
                FIX_OUT=$(R14_FIX)/route FIX_BOTTOM_LAYER=M2 FIX_TOP_LAYER=M3

.PHONY: r14-fix r14-finish r14-final r14-paths r14-cones r14-masks r14-handoff r14-picture r14-fix-drc

r14-fix: $(R14_FIX)/fixed.def

$(R14_FIX)/fixed.def: $(R14_START_DEF) $(R14_MAP) $(PROJECT_ROOT)/scripts/metal_fix.py \
                      $(PROJECT_ROOT)/flow/metal_fix_route.tcl
	rm -rf $(R14_FIX)
	mkdir -p $(R14_FIX)/route
	python3 $(PROJECT_ROOT)/scripts/metal_fix.py prepare --lef $(R14_LEFS) --def $(R14_START_DEF) \
	    --map $(R14_MAP) --patched $(R14_FIX)/patched.def --scratch $(R14_FIX)/scratch.def --held $(R14_FIX)/held.txt
	$(R14_FIX_ENV) $(OPENROAD_EXE) -no_init -exit -threads $(R14_THREADS) \
	    $(PROJECT_ROOT)/flow/metal_fix_route.tcl > $(R14_FIX)/route/route.log 2>&1 \
	    || { tail -n 30 $(R14_FIX)/route/route.log; exit 1; }
	grep '^metal fix route' $(R14_FIX)/route/route.log
	python3 $(PROJECT_ROOT)/scripts/metal_fix.py splice --lef $(R14_LEFS) --patched $(R14_FIX)/patched.def \
	    --routed $(R14_FIX)/route/routed.def --nets $(R14_FIX)/held.txt.nets --out $@

# The fixed DEF becomes the flow's filled database, and the flow's final
# report and GDS follow as for release 1.3.
$(R14_RESULTS)/6_1_fill.odb: $(R14_FIX)/fixed.def $(PROJECT_ROOT)/flow/metal_fix_load.tcl
	mkdir -p $(R14_RESULTS) $(R14_LOGS)
	cp $(FLOW_BUILD)/r13/flow/results/$(ORFS_STAGE)/6_1_fill.sdc $(R14_RESULTS)/6_1_fill.sdc
	FIX_LEFS="$(R14_LEFS)" FIX_DEF=$< FIX_ODB=$@ $(R14_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/metal_fix_load.tcl \
	    RUN_LOG_NAME_STEM=metal_fix_load > /dev/null 2>&1 || { tail -n 30 $(R14_LOGS)/metal_fix_load.log; exit 1; }
	grep '^metal fix load\|^M7 reservation' $(R14_LOGS)/metal_fix_load.log

$(R14_RESULTS)/6_final.odb: $(R14_RESULTS)/6_1_fill.odb
	cp $(R14_RESULTS)/6_1_fill.sdc $(R14_RESULTS)/6_final.sdc
	$(R14_ORFS) do-6_report > $(R14_LOGS)/final_report.out 2>&1 || { tail -n 30 $(R14_LOGS)/final_report.out; exit 1; }

$(R14_RESULTS)/6_final.gds: $(R14_RESULTS)/6_final.odb
	$(R14_ORFS) do-gds > $(R14_LOGS)/gds.out 2>&1 || { tail -n 30 $(R14_LOGS)/gds.out; exit 1; }

r14-finish: $(R14_RESULTS)/6_final.gds

# Routed timing, DEF, GDS, netlist and parasitics in build/r14/final, by the
# targets that write release 1.3's
r14-final: $(R14_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory final $(R14_CONTEXT) FINAL_GIVEN=1 \
	    -o $(R14_RESULTS)/6_final.odb -o $(R14_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

R14_KEEP     ?=

r14-signoff-run: r14-rtl r14-synth
	$(SIGNOFF) run signoff/$(R14_NAME).toml $(SIGNOFF_ARGS)

# The block's own checks on the fixed layout, with the spare checks against
# the map
r14-signoff-checks: r14-rtl
	$(MAKE) --no-print-directory -k signoff-checks hold-report path-classes spare-checks \
	    $(R14_CONTEXT) FINAL_GIVEN=1 PATHS_STAGE=final

# Every other target of flow/flow.mk and flow/checks.mk on release 1.4,
# whose final database is the fix's
r14-%: r14-rtl
	$(MAKE) --no-print-directory $* $(R14_CONTEXT) FINAL_GIVEN=1 $(R14_KEEP)

# Slack at each endpoint that the fix touches, on release 1.3's layout and on
# the fix's, one session for each corner
R14_PATHS     = $(R14_BUILD)/final/paths
fix_paths     = $(R14_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/fix_paths.tcl RUN_LOG_NAME_STEM=fix_paths \
                REPORT_ODB=$(1) REPORT_SPEF=$(2) REPORT_CORNER=$(3) REPORT_FILE=$(4) \
                FIX_STATUS_NET=$(shell sed -n 's/^status *= *"\([^"]*\)".*/\1/p' $(R14_MAP)) > /dev/null 2>&1 \
                && grep -q '^fix paths: written' $(R14_LOGS)/fix_paths.log \
                || { tail -n 20 $(R14_LOGS)/fix_paths.log; exit 1; }

r14-paths: $(R14_RESULTS)/6_final.odb
	mkdir -p $(R14_PATHS)
	for corner in slow fast; do \
	    $(call fix_paths,$(FLOW_BUILD)/r13/flow/results/$(ORFS_STAGE)/6_final.odb,$(FLOW_BUILD)/r13/flow/results/$(ORFS_STAGE)/6_final.spef,$$corner,$(R14_PATHS)/r13.$$corner.rpt); \
	    $(call fix_paths,$(R14_RESULTS)/6_final.odb,$(R14_RESULTS)/6_final.spef,$$corner,$(R14_PATHS)/r14.$$corner.rpt); \
	done
	for corner in slow fast; do \
	    echo "$$corner corner: endpoint, setup 1.3, setup 1.4, hold 1.3, hold 1.4 (ps)"; \
	    tail -n +2 $(R14_PATHS)/r13.$$corner.rpt | sort > $(R14_PATHS)/r13.$$corner.sorted; \
	    tail -n +2 $(R14_PATHS)/r14.$$corner.rpt | sort > $(R14_PATHS)/r14.$$corner.sorted; \
	    join $(R14_PATHS)/r13.$$corner.sorted $(R14_PATHS)/r14.$$corner.sorted \
	        | awk '{printf "%-48s %8.1f %8.1f %8.1f %8.1f\n", $$1, $$2, $$4, $$3, $$5}' \
	        | tee $(R14_PATHS)/compare.$$corner.txt; \
	done

# ----------------------------------------------------------------------------
# Checks of the fix
# ----------------------------------------------------------------------------

# The port registers' input cones of release 1.3's netlist against the
# patched RTL's synthesis (the two registers to change), then the fixed
# netlist's against it (none may differ), on random leaf values
R14_LIBS      = $(KIT_DIR)/lib/NLDM/*_LVT_TT_nldm*.lib* $(KIT_DIR)/lib/NLDM/*_SLVT_TT_nldm*.lib* \
                $(KIT_DIR)/lib/NLDM/*SEQ*_LVT_TT*

r14-cones: $(R14_BUILD)/synth/penkridge_cfr.v $(R14_BUILD)/final/penkridge_cfr.v
	mkdir -p $(R14_BUILD)/final/cones
	python3 $(PROJECT_ROOT)/scripts/compare_cones.py --old $(R14_START_DEF:.def=.v) \
	    --new $(R14_BUILD)/synth/penkridge_cfr.v --lib $(R14_LIBS) --registers 'u_egress.m_axis_t*' \
	    --expect 'u_egress.m_axis_tdata[0]$$_DFF_P_,u_egress.m_axis_tdata[16]$$_DFF_P_' \
	    > $(R14_BUILD)/final/cones/release_1_3.txt || { tail -n 5 $(R14_BUILD)/final/cones/release_1_3.txt; exit 1; }
	tail -n 2 $(R14_BUILD)/final/cones/release_1_3.txt
	python3 $(PROJECT_ROOT)/scripts/compare_cones.py --old $(R14_BUILD)/final/penkridge_cfr.v \
	    --new $(R14_BUILD)/synth/penkridge_cfr.v --lib $(R14_LIBS) --registers 'u_egress.m_axis_t*' \
	    --expect '' > $(R14_BUILD)/final/cones/release_1_4.txt \
	    || { tail -n 5 $(R14_BUILD)/final/cones/release_1_4.txt; exit 1; }
	tail -n 2 $(R14_BUILD)/final/cones/release_1_4.txt

# Release 1.3's and 1.4's GDS mask by mask: the changed masks, and every
# base layer unchanged; the self-test moves one cell in a copy
R14_MASKS     = $(R14_BUILD)/final/masks.txt

r14-masks: $(R14_MASKS)

$(R14_MASKS): $(FLOW_BUILD)/r13/final/penkridge_cfr.gds $(R14_BUILD)/final/penkridge_cfr.gds \
              $(PROJECT_ROOT)/scripts/compare_gds.py
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/compare_gds.py --old $(FLOW_BUILD)/r13/final/penkridge_cfr.gds \
	    --new $(R14_BUILD)/final/penkridge_cfr.gds --layers $(KIT_DIR)/KLayout/asap7.lyp \
	    --selftest $(R14_BUILD)/final/masks_selftest > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	grep '^compare gds' $@.log > $@
	cat $@

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The views of release 1.4, its list of spares with the used ones marked and
# its list of changed masks; the abstract must equal release 1.3's, since
# the fix leaves pins, outline and obstructions as they were.
R13_LEF       = $(FLOW_BUILD)/r13/handoff/penkridge_cfr.lef

r14-handoff: r14-final
	$(MAKE) --no-print-directory views spare-list $(R14_CONTEXT)
	$(MAKE) --no-print-directory r14-masks
	cp $(R14_MASKS) $(R14_BUILD)/handoff/penkridge_cfr.masks.txt
	test -f $(R13_LEF) || $(MAKE) --no-print-directory $(R13_LEF) $(R13_CONTEXT) FINAL_GIVEN=1
	cmp $(R13_LEF) $(R14_BUILD)/handoff/penkridge_cfr.lef && echo "abstract: equal to release 1.3's"

# The whole block, and the fix's nets over the spare cells around it
r14-picture: $(R14_BUILD)/final/penkridge_cfr.def
	mkdir -p $(R14_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_WIDTH=1200 \
	    LAYOUT_PNG=$(R14_BUILD)/pictures/units.png LAYOUT_FIX_PNG=$(R14_BUILD)/pictures/fix.png \
	    LAYOUT_FIX_NETS=$(R14_FIX)/held.txt.nets LAYOUT_FIX_AREA="120 0 195 45" \
	    openroad -no_splash -exit $(PROJECT_ROOT)/scripts/layout_picture.tcl > $(R14_BUILD)/pictures/picture.log 2>&1 \
	    || { tail -n 20 $(R14_BUILD)/pictures/picture.log; exit 1; }

# The router's own rule check over the fix's region, on release 1.3's layout
# and on the fix's, which must have no violation
R14_FIX_BOX   = 114000 0 199000 51000
fix_drc       = FIX_LEFS="$(R14_LEFS)" CHECK_DEF=$(1) CHECK_REPORT=$(2) CHECK_BOX="$(R14_FIX_BOX)" \
                $(OPENROAD_EXE) -no_init -exit -threads 4 $(PROJECT_ROOT)/flow/fix_drc.tcl > $(2).log 2>&1 \
                || { tail -n 20 $(2).log; exit 1; }; grep '^fix drc' $(2).log

r14-fix-drc: $(R14_BUILD)/final/penkridge_cfr.def
	$(call fix_drc,$(R14_START_DEF),$(R14_BUILD)/final/fix_drc.r13.rpt)
	$(call fix_drc,$<,$(R14_BUILD)/final/fix_drc.r14.rpt)
	grep -q '^fix drc: 0 violations' $(R14_BUILD)/final/fix_drc.r14.rpt.log
