# ============================================================================
# layout.mk - release 1.6's layout flow and gating checks
# ============================================================================

R16_CONFIG     = $(PROJECT_ROOT)/r16/config.mk
R16_FLOORPLAN  = $(PROJECT_ROOT)/r16/floorplan.mk
R16_GATE_HOOKS = $(wildcard $(PROJECT_ROOT)/flow/gates/*.tcl) $(PROJECT_ROOT)/scripts/gate_margin.py
R16_GATE_PLAN  = $(PROJECT_ROOT)/flow/gates/floorplan.tcl $(PROJECT_ROOT)/flow/gates/clock_gates.tcl

# The floorplan reads release 1.5's configuration and the gates' latency
# hook, and the tree step the gating hooks as well as the stock ones. The
# abstract's pin table must be release 1.5's, so it is named as that one.
R16_CONTEXT = FLOW_BUILD=$(R16_BUILD) RTL_FILES="$(R16_RTL_FILES)" \
              CONSTRAINTS=$(PROJECT_ROOT)/constraints \
              FLOW_CONFIG=$(R16_CONFIG) \
              FLOW_EXTRA_INPUTS="$(R16_CONFIG) $(R16_FLOORPLAN) $(R15_CONFIG) $(R15_FLOORPLAN) $(R16_GATE_PLAN)" \
              CTS_HOOKS="$(CTS_HOOKS) $(R16_GATE_HOOKS)" \
              SIGNOFF_CONFIG=$(PROJECT_ROOT)/signoff/$(R16_NAME).toml VT_RECOVERY=1 \
              VIEWS_DESIGN_FILE=$(R16_DESIGN) PIN_TABLE=$(PROJECT_ROOT)/doc/pin_table_15.rst \
              PIN_TABLE_SHOWN=build/r15/handoff/penkridge_cfr.lef XCHECK_EGRESS=$(R16_BUILD)/rtl/cfr_egress.sv \
              READIN_TOP_NETLIST=$(PROJECT_ROOT)/tests/fixtures/cfr_path_top_43.v

# make passes no -o to a sub-make: R16_KEEP="-o FILE ..." names the
# databases to keep when restarting at a later stage.
R16_KEEP      ?=

.PHONY: r16-synth r16-gate-check r16-gate-check-selftest r16-gate-report gate-report \
        r16-clock-arrivals

r16-synth: r16-rtl
	$(MAKE) --no-print-directory synth $(R16_CONTEXT)

# ----------------------------------------------------------------------------
# Gating checks
# ----------------------------------------------------------------------------

GATE_RECORDS   = $(R16_BUILD)/flow/reports/asap7/penkridge_cfr/base
GATE_SETTING   = $(shell sed -n 's/^export $(1) *= *//p' $(R16_CONFIG))
GATE_MARGIN    = python3 $(PROJECT_ROOT)/scripts/gate_margin.py --margin $(call GATE_SETTING,GATE_SLACK_MARGIN) \
                 --reach $(call GATE_SETTING,GATE_REACH)
GATE_SELFTEST  = $(R16_BUILD)/gates/selftest

# The tree step's own judgement, again from its records
r16-gate-check:
	$(GATE_MARGIN) --placed $(GATE_RECORDS)/gates_place.json --tree $(GATE_RECORDS)/gates_cts.json

# The judgement must fail on tree records broken in four ways: a gating
# check that lost 31 ps, a register gate 40 um from its bank, a memory under
# a register gate and no pick loop figure.
r16-gate-check-selftest:
	mkdir -p $(GATE_SELFTEST)
	python3 $(PROJECT_ROOT)/scripts/gate_margin.py --placed $(GATE_RECORDS)/gates_place.json \
	    --tree $(GATE_RECORDS)/gates_cts.json --margin $(call GATE_SETTING,GATE_SLACK_MARGIN) --break $(GATE_SELFTEST)
	for pair in loss:"worst gating check lost" distance:"stands 40.0 um" memory:"memory clock pin" \
	            missing:"no figure pick_loop_worst_ps"; do \
	    fault=$${pair%%:*}; message=$${pair#*:}; \
	    if $(GATE_MARGIN) --placed $(GATE_RECORDS)/gates_place.json --tree $(GATE_SELFTEST)/$$fault.json \
	        > $(GATE_SELFTEST)/$$fault.log 2>&1; then echo "gate margin passed a broken $$fault record"; exit 1; fi; \
	    grep -q "gate margin: FAIL, .*$$message" $(GATE_SELFTEST)/$$fault.log \
	        || { cat $(GATE_SELFTEST)/$$fault.log; echo "gate margin failed on $$fault without naming it"; exit 1; }; \
	    echo "gate margin failed on a broken $$fault record, as it should"; \
	done

# Record of a database with propagated clocks: release 1.6's routed block
# by default, or any other (GATE_ODB, GATE_SPEF, empty for the placement
# estimate), release 1.5's among them
GATE_ODB      ?= $(FINAL_ODB)
GATE_SPEF     ?= $(ORFS_RESULTS)/6_final.spef
GATE_STAGE    ?= final
GATE_RECORD   ?= $(FLOW_BUILD)/gates/$(GATE_STAGE).json

r16-gate-report: r16-rtl
	$(MAKE) --no-print-directory gate-report $(R16_CONTEXT)

gate-report:
	mkdir -p $(dir $(GATE_RECORD))
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/gates/gate_report.tcl RUN_LOG_NAME_STEM=gate_report_$(GATE_STAGE) \
	    GATE_ODB=$(GATE_ODB) GATE_SPEF=$(GATE_SPEF) GATE_STAGE=$(GATE_STAGE) GATE_RECORD=$(GATE_RECORD) \
	    FLOW_SDC_FILE=$(CONSTRAINTS)/penkridge_cfr.flow.sdc > $(GATE_RECORD:.json=.log) 2>&1 \
	    || { tail -n 20 $(GATE_RECORD:.json=.log); exit 1; }
	grep '^clock gates: ' $(GATE_RECORD:.json=.log)

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The loader's registers against the ingress's, after the tree
r16-clock-arrivals: r16-rtl
	$(MAKE) --no-print-directory r15-arrival-reports $(R16_CONTEXT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Every target of flow/flow.mk and flow/checks.mk runs on release 1.6 as
# r16-TARGET, in build/r16.
r16-%: r16-rtl
	$(MAKE) --no-print-directory $* $(R16_CONTEXT) $(R16_KEEP)
