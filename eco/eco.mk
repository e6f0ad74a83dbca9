# ============================================================================
# eco.mk - first ECO: memory clock gates on the routed 1.0 block
# ============================================================================

ECO_NAME        = penkridge_cfr_eco1
ECO_BUILD       = $(FLOW_BUILD)/eco1
ECO_PATCH       = $(PROJECT_ROOT)/eco/memory_clock_gates.patch
ECO_DESIGN      = $(PROJECT_ROOT)/eco/$(ECO_NAME).json
ECO_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_RTL_PATHS   = $(addprefix $(PROJECT_ROOT)/,$(ECO_RTL_FILES))

.PHONY: eco-rtl eco-synth eco-gates eco-route eco-finish eco-final eco-equivalence eco-paths \
        bench-eco eco-signoff-run eco-signoff-checks eco-picture handoff

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The frozen RTL is copied and patched, so that rtl/ keeps building 1.0.
eco-rtl: $(ECO_BUILD)/rtl/.patched

$(ECO_BUILD)/rtl/.patched: $(RTL_PATHS) $(ECO_PATCH)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r $(PROJECT_ROOT)/rtl $(ECO_BUILD)/rtl
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The ECO's reference netlist. Its registers keep their 1.0 names, so the
# gates are the only new cells that the routed database must gain.
ECO_NETLIST     = $(ECO_BUILD)/synth/penkridge_cfr.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_BUILD)/rtl/.patched $(SDC_FILES) $(PROJECT_ROOT)/tools/synth.tcl
	$(call synthesize,$(ECO_BUILD)/synth,)
	$(synthesis_summary) $(ECO_BUILD)/synth

# ----------------------------------------------------------------------------
# Layout ECO on the routed 1.0 database
# ----------------------------------------------------------------------------

# The ECO has a layout flow folder of its own. It starts from the 1.0
# database as it stood before the final report, and leaves 6_1_fill.odb for
# the flow's final report and GDS.
ECO_WORK        = $(ECO_BUILD)/flow
ECO_RESULTS     = $(ECO_WORK)/results/$(ORFS_STAGE)
ECO_LOGS        = $(ECO_WORK)/logs/$(ORFS_STAGE)
ECO_REPORTS     = $(ECO_WORK)/reports/$(ORFS_STAGE)
ECO_ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
                  WORK_HOME=$(ECO_WORK) SYNTH_RESULTS=$(ECO_BUILD)/synth

# $(call eco_step,SCRIPT,STEM): one session, which must close its log with
# the step's line
define eco_step
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/$(2).log; exit 1; }
	grep -q '^$(subst _, ,$(2)): written' $(ECO_LOGS)/$(2).log || { tail -n 30 $(ECO_LOGS)/$(2).log; exit 1; }
endef

# 6_1_fill.odb is written by the same step as 1.0's final database.
$(ECO_RESULTS)/eco_0_start.odb: $(FINAL_ODB)
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $(ORFS_RESULTS)/6_1_fill.odb $@

eco-gates: $(ECO_RESULTS)/eco_1_gates.odb

$(ECO_RESULTS)/eco_1_gates.odb: $(ECO_RESULTS)/eco_0_start.odb $(PROJECT_ROOT)/flow/eco_gates.tcl
	$(call eco_step,eco_gates.tcl,eco_gates)
	sed -n '/^memory /,/^eco gates: written/p' $(ECO_LOGS)/eco_gates.log

eco-route: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_1_gates.odb $(PROJECT_ROOT)/flow/eco_route.tcl
	$(call eco_step,eco_route.tcl,eco_route)
	grep '^eco route' $(ECO_LOGS)/eco_route.log

# The flow's final report and GDS, as for 1.0
ECO_FINAL_ODB   = $(ECO_RESULTS)/6_final.odb
ECO_FINAL_GDS   = $(ECO_RESULTS)/6_final.gds

eco-finish: $(ECO_FINAL_GDS)

$(ECO_FINAL_ODB): $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report > $(ECO_LOGS)/eco_report.out 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_report.out; exit 1; }

$(ECO_FINAL_GDS): $(ECO_FINAL_ODB)
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/eco_gds.out 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_gds.out; exit 1; }

# Routed timing, DEF, GDS, netlist and parasitics of the ECO block in
# build/eco1/final, by the targets that write 1.0's
ECO_KEEP        = -o $(ECO_FINAL_ODB) -o $(ECO_FINAL_GDS)

eco-final: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory final FLOW_BUILD=$(ECO_BUILD) FINAL_GIVEN=1 $(ECO_KEEP)

# ----------------------------------------------------------------------------
# Equivalence of the ECO block
# ----------------------------------------------------------------------------

# The routed ECO netlist against the patched RTL, with the patched copy's
# synthesis as reference and hints
eco-equivalence: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence: $(ECO_FINAL_ODB) $(ECO_NETLIST)
	$(call check_equivalence,$(ECO_BUILD)/equivalence/final,$(ECO_RESULTS)/6_final.v,$(ECO_BUILD)/synth,scan)

# ----------------------------------------------------------------------------
# Paths that the gates touch, before and after
# ----------------------------------------------------------------------------

# $(call eco_paths,ODB,SPEF,CORNER,REPORT): memory clock arrivals, gate
# enable paths and kernel read paths at one corner
eco_paths = $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths \
            REPORT_ODB=$(1) REPORT_SPEF=$(2) REPORT_CORNER=$(3) REPORT_FILE=$(4) > /dev/null 2>&1 \
            && grep -q '^eco paths: written' $(ECO_LOGS)/eco_paths.log \
            || { tail -n 20 $(ECO_LOGS)/eco_paths.log; exit 1; }

eco-paths: $(ECO_FINAL_ODB) $(FINAL_ODB)
	mkdir -p $(ECO_BUILD)/final
	for corner in slow fast; do \
	    $(call eco_paths,$(FINAL_ODB),$(ORFS_RESULTS)/6_final.spef,$$corner,$(ECO_BUILD)/final/paths.base.$$corner.rpt); \
	    $(call eco_paths,$(ECO_FINAL_ODB),$(ECO_RESULTS)/6_final.spef,$$corner,$(ECO_BUILD)/final/paths.eco1.$$corner.rpt); \
	done
	for report in base eco1; do sed -n '1,/^$$/p' $(ECO_BUILD)/final/paths.$$report.slow.rpt; done
	grep -h '^kernel read' $(ECO_BUILD)/final/paths.base.slow.rpt $(ECO_BUILD)/final/paths.eco1.slow.rpt

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO block
# ----------------------------------------------------------------------------

# Lock, design and bench of the patched copy, for CI
bench-eco: eco-rtl
	$(SIGNOFF) run signoff/$(ECO_NAME).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/eco-bench

eco-signoff-run: eco-rtl eco-synth
	$(SIGNOFF) run signoff/$(ECO_NAME).toml $(SIGNOFF_ARGS)

# The own checks of 1.0 on the ECO block, in its build folder. The scan
# chains are those of 1.0, which the ECO leaves as they were.
ECO_CONTEXT     = FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FINAL_GIVEN=1 \
                  SCAN_REPORT=$(ORFS_REPORTS)/scan_chains.txt $(ECO_KEEP)

eco-signoff-checks: eco-equivalence eco-paths
	$(MAKE) --no-print-directory -k signoff-checks hold-report $(ECO_CONTEXT)

# Pictures of the gates over the clock nets, drawn by the GUI build from the
# ECO's DEF
eco-picture: $(ECO_BUILD)/final/penkridge_cfr.def
	mkdir -p $(ECO_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< \
	    PICTURE_PNG=$(ECO_BUILD)/pictures/gates.png PICTURE_ZOOM_PNG=$(ECO_BUILD)/pictures/gates_zoom.png \
	    openroad -no_splash -exit $(PROJECT_ROOT)/flow/eco_picture.tcl > $(ECO_BUILD)/pictures/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/pictures/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off of a release
# ----------------------------------------------------------------------------

# make handoff delivers the views of release 1.1, the ECO block, into
# build/eco1/handoff. RELEASE=1.0 delivers those of 1.0 into build/handoff,
# RELEASE=1.2 those of the 983.04 MHz grade (grade/grade.mk) into
# build/g983/handoff, with its constraints, design file and period, and
# RELEASE=1.3 those of release 1.3 (r13/r13.mk) into build/r13/handoff, with
# its list of spare cells, and RELEASE=1.4 those of release 1.4 (r14/r14.mk)
# into build/r14/handoff, with the spares it uses and its changed masks, and
# RELEASE=1.5 those of release 1.5 (r15/r15.mk) into build/r15/handoff, and
# RELEASE=1.6 those of release 1.6 (r16/r16.mk) into build/r16/handoff, and
# RELEASE=1.7 those of release 1.7 (r17/r17.mk) into build/r17/handoff.
RELEASE        ?= 1.1

handoff:
ifeq ($(RELEASE),1.0)
	$(MAKE) --no-print-directory views
else ifeq ($(RELEASE),1.1)
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory views $(ECO_CONTEXT)
else ifeq ($(RELEASE),1.2)
	$(MAKE) --no-print-directory grade-final
	$(MAKE) --no-print-directory views $(GRADE_CONTEXT)
else ifeq ($(RELEASE),1.3)
	$(MAKE) --no-print-directory r13-final
	$(MAKE) --no-print-directory views spare-list $(R13_CONTEXT)
else ifeq ($(RELEASE),1.4)
	$(MAKE) --no-print-directory r14-handoff
else ifeq ($(RELEASE),1.5)
	$(MAKE) --no-print-directory r15-handoff
else ifeq ($(RELEASE),1.6)
	$(MAKE) --no-print-directory r16-handoff
else ifeq ($(RELEASE),1.7)
	$(MAKE) --no-print-directory r17-handoff
else
	@echo "handoff: no release $(RELEASE); the releases are 1.0 to 1.7"; exit 1
endif
