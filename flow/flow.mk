# ============================================================================
# flow.mk - synthesis to routed layout, with the checks of each stage
# ============================================================================

PROJECT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME      ?= /opt/orfs/flow

include $(PROJECT_ROOT)/tools/tools.mk

RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
RTL_PATHS       = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
# The constraints folder of the configuration being built: the block's own,
# or a speed grade's, whose files source the block's shared ones
CONSTRAINTS    ?= $(PROJECT_ROOT)/constraints
SDC_FILES       = $(sort $(wildcard $(PROJECT_ROOT)/constraints/*.sdc $(CONSTRAINTS)/*.sdc))

# The layout flow's configuration, and files that a grade's adds to it
FLOW_CONFIG    ?= $(PROJECT_ROOT)/flow/config.mk
FLOW_EXTRA_INPUTS ?=

# ----------------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------------

FLOW_BUILD     ?= $(PROJECT_ROOT)/build
SYNTH_RESULTS   = $(FLOW_BUILD)/synth
PLACE_RESULTS   = $(FLOW_BUILD)/place
TRIAL_RESULTS   = $(FLOW_BUILD)/trial
EQUIVALENCE_WORK    = $(FLOW_BUILD)/equivalence
ORFS_WORK       = $(FLOW_BUILD)/flow
ORFS_STAGE      = asap7/penkridge_cfr/base
ORFS_RESULTS    = $(ORFS_WORK)/results/$(ORFS_STAGE)
ORFS_LOGS       = $(ORFS_WORK)/logs/$(ORFS_STAGE)
ORFS_REPORTS    = $(ORFS_WORK)/reports/$(ORFS_STAGE)

NETLIST         = $(SYNTH_RESULTS)/penkridge_cfr.v
GP_ODB          = $(ORFS_RESULTS)/3_3_place_gp.odb
PLACED_ODB      = $(ORFS_RESULTS)/3_place.odb
GP_DEF          = $(PLACE_RESULTS)/penkridge_cfr.gp.def
PLACED_DEF      = $(PLACE_RESULTS)/penkridge_cfr.def

# The layout flow, run on this design. The copied netlist and constraints are
# marked old, or every call would synthesize again.
ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(FLOW_CONFIG) CONSTRAINTS_DIR=$(CONSTRAINTS) \
                  WORK_HOME=$(ORFS_WORK) SYNTH_RESULTS=$(SYNTH_RESULTS)
ORFS_KEEP       = -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Everything the floorplan reads, but the checking scripts of this file, the
# ECO's stages and the hooks of the later stages, which their own stages list
FLOW_CHECKERS   = ci_checks.tcl ci_break.tcl export.tcl timing_report.tcl congestion_cells.tcl \
                  hold_classes.tcl flow.mk checks.mk handoff.tcl readin_timing.tcl readin_route.tcl \
                  eco_gates.tcl eco_route.tcl eco_paths.tcl eco_picture.tcl path_classes.tcl vt_recovery.tcl
STAGE_HOOKS     = $(wildcard $(PROJECT_ROOT)/flow/post_cts.tcl $(PROJECT_ROOT)/flow/cts_*.tcl \
                      $(PROJECT_ROOT)/flow/route_*.tcl $(PROJECT_ROOT)/flow/finish_*.tcl)
FLOW_INPUTS     = $(filter-out $(addprefix $(PROJECT_ROOT)/flow/,$(FLOW_CHECKERS)) $(STAGE_HOOKS), \
                      $(wildcard $(PROJECT_ROOT)/flow/*.tcl $(PROJECT_ROOT)/flow/*.mk)) \
                  $(SDC_FILES) $(FLOW_EXTRA_INPUTS)

SIGNOFF_CONFIG ?= $(PROJECT_ROOT)/signoff/penkridge_cfr.toml

.PHONY: synth floorplan path-classes global-place place export-gp export-place cts global-route route \
        route-check-selftest finish gds routed-timing final congestion-report hold-report \
        hold-report-selftest ci-checks ci-checks-selftest equivalence equivalence-gp \
        equivalence-place equivalence-final \
        signoff-early timing-report trial-size flow-ci

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL_PATHS) $(SDC_FILES) $(PROJECT_ROOT)/tools/synth.tcl
	$(call synthesize,$(SYNTH_RESULTS),)
	$(synthesis_summary) $(SYNTH_RESULTS)

# Lane count against cell count, for the size estimate of the plan
trial-size: $(RTL_PATHS) $(SDC_FILES) $(PROJECT_ROOT)/tools/synth.tcl
	$(call synthesize,$(TRIAL_RESULTS)/lanes_1,1)
	$(call synthesize,$(TRIAL_RESULTS)/lanes_2,2)
	$(call synthesize,$(TRIAL_RESULTS)/lanes_3,3)
	$(synthesis_summary) $(TRIAL_RESULTS)/lanes_1 $(TRIAL_RESULTS)/lanes_2 \
	    $(TRIAL_RESULTS)/lanes_3 | tee $(TRIAL_RESULTS)/trial_size.txt

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# A new netlist or floorplan setting starts the layout afresh.
$(ORFS_RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOW_INPUTS)
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	$(ORFS) do-yosys
	$(ORFS) $(ORFS_KEEP) floorplan

global-place: $(GP_ODB)

$(GP_ODB): $(ORFS_RESULTS)/2_floorplan.odb
	$(ORFS) $(ORFS_KEEP) 3_3_place_gp

place: $(PLACED_DEF) timing-report

$(PLACED_ODB): $(GP_ODB)
	$(ORFS) $(ORFS_KEEP) place

# Sign-off reads DEF, and the equivalence check a netlist
export-gp: $(GP_DEF)
export-place: $(PLACED_DEF)

$(GP_DEF): $(GP_ODB)
	mkdir -p $(PLACE_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/export.tcl RUN_LOG_NAME_STEM=export_gp \
	    EXPORT_ODB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(@:.def=.v)

$(PLACED_DEF): $(PLACED_ODB)
	mkdir -p $(PLACE_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/export.tcl RUN_LOG_NAME_STEM=export_place \
	    EXPORT_ODB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(@:.def=.v)

# Worst setup paths at the slow corner in func, with the committed constraints
timing-report: $(PLACED_ODB)
	mkdir -p $(PLACE_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_report \
	    REPORT_ODB=$< REPORT_SDC=$(CONSTRAINTS)/penkridge_cfr.func.sdc \
	    REPORT_FILE=$(PLACE_RESULTS)/penkridge_cfr.func.slow.rpt

# Setup endpoints at the slow corner grouped by unit and path class, with a
# slack histogram and cells and threshold voltages by unit, at the placement
# (ideal clocks), after the tree or on the final layout (PATHS_STAGE)
PATHS_STAGE    ?= place
PATHS_COUNT    ?= 50
PATHS_RESULTS   = $(FLOW_BUILD)/paths/$(PATHS_STAGE)
PATHS_ARGS_place = PATHS_ODB=$(PLACED_ODB)
PATHS_ARGS_cts   = PATHS_ODB=$(CTS_ODB) PATHS_PROPAGATED=1
PATHS_ARGS_final = PATHS_ODB=$(FINAL_ODB) PATHS_PROPAGATED=1 PATHS_SPEF=$(ORFS_RESULTS)/6_final.spef

path-classes:
	mkdir -p $(PATHS_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_$(PATHS_STAGE) \
	    $(PATHS_ARGS_$(PATHS_STAGE)) PATHS_SDC=$(CONSTRAINTS)/penkridge_cfr.func.sdc \
	    PATHS_DIR=$(PATHS_RESULTS) PATHS_COUNT=$(PATHS_COUNT) > $(PATHS_RESULTS)/run.log 2>&1 \
	    || { tail -n 20 $(PATHS_RESULTS)/run.log; exit 1; }
	grep -q '^path classes: written' $(PATHS_RESULTS)/run.log || { tail -n 20 $(PATHS_RESULTS)/run.log; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/path_classes.py $(PATHS_RESULTS) > $(PATHS_RESULTS)/report.rst
	cat $(PATHS_RESULTS)/report.rst

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_ODB         = $(ORFS_RESULTS)/4_cts.odb
CTS_HOOKS       = $(wildcard $(PROJECT_ROOT)/flow/post_cts.tcl $(PROJECT_ROOT)/flow/cts_*.tcl)

# Each stage runs again when its own hooks change, from the database of the
# stage before, which is kept. Their settings stand in config.mk, which the
# floorplan lists too, so after a change there the databases to keep are
# given to make with -o and their full paths, the placed one to restart at
# the tree, for example.
cts: $(CTS_ODB)

$(CTS_ODB): $(PLACED_ODB) $(CTS_HOOKS)
	$(ORFS) $(ORFS_KEEP) do-cts

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

GRT_ODB         = $(ORFS_RESULTS)/5_1_grt.odb
ROUTED_ODB      = $(ORFS_RESULTS)/5_route.odb
ROUTE_HOOKS     = $(wildcard $(PROJECT_ROOT)/flow/route_*.tcl)

# The router stops with an error on overflow, as the flow does not allow
# congestion, so detailed routing never starts from an overfull route.
global-route: $(GRT_ODB)

$(GRT_ODB): $(CTS_ODB) $(ROUTE_HOOKS)
	$(ORFS) $(ORFS_KEEP) do-5_1_grt

# Cells and register groups under the global route's hot spot, and a
# picture of the edges over the adjusted capacity with the solver's operand
# multiplexers, table registers and full adders marked
CONGESTION_RESULTS = $(FLOW_BUILD)/congestion
CONGESTION_BOX    ?= 143 62 156 74
DIE_SIZE           = $(shell sed -n 's/^export DIE_AREA *= *0 0 //p' $(PROJECT_ROOT)/flow/floorplan.mk)

congestion-report: $(GRT_ODB)
	mkdir -p $(CONGESTION_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/congestion_cells.tcl RUN_LOG_NAME_STEM=congestion_cells \
	    CONGESTION_ODB=$(GRT_ODB) CONGESTION_BOX="$(CONGESTION_BOX)" \
	    CONGESTION_CSV=$(CONGESTION_RESULTS)/cells.csv > $(CONGESTION_RESULTS)/cells.log 2>&1 \
	    || { tail -n 20 $(CONGESTION_RESULTS)/cells.log; exit 1; }
	grep -A 60 '^congestion: [0-9]' $(CONGESTION_RESULTS)/cells.log
	grep "congestion repair" $(ORFS_LOGS)/5_1_grt.log
	python3 $(PROJECT_ROOT)/scripts/congestion_picture.py \
	    --report $(ORFS_REPORTS)/congestion_final.rpt \
	    --cells $(CONGESTION_RESULTS)/cells.csv --die $(DIE_SIZE) \
	    --out $(CONGESTION_RESULTS)/congestion.png

# Detailed routing and filler, then the check that the M7 bands stayed empty
ROUTE_CHECK     = $(ORFS_REPORTS)/route_check.log

route: $(ROUTE_CHECK)

# A configuration with VT_RECOVERY set takes SLVT cells of the routed block
# back to LVT where setup allows (flow/vt_recovery.tcl). The swaps change no
# wire, so the step's database stands as the routed one.
VT_RECOVERY    ?=
VT_SCRIPT       = $(PROJECT_ROOT)/flow/vt_recovery.tcl

$(ROUTED_ODB): $(GRT_ODB) $(if $(VT_RECOVERY),$(VT_SCRIPT))
	$(ORFS) $(ORFS_KEEP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(if $(VT_RECOVERY),$(vt_recovery))

define vt_recovery
	$(ORFS) run RUN_SCRIPT=$(VT_SCRIPT) RUN_LOG_NAME_STEM=5_4_vt > /dev/null 2>&1 \
	    || { tail -n 20 $(ORFS_LOGS)/5_4_vt.log; exit 1; }
	grep -q '^vt recovery: written' $(ORFS_LOGS)/5_4_vt.log || { tail -n 20 $(ORFS_LOGS)/5_4_vt.log; exit 1; }
	grep '^vt recovery' $(ORFS_LOGS)/5_4_vt.log
	cp $(ORFS_RESULTS)/5_4_vt.odb $(ROUTED_ODB)
endef

$(ROUTE_CHECK): $(ROUTED_ODB) $(PROJECT_ROOT)/flow/route_check.tcl
	$(call route_check,$<,$@)

# $(call route_check,ODB,LOG): fails on M7 metal in a reserved band
ROUTE_CHECK_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/route_check.tcl \
                  RUN_LOG_NAME_STEM=route_check

define route_check
	$(ROUTE_CHECK_RUN) CHECK_ODB=$(1) > $(2).part 2>&1 || { grep 'route check' $(2).part; exit 1; }
	mv $(2).part $(2)
	grep 'route check' $(2)
endef

# The check must fail once on a layout with a strap drawn into a band.
route-check-selftest: $(ROUTED_ODB)
	if $(ROUTE_CHECK_RUN) CHECK_ODB=$< CHECK_BREAK=1 > $(ORFS_REPORTS)/route_check_break.log 2>&1; \
	then echo "route check passed a strap in a band"; exit 1; fi
	grep 'route check' $(ORFS_REPORTS)/route_check_break.log
	grep -q 'route check: supply net VDD has M7 metal in the band' $(ORFS_REPORTS)/route_check_break.log
	echo "route check failed on a strap in a band, as it should"

# ----------------------------------------------------------------------------
# Finish: final database, DEF, netlist, parasitics and GDS
# ----------------------------------------------------------------------------

FINAL_RESULTS   = $(FLOW_BUILD)/final
FINAL_ODB       = $(ORFS_RESULTS)/6_final.odb
FINAL_GDS       = $(ORFS_RESULTS)/6_final.gds
FINISH_HOOKS    = $(wildcard $(PROJECT_ROOT)/flow/finish_*.tcl) $(PROJECT_ROOT)/flow/layer_rc.tcl
REPORT_MODES    = func shift
REPORT_CORNERS  = slow fast typical

finish: $(FINAL_ODB)

# A build folder whose final database comes from another stage (the ECO's)
# takes it as given, so that no check made there can run the flow's
# earlier stages into it.
FINAL_GIVEN    ?=

$(FINAL_ODB): $(if $(FINAL_GIVEN),,$(ROUTED_ODB))
	$(ORFS) $(ORFS_KEEP) do-finish

# The fake macros have no layout, which GDS_ALLOW_EMPTY lets pass.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) $(ORFS_KEEP) do-gds

# Routed timing, one session for each mode and corner, on the extracted
# parasitics of the final report
routed-timing: $(FINAL_ODB) $(FINISH_HOOKS) $(SDC_FILES)
	mkdir -p $(FINAL_RESULTS)/timing
	rm -f $(FINAL_RESULTS)/timing/summary.txt
	for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
	    report=$(FINAL_RESULTS)/timing/penkridge_cfr.$$mode.$$corner.rpt; \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/finish_timing.tcl \
	        RUN_LOG_NAME_STEM=timing_$$mode.$$corner REPORT_ODB=$(FINAL_ODB) \
	        REPORT_SPEF=$(ORFS_RESULTS)/6_final.spef REPORT_MODE=$$mode \
	        REPORT_CORNER=$$corner REPORT_FILE=$$report > /dev/null || exit 1; \
	    head -n 1 $$report >> $(FINAL_RESULTS)/timing/summary.txt; \
	done; done
	cat $(FINAL_RESULTS)/timing/summary.txt

# Hand-off files for sign-off: DEF, GDS and the final netlist with scan
final: $(FINAL_GDS) routed-timing
	mkdir -p $(FINAL_RESULTS)
	cp $(ORFS_RESULTS)/6_final.def  $(FINAL_RESULTS)/penkridge_cfr.def
	cp $(FINAL_GDS)                 $(FINAL_RESULTS)/penkridge_cfr.gds
	cp $(ORFS_RESULTS)/6_final.v    $(FINAL_RESULTS)/penkridge_cfr.v
	cp $(ORFS_RESULTS)/6_final.spef $(FINAL_RESULTS)/penkridge_cfr.spef
	cp $(ORFS_RESULTS)/6_final.sdc  $(FINAL_RESULTS)/penkridge_cfr.sdc
	$(call route_check,$(FINAL_ODB),$(FINAL_RESULTS)/route_check.log)
	ls -l $(FINAL_RESULTS)

# ----------------------------------------------------------------------------
# Hold buffers by path class
# ----------------------------------------------------------------------------

HOLD_RESULTS    = $(FINAL_RESULTS)/hold
HOLD_MODES      = flow func shift

# $(call hold_classes,ODB,SPEF,MODE,REPORT): an empty SPEF takes the
# placement estimate
hold_classes    = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/hold_classes.tcl \
                  RUN_LOG_NAME_STEM=hold_$(3) HOLD_CORNER=fast HOLD_ODB=$(1) HOLD_SPEF=$(2) \
                  HOLD_MODE=$(3) HOLD_REPORT=$(4)

# Counts, area and power of the hold buffers by the path each one sits on,
# and the worst hold paths at the fast corner, one session for each mode.
# The flow constraints leave scan_en free, as the repair saw it.
hold-report: $(FINAL_ODB)
	mkdir -p $(HOLD_RESULTS)
	rm -f $(HOLD_RESULTS)/summary.txt
	for mode in $(HOLD_MODES); do \
	    report=$(HOLD_RESULTS)/penkridge_cfr.$$mode.fast.rpt; \
	    $(call hold_classes,$(FINAL_ODB),$(ORFS_RESULTS)/6_final.spef,$$mode,$$report) > /dev/null \
	        || { grep -h 'hold classes' $(ORFS_LOGS)/hold_$$mode.log; exit 1; }; \
	    head -n 1 $$report >> $(HOLD_RESULTS)/summary.txt; \
	done
	cat $(HOLD_RESULTS)/summary.txt

# The report must fail on the placed database, which has no hold buffers yet.
hold-report-selftest: $(PLACED_ODB)
	mkdir -p $(HOLD_RESULTS)
	if $(call hold_classes,$(PLACED_ODB),,flow,$(HOLD_RESULTS)/selftest.rpt) \
	    > $(HOLD_RESULTS)/selftest.log 2>&1; \
	then echo "hold report passed a database without hold buffers"; exit 1; fi
	grep 'hold classes' $(HOLD_RESULTS)/selftest.log
	grep -q 'hold classes: no hold buffers' $(HOLD_RESULTS)/selftest.log
	echo "hold report failed on a database without hold buffers, as it should"

# ----------------------------------------------------------------------------
# Checks on the globally placed database
# ----------------------------------------------------------------------------

# $(call ci_check,ODB,MODE): fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal or overlapping macro or a loose supply pin
define ci_check
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$(2) \
	    CI_ODB=$(1) CI_MODE=$(2) CI_SDC=$(CONSTRAINTS)/penkridge_cfr.$(2).sdc \
	    CI_REPORT=$(PLACE_RESULTS)/ci_checks.$(2).rpt
endef

ci-checks: $(GP_ODB)
	mkdir -p $(PLACE_RESULTS)
	$(call ci_check,$(GP_ODB),func)
	$(call ci_check,$(GP_ODB),shift)

# Each check must fail once on a database or constraints broken on purpose,
# and say why: FAULT:MESSAGE pairs.
CI_FAULTS = sdc:"matches nothing" unconstrained:"check_setup in" unclocked:"unclocked register pins" \
            supply:"supply pin" \
            macro:"overlap" slvt:"SLVT cells are"

ci-checks-selftest: $(GP_ODB)
	mkdir -p $(PLACE_RESULTS)/selftest
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ci_break.tcl RUN_LOG_NAME_STEM=ci_break \
	    BREAK_ODB=$(GP_ODB) BREAK_DIR=$(PLACE_RESULTS)/selftest
	for pair in $(CI_FAULTS); do \
	    fault=$${pair%%:*}; message=$${pair#*:}; \
	    log=$(PLACE_RESULTS)/selftest/$$fault.log; \
	    if $(call ci_check,$(PLACE_RESULTS)/selftest/$$fault.odb,func) \
	        CI_SDC_EXTRA=$(PLACE_RESULTS)/selftest/$$fault.sdc \
	        CI_REPORT=$(PLACE_RESULTS)/selftest/$$fault.rpt > $$log 2>&1; \
	    then echo "ci_checks passed a broken $$fault"; exit 1; fi; \
	    grep -q "ci_checks: .*$$message" $$log \
	        || { echo "ci_checks failed on $$fault without naming it"; exit 1; }; \
	    echo "ci_checks failed on a broken $$fault, as it should"; \
	done

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

equivalence: $(NETLIST)
	$(call check_equivalence,$(EQUIVALENCE_WORK)/synth,$(NETLIST),$(SYNTH_RESULTS))

# The placed netlists hold scan flops and chains
equivalence-gp: $(GP_DEF)
	$(call check_equivalence,$(EQUIVALENCE_WORK)/gp,$(GP_DEF:.def=.v),$(SYNTH_RESULTS),scan)

equivalence-place: $(PLACED_DEF)
	$(call check_equivalence,$(EQUIVALENCE_WORK)/place,$(PLACED_DEF:.def=.v),$(SYNTH_RESULTS),scan)

# The routed netlist, with the tree, the memory leaves and the repairs.
# Where the tree plan split clock gates into copies (EQUIV_MERGE_GATES, the
# gates' instance names), the copies are first merged back onto each gate in
# a copy of the netlist, which is then proved instead. The merge refuses a
# copy whose cell, enable, scan enable or clock source differs from its gate's.
EQUIV_MERGE_GATES ?=
FINAL_PROVED_NETLIST = $(if $(strip $(EQUIV_MERGE_GATES)),$(EQUIVALENCE_WORK)/final/merged.v,$(ORFS_RESULTS)/6_final.v)

equivalence-final: $(FINAL_ODB)
	$(if $(strip $(EQUIV_MERGE_GATES)),mkdir -p $(EQUIVALENCE_WORK)/final && python3 $(PROJECT_ROOT)/scripts/merge_gate_copies.py \
	    $(ORFS_RESULTS)/6_final.v $(FINAL_PROVED_NETLIST) $(EQUIV_MERGE_GATES))
	$(call check_equivalence,$(EQUIVALENCE_WORK)/final,$(FINAL_PROVED_NETLIST),$(SYNTH_RESULTS),scan)

# ----------------------------------------------------------------------------
# Sign-off before routing, and the CI sequence
# ----------------------------------------------------------------------------

SIGNOFF_EARLY_DEF ?= $(GP_DEF)

signoff-early: $(SIGNOFF_EARLY_DEF)
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(SIGNOFF_EARLY_DEF)

flow-ci: synth global-place export-gp ci-checks ci-checks-selftest equivalence equivalence-gp \
         signoff-early
