# ============================================================================
# layout.mk - release 1.7's layout flow
# ============================================================================

R17_FLOORPLAN  = $(PROJECT_ROOT)/r16/floorplan.mk
R17_CONSTRAINTS = $(PROJECT_ROOT)/constraints/penkridge_cfr_983

# The gates that the tree plan splits into copies (TREE_SPLIT_GATES of
# r17/config.mk). The full proof of the routed netlist merges their copies
# back onto each gate first, so that it pairs one gate with one, as at
# placement, and cloned gates stay refused.
R17_MERGE_GATES = u_loader.u_window_gate.u_icg

# Release 1.6's context with the grade's constraints, configuration and
# sign-off configuration. The abstract's pin table stays release 1.5's,
# which release 1.6's LEF equals, and is shown under release 1.5's name.
R17_CONTEXT = FLOW_BUILD=$(R17_BUILD) RTL_FILES="$(R17_RTL_FILES)" \
              CONSTRAINTS=$(R17_CONSTRAINTS) \
              FLOW_CONFIG=$(R17_CONFIG) \
              FLOW_EXTRA_INPUTS="$(R17_CONFIG) $(R16_CONFIG) $(R17_FLOORPLAN) $(R15_CONFIG) $(R15_FLOORPLAN) $(R16_GATE_PLAN)" \
              CTS_HOOKS="$(CTS_HOOKS) $(R16_GATE_HOOKS)" \
              SIGNOFF_CONFIG=$(PROJECT_ROOT)/signoff/$(R17_NAME).toml VT_RECOVERY=1 \
              VIEWS_DESIGN_FILE=$(R17_DESIGN) PIN_TABLE=$(PROJECT_ROOT)/doc/pin_table_15.rst \
              PIN_TABLE_SHOWN=build/r15/handoff/penkridge_cfr.lef XCHECK_EGRESS=$(R17_BUILD)/rtl/cfr_egress.sv \
              READIN_TOP_NETLIST=$(PROJECT_ROOT)/tests/fixtures/cfr_path_top_43.v \
              EQUIV_MERGE_GATES="$(R17_MERGE_GATES)"

R17_KEEP ?=

# Every target of flow/flow.mk and flow/checks.mk runs on release 1.7 as
# r17-TARGET, in build/r17.
r17-%: r17-rtl
	$(MAKE) --no-print-directory $* $(R17_CONTEXT) $(R17_KEEP)

# ----------------------------------------------------------------------------
# Power after the tree
# ----------------------------------------------------------------------------

# The layout stops after the tree when the workload's steady part, simulated
# on the tree step's netlist with wires estimated from placement, passes the
# power limit. r17-final runs the tree step, this check, then the rest.
R17_TREE          = $(R17_BUILD)/tree
R17_TREE_POWER    = $(R17_BUILD)/tree-power
R17_TREE_LIMIT_MW = 35.0

.PHONY: r17-final r17-tree-power tree-export

r17-final: r17-rtl
	$(MAKE) --no-print-directory cts $(R17_CONTEXT) $(R17_KEEP)
	$(MAKE) --no-print-directory r17-tree-power
	$(MAKE) --no-print-directory final $(R17_CONTEXT) $(R17_KEEP)

r17-tree-power: r17-rtl
	$(MAKE) --no-print-directory tree-export $(R17_CONTEXT)
	$(SLOT) $(PYTHON) scripts/power_window.py --release 1.7 --block $(R17_TREE) --spef estimate \
	    --cases r14/workload --spans steady --limit-mw $(R17_TREE_LIMIT_MW) --enforce-limit \
	    --out $(R17_TREE_POWER) > $(R17_TREE_POWER).log 2>&1 \
	    || { tail -n 20 $(R17_TREE_POWER).log; echo "r17-tree-power: FAIL, the layout stops after the tree"; exit 1; }
	grep -E "^Workload steady part|PASS" $(R17_TREE_POWER).log

tree-export:
	test -f $(CTS_ODB) || { echo "tree-export: no $(CTS_ODB)"; exit 1; }
	mkdir -p $(FLOW_BUILD)/tree
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/export.tcl RUN_LOG_NAME_STEM=export_tree \
	    EXPORT_ODB=$(CTS_ODB) EXPORT_DEF=$(FLOW_BUILD)/tree/penkridge_cfr.def \
	    EXPORT_NETLIST=$(FLOW_BUILD)/tree/penkridge_cfr.v > $(FLOW_BUILD)/tree/export.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/tree/export.log; exit 1; }

# ----------------------------------------------------------------------------
# Gate latencies of a built tree
# ----------------------------------------------------------------------------

# Each gate's clock pin against the registers' mean arrival on the tree
# step's database, by the class of GATE_LATENCY: the source of the
# placement latencies
GATE_LATENCY_REPORT ?= $(FLOW_BUILD)/gates/latency.txt

.PHONY: gate-latency-report

gate-latency-report:
	test -f $(CTS_ODB) || { echo "gate-latency-report: no $(CTS_ODB)"; exit 1; }
	mkdir -p $(dir $(GATE_LATENCY_REPORT))
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/gates/gate_latency_report.tcl RUN_LOG_NAME_STEM=gate_latency \
	    GATE_ODB=$(CTS_ODB) GATE_LATENCY_REPORT=$(GATE_LATENCY_REPORT) \
	    FLOW_SDC_FILE=$(CONSTRAINTS)/penkridge_cfr.flow.sdc > $(GATE_LATENCY_REPORT:.txt=.log) 2>&1 \
	    || { tail -n 20 $(GATE_LATENCY_REPORT:.txt=.log); exit 1; }
	grep '^gate latencies: ' $(GATE_LATENCY_REPORT:.txt=.log)
	python3 $(PROJECT_ROOT)/scripts/gate_latency_classes.py $(GATE_LATENCY_REPORT)

# The gate table of the placement latencies, from a tree of the plan
R17_LATENCY_SOURCE ?= $(R17_BUILD)/gates/latency.txt

.PHONY: r17-gate-latency-table

r17-gate-latency-table:
	$(MAKE) --no-print-directory gate-latency-report $(R17_CONTEXT) GATE_LATENCY_REPORT=$(R17_LATENCY_SOURCE)
	python3 scripts/gate_latency_classes.py $(R17_LATENCY_SOURCE) $(PROJECT_ROOT)/r17/gate_latency.tsv

# ----------------------------------------------------------------------------
# Tree step judgement
# ----------------------------------------------------------------------------

R17_GATE_RECORDS  = $(R17_BUILD)/flow/reports/asap7/penkridge_cfr/base
R17_GATE_SETTING  = $(shell make --no-print-directory -s -f $(PROJECT_ROOT)/r17/setting.mk SETTING=$(1) \
                      R17_CONFIG=$(R17_CONFIG))
R17_GATE_MARGIN   = python3 $(PROJECT_ROOT)/scripts/gate_margin.py \
                    --margin $(call R17_GATE_SETTING,GATE_SLACK_MARGIN) --reach $(call R17_GATE_SETTING,GATE_REACH) \
                    --judge-below $(call R17_GATE_SETTING,GATE_JUDGE_BELOW) --floor $(call R17_GATE_SETTING,GATE_FLOOR)
R17_GATE_SELFTEST = $(R17_BUILD)/gates/selftest

.PHONY: r17-gate-check r17-gate-check-selftest

# The tree step's own judgement, again from its records
r17-gate-check:
	$(R17_GATE_MARGIN) --placed $(R17_GATE_RECORDS)/gates_place.json --tree $(R17_GATE_RECORDS)/gates_cts.json

# The judgement must fail on tree records broken in six ways: a worst gating
# check that lost 31 ps, one gate's check that did while the worst stayed, a
# register gate 15 um past the reach, a memory under a register gate, no pick
# loop figure and a pick loop path under the floor.
r17-gate-check-selftest:
	mkdir -p $(R17_GATE_SELFTEST)
	python3 $(PROJECT_ROOT)/scripts/gate_margin.py --placed $(R17_GATE_RECORDS)/gates_place.json \
	    --tree $(R17_GATE_RECORDS)/gates_cts.json --margin $(call R17_GATE_SETTING,GATE_SLACK_MARGIN) \
	    --reach $(call R17_GATE_SETTING,GATE_REACH) --break $(R17_GATE_SELFTEST)
	for pair in loss:"worst gating check lost" each:"lost .* ps, over the margin of .* with" \
	            distance:"stands .* um from the centre" memory:"memory clock pin" missing:"no figure pick_loop_worst_ps" \
	            floor:"under the floor"; do \
	    fault=$${pair%%:*}; message=$${pair#*:}; \
	    if $(R17_GATE_MARGIN) --placed $(R17_GATE_RECORDS)/gates_place.json --tree $(R17_GATE_SELFTEST)/$$fault.json \
	        > $(R17_GATE_SELFTEST)/$$fault.log 2>&1; then echo "gate margin passed a broken $$fault record"; exit 1; fi; \
	    grep -q "gate margin: FAIL, .*$$message" $(R17_GATE_SELFTEST)/$$fault.log \
	        || { cat $(R17_GATE_SELFTEST)/$$fault.log; echo "gate margin failed on $$fault without naming it"; exit 1; }; \
	    echo "gate margin failed on a broken $$fault record, as it should"; \
	done

# ----------------------------------------------------------------------------
# Pick loop's common clock point
# ----------------------------------------------------------------------------

# For the pick loop's worst paths on the routed block: the last clock cell
# that launch and capture share, the cells below it on each side and its
# late arrival at the slow corner
COMMON_POINT_REPORT ?= $(FLOW_BUILD)/gates/common_point.txt
COMMON_POINT_PATHS  ?= 10

.PHONY: common-point

common-point:
	test -f $(FINAL_ODB) || { echo "common-point: no $(FINAL_ODB)"; exit 1; }
	mkdir -p $(dir $(COMMON_POINT_REPORT))
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/gates/common_point.tcl RUN_LOG_NAME_STEM=common_point \
	    GATE_ODB=$(FINAL_ODB) GATE_SPEF=$(ORFS_RESULTS)/6_final.spef COMMON_POINT_REPORT=$(COMMON_POINT_REPORT) \
	    COMMON_POINT_PATHS=$(COMMON_POINT_PATHS) FLOW_SDC_FILE=$(CONSTRAINTS)/penkridge_cfr.flow.sdc \
	    > $(COMMON_POINT_REPORT:.txt=.log) 2>&1 || { tail -n 20 $(COMMON_POINT_REPORT:.txt=.log); exit 1; }
	cat $(COMMON_POINT_REPORT)
